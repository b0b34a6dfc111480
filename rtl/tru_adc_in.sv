// ADC port registers and the sample window
module tru_adc_in
  import tru_pkg::*;
(
  input  logic                               clk,
  input  logic [SAMPLE_W-1:0]                adc_sample0,
  input  logic [SAMPLE_W-1:0]                adc_sample1,
  output logic [9:0][SAMPLE_W-1:0]           window_samples,
  output logic [1:0][SAMPLE_W-1:0]           adc_pair
);

endmodule
