// Timing acquisition and recovery block of the read channel
module tru
  import tru_pkg::*;
(
  // Clocks and resets
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  // ADC, west
  input  logic [7:0]  adc_sample0,
  input  logic [7:0]  adc_sample1,

  // Detector, east
  output logic [9:0]  det_sample0,
  output logic [9:0]  det_sample1,
  output logic        det_valid0,
  output logic        det_valid1,

  // Formatter, north
  input  logic        fmt_read_gate,
  input  logic        fmt_servo_gate,
  output logic        fmt_tracking,
  output logic        fmt_sync_found,
  output logic        fmt_sync_lane,
  output logic        fmt_sam_found,
  output logic [19:0] fmt_track_id,
  output logic        fmt_track_valid,
  output logic [15:0] fmt_burst_mag,
  output logic [15:0] fmt_burst_phase,
  output logic [1:0]  fmt_burst_index,
  output logic        fmt_burst_valid,

  // AXI4-Lite slave on aclk, north
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Scan, south; chains are stitched in layout
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clock branches and control
  logic                          clk_fe;
  logic                          clk_read;
  logic                          clk_servo;
  logic                          clk_reset;
  logic                          bus_block;
  logic                          fe_enable;
  logic                          read_enable;
  logic                          servo_enable;
  logic                          acquire;
  logic                          config_capture;
  logic                          abort;
  logic                          servo_served;
  logic                          gate_conflict;
  logic [2:0]                    state_code;
  logic                          pipeline_busy;

  // Bus side
  logic                          axi_reset;
  logic                          reset_request;
  logic                          coef_write_start;
  logic [11:2]                   coef_write_addr;
  logic [31:0]                   coef_write_data;
  logic [3:0]                    coef_write_strobe;
  logic [11:2]                   coef_read_addr;
  logic [31:0]                   coef_read_data;
  logic [15:0][TAPS-1:0][7:0]    coef;
  logic [5:0]                    clear_toggle;
  logic [5:0]                    sticky;

  // Configuration
  logic [3:0]                    kp;
  logic [3:0]                    ki;
  logic [8:0]                    threshold;
  logic [7:0]                    skip;
  logic [FREQ_W-1:0]             freq_min;
  logic [FREQ_W-1:0]             freq_max;
  logic [MARK_W-1:0]             sync_pattern;
  logic [MARK_W-1:0]             sam_pattern;
  logic [1:0]                    sync_errors;
  logic [1:0]                    sam_errors;
  logic [3:0][11:0]              burst_offset;
  logic [7:0]                    burst_length;

  // Front end
  logic [9:0][SAMPLE_W-1:0]      window_samples;
  logic [1:0][SAMPLE_W-1:0]      adc_pair;
  logic [POS_W-1:0]              pos;
  logic [FREQ_W-1:0]             freq;
  logic                          tracking;
  logic [TIMED_W-1:0]            timed_sample0;
  logic [TIMED_W-1:0]            timed_sample1;
  logic                          timed_valid0;
  logic                          timed_valid1;
  logic                          interp_busy;
  logic [TIMED_W-1:0]            slice_sample0;
  logic [TIMED_W-1:0]            slice_sample1;
  logic                          slice_bit0;
  logic                          slice_bit1;
  logic                          slice_valid0;
  logic                          slice_valid1;
  logic                          freq_clamp;
  logic                          hold;

  // Estimator and CORDIC
  logic                          est_job_valid;
  logic                          est_job_window;
  logic [CORDIC_W-1:0]           est_job_x;
  logic [CORDIC_W-1:0]           est_job_y;
  logic                          load;
  logic [POS_W-1:0]              load_pos;
  logic [FREQ_W-1:0]             load_freq;
  logic                          load_clamp;
  logic [ANGLE_W-1:0]            est_phi1;
  logic [ANGLE_W-1:0]            est_phi2;
  logic                          estimator_busy;
  logic                          acquire_phase;
  logic                          burst_job_valid;
  logic [1:0]                    burst_job_index;
  logic [CORDIC_W-1:0]           burst_job_x;
  logic [CORDIC_W-1:0]           burst_job_y;
  logic                          cordic_result_valid;
  logic [2:0]                    cordic_result_tag;
  logic [ANGLE_W-1:0]            cordic_result_angle;
  logic [ANGLE_W-1:0]            cordic_result_mag;
  logic                          cordic_busy;

  // Marks and servo
  // The sync search needs only its found pulse and the servo only the
  // unregistered compare, so each instance leaves one pair open
  logic                          sync_mark_now;
  logic                          sync_mark_lane;
  logic                          sam_found_lane;
  logic                          sam_mark_now;
  logic                          sam_mark_lane;
  logic                          servo_busy;

  // Root clock gates
  tru_clock_gate u_gate_fe (
    .clk        (clk),
    .enable     (fe_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_fe)
  );

  tru_clock_gate u_gate_read (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_read)
  );

  tru_clock_gate u_gate_servo (
    .clk        (clk),
    .enable     (servo_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_servo)
  );

  // Free branch
  // The drain waits for every valid flag and result pulse, so no pulse stays
  // high on a stopped branch and sets a sticky bit again after its clear.
  // A clamped estimate counts only if its load is not dropped by an abort.
  assign pipeline_busy = interp_busy | det_valid0 | det_valid1 | slice_valid0 | slice_valid1
                       | estimator_busy | load | load_clamp | freq_clamp | cordic_busy
                       | fmt_sync_found | fmt_sam_found | servo_busy;

  tru_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .fmt_read_gate (fmt_read_gate),
    .fmt_servo_gate(fmt_servo_gate),
    .pipeline_busy (pipeline_busy),
    .load          (load),
    .acquire_phase (acquire_phase),
    .clk_reset     (clk_reset),
    .bus_block     (bus_block),
    .fe_enable     (fe_enable),
    .read_enable   (read_enable),
    .servo_enable  (servo_enable),
    .acquire       (acquire),
    .config_capture(config_capture),
    .abort         (abort),
    .servo_served  (servo_served),
    .fmt_tracking  (fmt_tracking),
    .gate_conflict (gate_conflict),
    .state_code    (state_code)
  );

  tru_status u_status (
    .clk         (clk),
    .clk_reset   (clk_reset),
    .sticky_set  ({gate_conflict, freq_clamp | (load_clamp & ~abort), fmt_burst_valid, fmt_track_valid, fmt_sam_found, fmt_sync_found}),
    .clear_toggle(clear_toggle),
    .axi_reset   (axi_reset),
    .sticky      (sticky)
  );

  // Bus and configuration
  tru_axi_regs u_axi_regs (
    .aclk          (aclk),
    .aresetn       (aresetn),
    .scan_en       (scan_en),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .bus_block     (bus_block),
    .axi_reset     (axi_reset),
    .reset_request (reset_request),
    .write_start   (coef_write_start),
    .write_addr    (coef_write_addr),
    .write_data    (coef_write_data),
    .write_strobe  (coef_write_strobe),
    .read_addr     (coef_read_addr),
    .coef_read_data(coef_read_data),
    .kp            (kp),
    .ki            (ki),
    .threshold     (threshold),
    .skip          (skip),
    .freq_min      (freq_min),
    .freq_max      (freq_max),
    .sync_pattern  (sync_pattern),
    .sam_pattern   (sam_pattern),
    .sync_errors   (sync_errors),
    .sam_errors    (sam_errors),
    .burst_offset  (burst_offset),
    .burst_length  (burst_length),
    .clear_toggle  (clear_toggle),
    .state_code    (state_code),
    .tracking      (fmt_tracking),
    .servo_served  (servo_served),
    .sticky        (sticky),
    .est_phi1      (est_phi1),
    .est_phi2      (est_phi2),
    .est_freq      (load_freq),
    .est_pos       (load_pos),
    .loop_freq     (freq),
    .track_id      (fmt_track_id)
  );

  tru_coef_table u_coef_table (
    .aclk         (aclk),
    .axi_reset    (axi_reset),
    .reset_request(reset_request),
    .scan_en      (scan_en),
    .write_start  (coef_write_start),
    .write_addr   (coef_write_addr),
    .write_data   (coef_write_data),
    .write_strobe (coef_write_strobe),
    .read_addr    (coef_read_addr),
    .read_data    (coef_read_data),
    .coef         (coef)
  );

  // Front-end branch
  tru_adc_in u_adc_in (
    .clk           (clk_fe),
    .adc_sample0   (adc_sample0),
    .adc_sample1   (adc_sample1),
    .window_samples(window_samples),
    .adc_pair      (adc_pair)
  );

  tru_interp u_interp (
    .clk           (clk_fe),
    .clk_reset     (clk_reset),
    .pos           (pos),
    .freq          (freq),
    .tracking      (tracking),
    .window_samples(window_samples),
    .coef          (coef),
    .timed_sample0 (timed_sample0),
    .timed_sample1 (timed_sample1),
    .timed_valid0  (timed_valid0),
    .timed_valid1  (timed_valid1),
    .det_sample0   (det_sample0),
    .det_sample1   (det_sample1),
    .det_valid0    (det_valid0),
    .det_valid1    (det_valid1),
    .interp_busy   (interp_busy)
  );

  tru_timing_loop u_timing_loop (
    .clk          (clk_fe),
    .clk_reset    (clk_reset),
    .timed_sample0(timed_sample0),
    .timed_sample1(timed_sample1),
    .timed_valid0 (timed_valid0),
    .timed_valid1 (timed_valid1),
    .load         (load),
    .load_pos     (load_pos),
    .load_freq    (load_freq),
    .hold         (hold),
    .tracking_abort(abort),
    .kp           (kp),
    .ki           (ki),
    .threshold    (threshold),
    .freq_min     (freq_min),
    .freq_max     (freq_max),
    .pos          (pos),
    .freq         (freq),
    .tracking     (tracking),
    .slice_sample0(slice_sample0),
    .slice_sample1(slice_sample1),
    .slice_bit0   (slice_bit0),
    .slice_bit1   (slice_bit1),
    .slice_valid0 (slice_valid0),
    .slice_valid1 (slice_valid1),
    .freq_clamp   (freq_clamp)
  );

  tru_preamble_est u_preamble_est (
    .clk                (clk_fe),
    .clk_reset          (clk_reset),
    .acquire            (acquire),
    .adc_pair           (adc_pair),
    .skip               (skip),
    .freq_min           (freq_min),
    .freq_max           (freq_max),
    .est_job_valid      (est_job_valid),
    .est_job_window     (est_job_window),
    .est_job_x          (est_job_x),
    .est_job_y          (est_job_y),
    .cordic_result_valid(cordic_result_valid),
    .cordic_result_tag  (cordic_result_tag),
    .cordic_result_angle(cordic_result_angle),
    .load               (load),
    .load_pos           (load_pos),
    .load_freq          (load_freq),
    .load_clamp         (load_clamp),
    .est_phi1           (est_phi1),
    .est_phi2           (est_phi2),
    .estimator_busy     (estimator_busy),
    .acquire_phase      (acquire_phase)
  );

  tru_cordic u_cordic (
    .clk                (clk_fe),
    .clk_reset          (clk_reset),
    .est_job_valid      (est_job_valid),
    .est_job_window     (est_job_window),
    .est_job_x          (est_job_x),
    .est_job_y          (est_job_y),
    .burst_job_valid    (burst_job_valid),
    .burst_job_index    (burst_job_index),
    .burst_job_x        (burst_job_x),
    .burst_job_y        (burst_job_y),
    .cordic_result_valid(cordic_result_valid),
    .cordic_result_tag  (cordic_result_tag),
    .cordic_result_angle(cordic_result_angle),
    .cordic_result_mag  (cordic_result_mag),
    .cordic_busy        (cordic_busy)
  );

  // Read branch
  tru_sync_corr u_sync_corr (
    .clk         (clk_read),
    .clk_reset   (clk_reset),
    .load        (load),
    .slice_bit0  (slice_bit0),
    .slice_bit1  (slice_bit1),
    .slice_valid0(slice_valid0),
    .slice_valid1(slice_valid1),
    .pattern     (sync_pattern),
    .max_errors  (sync_errors),
    .mark_now    (sync_mark_now),
    .mark_lane   (sync_mark_lane),
    .found       (fmt_sync_found),
    .found_lane  (fmt_sync_lane)
  );

  // Servo branch
  tru_sync_corr u_sam_corr (
    .clk         (clk_servo),
    .clk_reset   (clk_reset),
    .load        (load),
    .slice_bit0  (slice_bit0),
    .slice_bit1  (slice_bit1),
    .slice_valid0(slice_valid0),
    .slice_valid1(slice_valid1),
    .pattern     (sam_pattern),
    .max_errors  (sam_errors),
    .mark_now    (sam_mark_now),
    .mark_lane   (sam_mark_lane),
    .found       (fmt_sam_found),
    .found_lane  (sam_found_lane)
  );

  tru_servo u_servo (
    .clk                (clk_servo),
    .clk_reset          (clk_reset),
    .load               (load),
    .config_capture     (config_capture),
    .servo_served       (servo_served),
    .slice_sample0      (slice_sample0),
    .slice_sample1      (slice_sample1),
    .slice_bit0         (slice_bit0),
    .slice_bit1         (slice_bit1),
    .slice_valid0       (slice_valid0),
    .slice_valid1       (slice_valid1),
    .mark_now           (sam_mark_now),
    .mark_lane          (sam_mark_lane),
    .burst_offset       (burst_offset),
    .burst_length       (burst_length),
    .burst_job_valid    (burst_job_valid),
    .burst_job_index    (burst_job_index),
    .burst_job_x        (burst_job_x),
    .burst_job_y        (burst_job_y),
    .cordic_result_valid(cordic_result_valid),
    .cordic_result_tag  (cordic_result_tag),
    .cordic_result_angle(cordic_result_angle),
    .cordic_result_mag  (cordic_result_mag),
    .fmt_track_id       (fmt_track_id),
    .fmt_track_valid    (fmt_track_valid),
    .fmt_burst_mag      (fmt_burst_mag),
    .fmt_burst_phase    (fmt_burst_phase),
    .fmt_burst_index    (fmt_burst_index),
    .fmt_burst_valid    (fmt_burst_valid),
    .hold               (hold),
    .servo_busy         (servo_busy)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
