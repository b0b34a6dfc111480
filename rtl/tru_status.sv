// Sticky status bits on the free clk branch, cleared from the bus by toggles
module tru_status
  import tru_pkg::*;
(
  input  logic       clk,
  input  logic       clk_reset,

  // Hardware sets, one bit per sticky flag
  input  logic [5:0] sticky_set,

  // Clear toggles from the aclk side
  input  logic [5:0] clear_toggle,
  input  logic       axi_reset,

  output logic [5:0] sticky
);

  logic [5:0] clear_seen;
  logic       axi_reset_seen;
  logic [5:0] clear_pulse;

  // A clear acts in the one clk cycle after its toggle flips. The copy is
  // never reset, so a clk reset cannot leave it apart from the toggle, and a
  // bus reset that clears the toggles is masked for the cycle it shows.
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
    axi_reset_seen <= axi_reset;
  end

  assign clear_pulse = (clear_toggle ^ clear_seen) & {6{~axi_reset_seen}};

  // A hardware set in the clear cycle wins
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      sticky <= '0;
    end else begin
      sticky <= sticky_set | (sticky & ~clear_pulse);
    end
  end

endmodule
