// Halo links and boundary arbitration

module halo (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic [2:0]  sector_id,
  input  logic        snap_start,
  input  logic [15:0] edge_energy_first,
  input  logic [15:0] edge_energy_last,
  input  logic        test_valid,
  input  logic [3:0]  test_row,
  input  logic        seed_first,
  input  logic        seed_last,
  input  logic [2:0]  tie_first,
  input  logic [2:0]  tie_last,
  output logic [15:0] south_energy,
  output logic [15:0] north_energy,
  output logic        drop_first,
  output logic        drop_last,
  output logic        halo_n_error,
  output logic        halo_s_error,
  output logic        halo_n_tx_valid,
  output logic [4:0]  halo_n_tx_step,
  output logic [15:0] halo_n_tx_energy,
  output logic        halo_n_tx_seed,
  output logic [2:0]  halo_n_tx_sector,
  output logic        halo_s_tx_valid,
  output logic [4:0]  halo_s_tx_step,
  output logic [15:0] halo_s_tx_energy,
  output logic        halo_s_tx_seed,
  output logic [2:0]  halo_s_tx_sector,
  input  logic        halo_n_rx_valid,
  input  logic [4:0]  halo_n_rx_step,
  input  logic [15:0] halo_n_rx_energy,
  input  logic        halo_n_rx_seed,
  input  logic [2:0]  halo_n_rx_sector,
  input  logic        halo_s_rx_valid,
  input  logic [4:0]  halo_s_rx_step,
  input  logic [15:0] halo_s_rx_energy,
  input  logic        halo_s_rx_seed,
  input  logic [2:0]  halo_s_rx_sector
);

  localparam logic [4:0] LAST_STEP = 5'd18;

  logic [2:0]  sector;
  logic        send_active;
  logic [4:0]  send_step;
  logic        send_cycle;
  logic        receive_pending;
  logic [4:0]  receive_pending_step;
  logic        receive_active;
  logic [4:0]  receive_step;
  logic        north_rx_valid;
  logic [4:0]  north_rx_step;
  logic [15:0] north_rx_energy;
  logic        north_rx_seed;
  logic [2:0]  north_rx_sector;
  logic        south_rx_valid;
  logic [4:0]  south_rx_step;
  logic [15:0] south_rx_energy;
  logic        south_rx_seed;
  logic [2:0]  south_rx_sector;
  logic        north_good;
  logic        south_good;
  logic        north_beats;
  logic        south_beats;
  logic        decide_valid;
  logic [3:0]  decide_row;
  logic        valid_stage1;
  logic        valid_stage2;
  logic        valid_stage3;
  logic [3:0]  row_stage1;
  logic [3:0]  row_stage2;
  logic [3:0]  row_stage3;
  logic [2:0]  first_ties_stage1;
  logic [1:0]  first_ties_stage2;
  logic        first_tie_stage3;
  logic        first_beaten_stage2;
  logic        first_beaten_stage3;
  logic [2:0]  last_ties_stage1;
  logic [1:0]  last_ties_stage2;
  logic        last_tie_stage3;
  logic        last_beaten_stage2;
  logic        last_beaten_stage3;

  // Register the static sector number, so that its pin does not start a path
  // through the boundary decision into the seed list
  always_ff @(posedge clk) begin
    sector <= sector_id;
  end

  assign send_cycle = snap_start | send_active;

  // Count transmit steps
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      send_active <= 1'b0;
      send_step <= '0;
    end else if (send_cycle && send_step != LAST_STEP) begin
      send_active <= 1'b1;
      send_step <= send_step + 5'd1;
    end else begin
      send_active <= 1'b0;
      send_step <= '0;
    end
  end

  // Send step s in T+7+s and zeros in every other cycle
  always_ff @(posedge clk) begin
    if (!rst_core_n || !send_cycle) begin
      halo_n_tx_valid <= 1'b0;
      halo_n_tx_step <= '0;
      halo_n_tx_energy <= '0;
      halo_n_tx_seed <= 1'b0;
      halo_n_tx_sector <= '0;
      halo_s_tx_valid <= 1'b0;
      halo_s_tx_step <= '0;
      halo_s_tx_energy <= '0;
      halo_s_tx_seed <= 1'b0;
      halo_s_tx_sector <= '0;
    end else begin
      halo_n_tx_valid <= 1'b1;
      halo_n_tx_step <= send_step;
      halo_n_tx_energy <= send_step[4] ? 16'd0 : edge_energy_last;
      halo_n_tx_seed <= send_step >= 5'd3 && seed_last;
      halo_n_tx_sector <= sector;
      halo_s_tx_valid <= 1'b1;
      halo_s_tx_step <= send_step;
      halo_s_tx_energy <= send_step[4] ? 16'd0 : edge_energy_first;
      halo_s_tx_seed <= send_step >= 5'd3 && seed_first;
      halo_s_tx_sector <= sector;
    end
  end

  // Register the received words at the pins
  always_ff @(posedge clk) begin
    north_rx_valid <= halo_n_rx_valid;
    north_rx_step <= halo_n_rx_step;
    north_rx_energy <= halo_n_rx_energy;
    north_rx_seed <= halo_n_rx_seed;
    north_rx_sector <= halo_n_rx_sector;
    south_rx_valid <= halo_s_rx_valid;
    south_rx_step <= halo_s_rx_step;
    south_rx_energy <= halo_s_rx_energy;
    south_rx_seed <= halo_s_rx_seed;
    south_rx_sector <= halo_s_rx_sector;
  end

  // Expect step s in the receive registers in T+8+s
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      receive_pending <= 1'b0;
      receive_active <= 1'b0;
    end else begin
      receive_pending <= send_cycle;
      receive_active <= receive_pending;
    end
  end

  always_ff @(posedge clk) begin
    receive_pending_step <= send_step;
    receive_step <= receive_pending_step;
  end

  // Check the received words
  assign north_good = receive_active && north_rx_valid && north_rx_step == receive_step;
  assign south_good = receive_active && south_rx_valid && south_rx_step == receive_step;
  assign north_energy = north_good && !receive_step[4] ? north_rx_energy : 16'd0;
  assign south_energy = south_good && !receive_step[4] ? south_rx_energy : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      halo_n_error <= 1'b0;
      halo_s_error <= 1'b0;
    end else begin
      halo_n_error <= receive_active && !north_good;
      halo_s_error <= receive_active && !south_good;
    end
  end

  // A received seed of row s-3 beats a tie from a lower sector. A higher
  // neighbour cannot occur, because the seed test already requires the edge
  // bin to be at least as high as the three received bins beside it.
  assign north_beats = north_good && receive_step >= 5'd3 && north_rx_seed && north_rx_sector < sector;
  assign south_beats = south_good && receive_step >= 5'd3 && south_rx_seed && south_rx_sector < sector;

  // Meet the flags of rows r-1, r and r+1 in T+10+r to T+12+r
  always_ff @(posedge clk) begin
    first_ties_stage1 <= tie_first;
    first_ties_stage2 <= first_ties_stage1[2:1];
    first_tie_stage3 <= first_ties_stage2[1];
    first_beaten_stage2 <= south_beats && first_ties_stage1[0];
    first_beaten_stage3 <= first_beaten_stage2 || south_beats && first_ties_stage2[0];
    last_ties_stage1 <= tie_last;
    last_ties_stage2 <= last_ties_stage1[2:1];
    last_tie_stage3 <= last_ties_stage2[1];
    last_beaten_stage2 <= north_beats && last_ties_stage1[0];
    last_beaten_stage3 <= last_beaten_stage2 || north_beats && last_ties_stage2[0];
  end

  // Decide in T+12+r, final in T+13+r
  assign drop_first = first_beaten_stage3 || south_beats && first_tie_stage3;
  assign drop_last = last_beaten_stage3 || north_beats && last_tie_stage3;

  // Mark each row's decision in T+13+r for the ring testbench
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_stage1 <= 1'b0;
      valid_stage2 <= 1'b0;
      valid_stage3 <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      valid_stage1 <= test_valid;
      valid_stage2 <= valid_stage1;
      valid_stage3 <= valid_stage2;
      decide_valid <= valid_stage3;
    end
  end

  always_ff @(posedge clk) begin
    row_stage1 <= test_row;
    row_stage2 <= row_stage1;
    row_stage3 <= row_stage2;
    decide_row <= row_stage3;
  end

endmodule
