// Cluster read control

module cluster_ctrl #(
  parameter int SEED_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_core_n,
  input  logic                     list_done,
  input  logic [4:0]               list_count,
  input  logic [4*SEED_DEPTH-1:0]  list_row,
  input  logic [4*SEED_DEPTH-1:0]  list_column,
  input  logic [16*SEED_DEPTH-1:0] list_energy,
  input  logic [767:0]             snap_count,
  output logic [3:0]               cs_rd_en,
  output logic [31:0]              cs_rd_addr,
  output logic [2:0]               read_valid,
  output logic [5:0]               read_bank,
  output logic [2:0]               read_truncated,
  output logic                     accumulate_first,
  output logic                     record_valid,
  output logic [3:0]               record_row,
  output logic [3:0]               record_column,
  output logic                     record_clipped
);

  localparam logic [3:0] LAST_READ = 4'd11;

  logic        busy;
  logic [4:0]  seed_index;
  logic [3:0]  read_step;
  logic        seed_end;
  logic        final_seed;
  logic        test_first;
  logic        test_next;
  logic        test;
  logic [4:0]  test_index;
  logic [4:0]  following_index;
  logic [3:0]  following_row;
  logic [3:0]  following_column;
  logic [15:0] following_energy;
  logic [3:0]  held_row;
  logic [3:0]  held_column;
  logic [15:0] held_energy;
  logic [SEED_DEPTH-1:0] held_earlier;
  logic [3:0]  test_row;
  logic [3:0]  test_column;
  logic [8:0]  blocked [SEED_DEPTH];
  logic [8:0]  owned;
  logic [2:0]  row_inside;
  logic [2:0]  column_inside;
  logic [8:0]  window_used;
  logic [8:0]  seed_used;
  logic [3:0]  seed_row;
  logic [3:0]  seed_column;
  logic [3:0]  bin_row;
  logic [3:0]  lane_column [3];
  logic [1:0]  window_row;
  logic [1:0]  slot;
  logic [47:0] count_row;
  logic [2:0]  row_used;
  logic [2:0]  lane_enable;
  logic [2:0]  lane_truncated;
  logic [7:0]  lane_address [3];
  logic [3:0]  bank_enable;
  logic [31:0] bank_address;
  logic [2:0]  issue_valid;
  logic [5:0]  issue_bank;
  logic [2:0]  issue_truncated;
  logic        issue_first;
  logic        issue_last;
  logic        first_data;
  logic        first_input;
  logic        last_data;
  logic        last_input;
  logic        last_product;

  // Compare energies in groups of four bits, so that the comparison is a
  // tree and not the chain that synthesis builds for a wide '>'. It is the
  // deepest part of the owner test. A tie counts as above when tie is 1.
  function automatic logic above(input logic [15:0] energy, input logic [15:0] other, input logic tie);
    logic [3:0] group_above;
    logic [3:0] group_equal;
    for (int group = 0; group < 4; group++) begin
      group_above[group] = energy[4*group +: 4] > other[4*group +: 4];
      group_equal[group] = energy[4*group +: 4] == other[4*group +: 4];
    end
    above = group_above[3]
        || group_equal[3] && group_above[2]
        || group_equal[3] && group_equal[2] && group_above[1]
        || group_equal[3] && group_equal[2] && group_equal[1] && (group_above[0] || group_equal[0] && tie);
  endfunction

  // Test seed 0 when the list is final in T+28, and each later seed in the
  // last issue cycle of the seed before it
  assign seed_end = read_step == LAST_READ;
  assign test_first = list_done && list_count != 5'd0;
  assign test_next = busy && seed_end && !final_seed;
  assign test = test_first || test_next;
  assign test_index = busy ? seed_index + 5'd1 : 5'd0;

  // Issue 12 reads per seed in the cycles after its test
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      seed_index <= '0;
      read_step <= '0;
      final_seed <= 1'b0;
    end else begin
      if (test) begin
        busy <= 1'b1;
        seed_index <= test_index;
        read_step <= '0;
        final_seed <= test_index + 5'd1 == list_count;
      end else if (busy && seed_end) begin
        busy <= 1'b0;
        seed_index <= '0;
        read_step <= '0;
      end else if (busy) begin
        read_step <= read_step + 4'd1;
      end
    end
  end

  // Fetch the seed after the one under test
  assign following_index = test_index + 5'd1;

  always_comb begin
    following_row = '0;
    following_column = '0;
    following_energy = '0;
    for (int entry = 1; entry < SEED_DEPTH; entry++) begin
      if (following_index == 5'(entry)) begin
        following_row = list_row[4*entry +: 4];
        following_column = list_column[4*entry +: 4];
        following_energy = list_energy[16*entry +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (test) begin
      held_row <= following_row;
      held_column <= following_column;
      held_energy <= following_energy;
      for (int entry = 0; entry < SEED_DEPTH; entry++) begin
        held_earlier[entry] <= 5'(entry) < following_index;
      end
    end
  end

  // Take seed 0 straight from the list and later seeds from the held copy
  assign test_row = busy ? held_row : list_row[3:0];
  assign test_column = busy ? held_column : list_column[3:0];

  // Test ownership against every listed seed
  for (genvar entry = 0; entry < SEED_DEPTH; entry++) begin : g_owner
    logic [15:0]       energy;
    logic signed [4:0] row_offset;
    logic signed [4:0] column_offset;
    logic [2:0]        row_near;
    logic [2:0]        column_near;
    logic              above_first;
    logic              above_held;
    logic              stronger;

    assign energy = list_energy[16*entry +: 16];
    assign row_offset = signed'({1'b0, list_row[4*entry +: 4]}) - signed'({1'b0, test_row});
    assign column_offset = signed'({1'b0, list_column[4*entry +: 4]}) - signed'({1'b0, test_column});

    // A listed seed at offset d holds window rows d-1 to d+1
    for (genvar side = 0; side < 3; side++) begin : g_near
      assign row_near[side] = row_offset >= side - 2 && row_offset <= side;
      assign column_near[side] = column_offset >= side - 2 && column_offset <= side;
    end

    // Higher, or equal and earlier in the list, which the seed's own entry
    // never is. The energy is compared with seed 0 and with the held seed
    // apart, so that the choice does not wait for a select of wide fan-out.
    assign above_first = above(energy, list_energy[15:0], 1'b0);
    assign above_held = above(energy, held_energy, held_earlier[entry]);
    assign stronger = 5'(entry) < list_count && (busy ? above_held : above_first);

    for (genvar bin = 0; bin < 9; bin++) begin : g_bin
      assign blocked[entry][bin] = stronger && row_near[bin/3] && column_near[bin%3];
    end
  end

  always_comb begin
    owned = '1;
    for (int entry = 0; entry < SEED_DEPTH; entry++) begin
      owned = owned & ~blocked[entry];
    end
  end

  // Mark the window bins inside the sector
  assign row_inside = {test_row != 4'd15, 1'b1, test_row != 4'd0};
  assign column_inside = {test_column != 4'd15, 1'b1, test_column != 4'd0};

  for (genvar bin = 0; bin < 9; bin++) begin : g_used
    assign window_used[bin] = owned[bin] && row_inside[bin/3] && column_inside[bin%3];
  end

  // Register the test result for the seed's 12 issue cycles
  always_ff @(posedge clk) begin
    if (test) begin
      seed_row <= test_row;
      seed_column <= test_column;
      seed_used <= window_used;
      lane_column[0] <= test_column - 4'd1;
      lane_column[1] <= test_column;
      lane_column[2] <= test_column + 4'd1;
    end
  end

  // Step the bin row at the end of each window row
  always_ff @(posedge clk) begin
    if (test) begin
      bin_row <= test_row - 4'd1;
    end else if (busy && slot == 2'd3) begin
      bin_row <= bin_row + 4'd1;
    end
  end

  // Look up the bins of this window row
  assign window_row = read_step[3:2];
  assign slot = read_step[1:0];
  assign count_row = snap_count[48*bin_row +: 48];
  assign row_used = window_row == 2'd0 ? seed_used[2:0] : window_row == 2'd1 ? seed_used[5:3] : seed_used[8:6];

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [2:0] bin_count;

    assign bin_count = count_row[3*lane_column[lane] +: 3];
    assign lane_enable[lane] = row_used[lane] && {1'b0, slot} < bin_count;
    assign lane_truncated[lane] = row_used[lane] && slot == 2'd0 && bin_count == 3'd5;
    assign lane_address[lane] = {lane_column[lane][3:2], bin_row, slot};
  end

  // Route the three lanes to their banks, which always differ
  always_comb begin
    bank_enable = '0;
    bank_address = '0;
    for (int lane = 0; lane < 3; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (lane_column[lane][1:0] == 2'(bank)) begin
          bank_enable[bank] = lane_enable[lane];
          bank_address[8*bank +: 8] = lane_address[lane];
        end
      end
    end
  end

  // Register the read and carry its lane controls
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cs_rd_en <= '0;
      issue_valid <= '0;
      issue_truncated <= '0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      read_valid <= '0;
      read_truncated <= '0;
      first_data <= 1'b0;
      first_input <= 1'b0;
      accumulate_first <= 1'b0;
      last_data <= 1'b0;
      last_input <= 1'b0;
      last_product <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      cs_rd_en <= busy ? bank_enable : 4'd0;
      issue_valid <= busy ? lane_enable : 3'd0;
      issue_truncated <= busy ? lane_truncated : 3'd0;
      issue_first <= busy && read_step == 4'd0;
      issue_last <= busy && seed_end;
      read_valid <= issue_valid;
      read_truncated <= issue_truncated;
      first_data <= issue_first;
      first_input <= first_data;
      accumulate_first <= first_input;
      last_data <= issue_last;
      last_input <= last_data;
      last_product <= last_input;
      record_valid <= last_product;
    end
  end

  always_ff @(posedge clk) begin
    cs_rd_addr <= bank_address;
    issue_bank <= {lane_column[2][1:0], lane_column[1][1:0], lane_column[0][1:0]};
    read_bank <= issue_bank;
  end

  // Keep the seed of the record being merged
  always_ff @(posedge clk) begin
    if (busy && seed_end) begin
      record_row <= seed_row;
      record_column <= seed_column;
      record_clipped <= seed_row == 4'd0 || seed_row == 4'd15 || seed_column == 4'd0 || seed_column == 4'd15;
    end
  end

endmodule
