// Configuration transfer to the core

module config_sync (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        pclk,
  input  logic        rst_pclk_n,
  input  logic        config_request,
  input  logic [15:0] held_cell_threshold,
  input  logic [15:0] held_seed_threshold,
  input  logic [9:0]  held_latency,
  input  logic        held_clear,
  input  logic        core_reset_taken,
  output logic        config_acknowledge_sync,
  output logic        core_ready_sync,
  output logic        core_reset_report_sync,
  output logic        core_ready,
  output logic        core_reset_report,
  output logic [15:0] core_cell_threshold,
  output logic [15:0] core_seed_threshold,
  output logic [9:0]  core_latency,
  output logic        counter_clear
);

  logic request_sync;
  logic acknowledge;
  logic capture;
  logic report_taken;

  // Synchronize the request
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (config_request),
    .q     (request_sync)
  );

  // Take the held set on a new request
  assign capture = request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      core_ready <= core_ready | capture;
      counter_clear <= capture & held_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      core_cell_threshold <= held_cell_threshold;
      core_seed_threshold <= held_seed_threshold;
      core_latency <= held_latency;
    end
  end

  // Report every core reset until the APB side has taken the report, so that no reset, however
  // short, goes unseen there
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      core_reset_report <= 1'b1;
    end else if (report_taken) begin
      core_reset_report <= 1'b0;
    end
  end

  sync_2ff u_taken_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (core_reset_taken),
    .q     (report_taken)
  );

  // Return the acknowledge and the core state. The state belongs to the core, so the APB reset
  // leaves its synchronizers running.
  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_pclk_n),
    .d     (acknowledge),
    .q     (config_acknowledge_sync)
  );

  sync_2ff u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  sync_2ff u_report_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_reset_report),
    .q     (core_reset_report_sync)
  );

endmodule
