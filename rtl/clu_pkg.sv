// Cluster builder constants

package clu_pkg;

  // Stages from the owner test to cl_data
  localparam int P = 6;

  // Latency range
  localparam int LATENCY_MAX = 448;

  function automatic int latency_min(input int seed_depth);
    return 29 + 12 * seed_depth + P;
  endfunction

  // Trigger cell word fields
  localparam int ENERGY_MSB = 15;
  localparam int ROW_MSB = 23;
  localparam int ROW_LSB = 20;
  localparam int GROUP_MSB = 31;
  localparam int GROUP_LSB = 30;
  localparam int STREAM_MSB = 29;
  localparam int STREAM_LSB = 28;

  // Event frame
  localparam int FRAME_CYCLES = 384;
  localparam int SKEW_MAX = 48;

  // Configuration reset values
  localparam logic [15:0] CELL_THRESHOLD_RESET = 16'h0004;
  localparam logic [15:0] SEED_THRESHOLD_RESET = 16'h0040;
  localparam logic [9:0] LATENCY_RESET = 10'd448;

  // Register word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  // ID bits 31:28: revision of the block (0 in release 1.1)
  localparam logic [3:0] REVISION = 4'd1;
  localparam logic [9:0] ADDRESS_CELL_THRESHOLD = 10'h001;
  localparam logic [9:0] ADDRESS_SEED_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDRESS_LATENCY = 10'h003;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS = 10'h005;
  localparam logic [9:0] ADDRESS_COUNTERS = 10'h040;

  // Counter indices
  localparam int COUNTER_EVENTS = 0;
  localparam int COUNTER_DISCARDS = 1;
  localparam int COUNTER_TRUNCATIONS = 2;
  localparam int COUNTER_SEED_OVERFLOWS = 6;
  localparam int COUNTER_HALO_N_ERRORS = 7;
  localparam int COUNTER_HALO_S_ERRORS = 8;
  localparam int COUNTER_CELL_ERRORS = 9;
  localparam int COUNTERS = 10;

endpackage
