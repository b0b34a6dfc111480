// Gate sequencer, clock branch enables and the clk-domain reset.
// A gate seen high in idle wakes the front end at the next edge and stays
// served until its port register shows it low. The block then drains, and the
// gated branches stop only once every pipeline flag and result pulse is clear.
// rst_n is stretched into clk_reset, which holds every root gate open.
module tru_sequencer
  import tru_pkg::*;
(
  input  logic       clk,

  // Port pins on the free branch
  input  logic       rst_n,
  input  logic       fmt_read_gate,
  input  logic       fmt_servo_gate,

  // Pipeline state for the drain
  input  logic       pipeline_busy,
  input  logic       load,
  input  logic       acquire_phase,

  // Reset
  output logic       clk_reset,
  output logic       bus_block,

  // Branch enables and control
  output logic       fe_enable,
  output logic       read_enable,
  output logic       servo_enable,
  output logic       acquire,
  output logic       config_capture,
  output logic       abort,
  output logic       servo_served,
  output logic       fmt_tracking,
  output logic       gate_conflict,
  output logic [2:0] state_code
);

  typedef enum logic [1:0] {
    IDLE,
    WAKE,
    RUN,
    DRAIN
  } state_t;

  logic       rst_n_port;
  logic       read_gate_port;
  logic       servo_gate_port;
  logic [2:0] reset_delay;
  logic [2:0] reset_count;
  logic       clk_reset_next;

  state_t     state;
  state_t     state_next;
  logic       served_servo_next;
  logic       served_gate;
  logic       active;
  logic       read_blocked;
  logic       servo_blocked;
  logic       read_pending;
  logic       servo_pending;
  logic       read_leads;
  logic       pick_servo;

  // Port registers
  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
    read_gate_port <= fmt_read_gate;
    servo_gate_port <= fmt_servo_gate;
  end

  // Reset stretch
  // The domain enters reset four edges after rst_n is sampled low, so a bus
  // transfer accepted before the ready outputs fell still reads the old state.
  // The count keeps it in reset for eight edges after the last low sample.
  assign clk_reset_next = reset_delay[2] | (reset_count != 3'd0);

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[1:0], ~rst_n_port};
    if (reset_delay[2]) begin
      reset_count <= 3'd7;
    end else if (reset_count != 3'd0) begin
      reset_count <= reset_count - 3'd1;
    end
    clk_reset <= clk_reset_next;
  end

  // Held low from the first low sample of rst_n until the last reset edge
  assign bus_block = ~rst_n_port | reset_delay[0] | reset_delay[1] | clk_reset_next;

  // Gate arbitration
  assign read_pending = read_gate_port & ~read_blocked;
  assign servo_pending = servo_gate_port & ~servo_blocked;
  assign pick_servo = servo_pending & (~read_pending | ~read_leads);
  assign served_gate = servo_served ? servo_gate_port : read_gate_port;
  assign active = (state == WAKE) | (state == RUN);
  assign abort = ~(active & served_gate);
  assign gate_conflict = read_gate_port & servo_gate_port;

  // Configuration capture
  // Wake ends at edge 2, where the estimator takes its skip and the servo its
  // burst settings
  assign config_capture = (state == WAKE);

  always_comb begin
    state_next = state;
    served_servo_next = servo_served;
    case (state)
      IDLE: begin
        if (read_pending | servo_pending) begin
          state_next = WAKE;
          served_servo_next = pick_servo;
        end
      end
      WAKE: begin
        state_next = served_gate ? RUN : DRAIN;
      end
      RUN: begin
        if (!served_gate) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (!pipeline_busy) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      state <= IDLE;
      servo_served <= 1'b0;
      // Both gates are blocked in reset, so a gate still high at the last reset
      // edge is ignored until it falls and no sector is acquired from its middle.
      read_blocked <= 1'b1;
      servo_blocked <= 1'b1;
      read_leads <= 1'b0;
      acquire <= 1'b0;
      fmt_tracking <= 1'b0;
    end else begin
      state <= state_next;
      servo_served <= served_servo_next;
      acquire <= (state_next == WAKE) | (state_next == RUN);
      fmt_tracking <= ~abort & (load | fmt_tracking);

      // A gate that is high while the other is chosen or served is ignored until it falls
      read_blocked <= read_gate_port & (read_blocked | ((state_next == WAKE) & served_servo_next) | (active & servo_served));
      servo_blocked <= servo_gate_port & (servo_blocked | ((state_next == WAKE) & ~served_servo_next) | (active & ~servo_served));
      read_leads <= read_pending & (~servo_pending | read_leads);
    end
  end

  // Branch enables
  // They are registered from the next state, so the first front-end edge is
  // the second edge after the gate is sampled high. Reset opens every branch.
  always_ff @(posedge clk) begin
    fe_enable <= clk_reset_next | (~clk_reset & (state_next != IDLE));
    read_enable <= clk_reset_next | (~clk_reset & (state_next != IDLE) & ~served_servo_next);
    servo_enable <= clk_reset_next | (~clk_reset & (state_next != IDLE) & served_servo_next);
  end

  // Status code
  always_comb begin
    case (state)
      IDLE: state_code = 3'd0;
      WAKE: state_code = 3'd1;
      RUN: state_code = fmt_tracking ? 3'd4 : (acquire_phase ? 3'd2 : 3'd3);
      default: state_code = 3'd5;
    endcase
  end

endmodule
