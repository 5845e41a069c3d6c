// Event counters and their transfer to the APB side

module counter_sync
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        pclk,
  input  logic        rst_pclk_n,
  input  logic        counter_clear,
  input  logic        event_taken,
  input  logic        event_discarded,
  input  logic [3:0]  truncation,
  input  logic [3:0]  cell_error,
  input  logic [4:0]  seed_overflow_add,
  input  logic        halo_n_error,
  input  logic        halo_s_error,
  input  logic        core_reset_report,
  input  logic        counter_request,
  input  logic [3:0]  counter_select,
  output logic        counter_acknowledge_sync,
  output logic [31:0] counter_data
);

  logic [4:0]  seed_overflows;
  logic        halo_n_errors;
  logic        halo_s_errors;
  logic [2:0]  cell_errors;
  logic [4:0]  amount [COUNTERS];
  logic [31:0] count [COUNTERS];
  logic [31:0] selected;
  logic        request_sync;
  logic        armed;
  logic        acknowledge;

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [4:0] increment);
    logic [32:0] total;
    total = {1'b0, value} + 33'(increment);
    return total[31:0] | {32{total[32]}};
  endfunction

  // Register the back-end increments
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      seed_overflows <= '0;
      halo_n_errors <= 1'b0;
      halo_s_errors <= 1'b0;
    end else begin
      seed_overflows <= seed_overflow_add;
      halo_n_errors <= halo_n_error;
      halo_s_errors <= halo_s_error;
    end
  end

  // Gather the increments
  assign cell_errors = 3'(cell_error[0]) + 3'(cell_error[1]) + 3'(cell_error[2]) + 3'(cell_error[3]);

  always_comb begin
    amount[COUNTER_EVENTS] = 5'(event_taken);
    amount[COUNTER_DISCARDS] = 5'(event_discarded);
    for (int stream = 0; stream < 4; stream++) begin
      amount[COUNTER_TRUNCATIONS + stream] = 5'(truncation[stream]);
    end
    amount[COUNTER_SEED_OVERFLOWS] = seed_overflows;
    amount[COUNTER_HALO_N_ERRORS] = 5'(halo_n_errors);
    amount[COUNTER_HALO_S_ERRORS] = 5'(halo_s_errors);
    amount[COUNTER_CELL_ERRORS] = 5'(cell_errors);
  end

  // Count with saturation, clear all at once
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_core_n || counter_clear) begin
        count[index] <= '0;
      end else begin
        count[index] <= saturating_add(count[index], amount[index]);
      end
    end
  end

  // Synchronize the read request
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (counter_request),
    .q     (request_sync)
  );

  // Hold the selected counter for the APB side
  always_comb begin
    selected = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_select == 4'(index)) begin
        selected = count[index];
      end
    end
  end

  // After a core reset, take no snapshot until the APB side has taken the reset report and
  // dropped any request that it had up, so that a read cut by the reset never sees a new one
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | (~request_sync & ~core_reset_report);
      acknowledge <= request_sync & armed;
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync & armed & ~acknowledge) begin
      counter_data <= selected;
    end
  end

  // Return the acknowledge
  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_pclk_n),
    .d     (acknowledge),
    .q     (counter_acknowledge_sync)
  );

endmodule
