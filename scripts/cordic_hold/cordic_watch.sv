// Jobs at the CORDIC entry, counted at front-end edges with their distance in clk edges
module cordic_watch (
  input logic clk,
  input logic clk_fe,
  input logic clk_reset,
  input logic est_job_valid,
  input logic burst_job_valid,
  input logic hold_valid
);

  int edge_count = 0;
  int last_est = -1000000;
  int last_burst = -1000000;
  int est_jobs = 0;
  int burst_jobs = 0;
  int meets = 0;
  int holds = 0;
  int burst_after_est = 1000000;
  int est_after_burst = 1000000;

  always @(posedge clk) begin
    edge_count++;
  end

  always @(posedge clk_fe) begin
    if (!clk_reset) begin
      if (est_job_valid) begin
        est_jobs++;
        est_after_burst = (edge_count - last_burst < est_after_burst) ? edge_count - last_burst : est_after_burst;
        last_est = edge_count;
      end
      if (burst_job_valid) begin
        burst_jobs++;
        burst_after_est = (edge_count - last_est < burst_after_est) ? edge_count - last_est : burst_after_est;
        last_burst = edge_count;
      end
      if (est_job_valid && burst_job_valid) begin
        meets++;
        $error("estimator job and burst job at edge %0d", edge_count);
      end
      if (hold_valid !== 1'b0) begin
        holds++;
        $error("holding register not empty at edge %0d", edge_count);
      end
    end
  end

  final begin
    $display("CORDIC est_jobs %0d", est_jobs);
    $display("CORDIC burst_jobs %0d", burst_jobs);
    $display("CORDIC meets %0d", meets);
    $display("CORDIC holds %0d", holds);
    $display("CORDIC burst_after_est %0d", burst_after_est);
    $display("CORDIC est_after_burst %0d", est_after_burst);
  end

endmodule

bind tru cordic_watch u_cordic_watch (
  .clk            (clk),
  .clk_fe         (clk_fe),
  .clk_reset      (clk_reset),
  .est_job_valid  (est_job_valid),
  .burst_job_valid(burst_job_valid),
  .hold_valid     (u_cordic.hold_valid)
);
