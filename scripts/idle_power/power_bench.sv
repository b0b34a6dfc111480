`timescale 1ns / 1ps

// Runs the testbench unchanged and prints the sustained-read window, from fmt_tracking rising to falling
module power_bench;

  tru_tb bench ();

  bit rose = 1'b0;
  bit fell = 1'b0;

  always @(posedge bench.fmt_tracking) begin
    if (!rose) $display("WINDOW read_start_ns %.3f", $realtime);
    rose = 1'b1;
  end

  always @(negedge bench.fmt_tracking) begin
    if (rose && !fell) $display("WINDOW read_end_ns %.3f", $realtime);
    fell = rose;
  end

endmodule
