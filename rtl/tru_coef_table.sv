// Coefficient table, 16 phases of TAPS signed bytes, one write-enable gate per word
module tru_coef_table
  import tru_pkg::*;
(
  input  logic                       aclk,
  input  logic                       axi_reset,
  input  logic                       reset_request,
  input  logic                       scan_en,

  // Write from the bus, enable registered here and performed one aclk later
  input  logic                       write_start,
  input  logic [11:2]                write_addr,
  input  logic [31:0]                write_data,
  input  logic [3:0]                 write_strobe,

  // Read from the bus
  input  logic [11:2]                read_addr,
  output logic [31:0]                read_data,

  output logic [15:0][TAPS-1:0][7:0] coef
);

  localparam int WORDS = (TAPS + 3) / 4;

  logic [15:0][WORDS-1:0]            write_enable;
  logic [15:0][WORDS-1:0]            word_clk;
  logic [15:0][WORDS-1:0][3:0][7:0]  table_words;
  logic                              table_hit;

  assign table_hit = write_addr[11:7] == ADDR_COEF_BASE[11:7];

  for (genvar p = 0; p < 16; p++) begin : g_phase
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      // Gates open during a bus reset so the reset value reaches every word
      always_ff @(posedge aclk) begin
        write_enable[p][w] <= reset_request | (write_start & table_hit & (write_addr[6:3] == 4'(p)) & (write_addr[2] == 1'(w)));
      end

      tru_clock_gate u_gate (
        .clk        (aclk),
        .enable     (write_enable[p][w]),
        .test_enable(scan_en),
        .gated_clk  (word_clk[p][w])
      );

      for (genvar t = 0; t < 4; t++) begin : g_byte
        if (4 * w + t < TAPS) begin : g_tap
          logic [7:0] value;

          always_ff @(posedge word_clk[p][w]) begin
            if (axi_reset) begin
              value <= '0;
            end else if (write_strobe[t]) begin
              value <= write_data[8*t+:8];
            end
          end

          assign table_words[p][w][t] = value;
          assign coef[p][4*w+t] = value;
        end else begin : g_empty
          assign table_words[p][w][t] = '0;
        end
      end
    end
  end

  // Read back, bytes beyond TAPS read as zero
  always_comb begin
    read_data = '0;
    if (read_addr[11:7] == ADDR_COEF_BASE[11:7]) begin
      for (int w = 0; w < WORDS; w++) begin
        if (read_addr[2] == 1'(w)) begin
          read_data = table_words[read_addr[6:3]][w];
        end
      end
    end
  end

endmodule
