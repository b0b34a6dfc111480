// ADC port register and the four pair registers of the sample window
module tru_adc_in
  import tru_pkg::*;
(
  input  logic                               clk,
  input  logic [SAMPLE_W-1:0]                adc_sample0,
  input  logic [SAMPLE_W-1:0]                adc_sample1,
  output logic [9:0][SAMPLE_W-1:0]           window_samples,
  output logic [1:0][SAMPLE_W-1:0]           adc_pair
);

  // Port register A, then W1 to W4
  logic [1:0][SAMPLE_W-1:0] pair_a;
  logic [1:0][SAMPLE_W-1:0] pair_w1;
  logic [1:0][SAMPLE_W-1:0] pair_w2;
  logic [1:0][SAMPLE_W-1:0] pair_w3;
  logic [1:0][SAMPLE_W-1:0] pair_w4;

  always_ff @(posedge clk) begin
    pair_a <= {adc_sample1, adc_sample0};
  end

  always_ff @(posedge clk) begin
    pair_w1 <= pair_a;
    pair_w2 <= pair_w1;
    pair_w3 <= pair_w2;
    pair_w4 <= pair_w3;
  end

  assign adc_pair = pair_a;
  assign window_samples = {pair_a, pair_w1, pair_w2, pair_w3, pair_w4};

endmodule
