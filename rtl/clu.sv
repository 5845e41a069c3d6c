// Cluster builder top

module clu #(
  parameter int SEED_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [2:0]   sector_id,
  input  logic         rx0_valid,
  input  logic         rx0_soe,
  input  logic [11:0]  rx0_bx,
  input  logic [63:0]  rx0_data,
  input  logic         rx1_valid,
  input  logic         rx1_soe,
  input  logic [11:0]  rx1_bx,
  input  logic [63:0]  rx1_data,
  input  logic         rx2_valid,
  input  logic         rx2_soe,
  input  logic [11:0]  rx2_bx,
  input  logic [63:0]  rx2_data,
  input  logic         rx3_valid,
  input  logic         rx3_soe,
  input  logic [11:0]  rx3_bx,
  input  logic [63:0]  rx3_data,
  output logic         cl_valid,
  output logic [127:0] cl_data,
  output logic         halo_n_tx_valid,
  output logic [4:0]   halo_n_tx_step,
  output logic [15:0]  halo_n_tx_energy,
  output logic         halo_n_tx_seed,
  output logic [2:0]   halo_n_tx_sector,
  input  logic         halo_n_rx_valid,
  input  logic [4:0]   halo_n_rx_step,
  input  logic [15:0]  halo_n_rx_energy,
  input  logic         halo_n_rx_seed,
  input  logic [2:0]   halo_n_rx_sector,
  output logic         halo_s_tx_valid,
  output logic [4:0]   halo_s_tx_step,
  output logic [15:0]  halo_s_tx_energy,
  output logic         halo_s_tx_seed,
  output logic [2:0]   halo_s_tx_sector,
  input  logic         halo_s_rx_valid,
  input  logic [4:0]   halo_s_rx_step,
  input  logic [15:0]  halo_s_rx_energy,
  input  logic         halo_s_rx_seed,
  input  logic [2:0]   halo_s_rx_sector,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Synchronized resets
  logic rst_core_n;
  logic rst_pclk_n;

  reset_sync u_reset_sync_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_reset_sync_pclk (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_pclk_n)
  );

  // APB registers and crossings
  logic        config_request;
  logic [15:0] held_cell_threshold;
  logic [15:0] held_seed_threshold;
  logic [9:0]  held_latency;
  logic        held_clear;
  logic        config_acknowledge_sync;
  logic        core_ready_sync;
  logic        core_reset_report_sync;
  logic        core_reset_taken;
  logic        core_ready;
  logic        core_reset_report;
  logic [15:0] core_cell_threshold;
  logic [15:0] core_seed_threshold;
  logic [9:0]  core_latency;
  logic        counter_clear;
  logic        counter_request;
  logic [3:0]  counter_select;
  logic        counter_acknowledge_sync;
  logic [31:0] counter_data;

  apb_regs #(
    .SEED_DEPTH (SEED_DEPTH)
  ) u_apb_regs (
    .pclk                (pclk),
    .rst_pclk_n          (rst_pclk_n),
    .sector_id           (sector_id),
    .apb_sel             (apb_sel),
    .apb_enable          (apb_enable),
    .apb_write           (apb_write),
    .apb_addr            (apb_addr),
    .apb_wdata           (apb_wdata),
    .apb_rdata           (apb_rdata),
    .apb_ready           (apb_ready),
    .apb_slverr          (apb_slverr),
    .config_request      (config_request),
    .held_cell_threshold (held_cell_threshold),
    .held_seed_threshold (held_seed_threshold),
    .held_latency        (held_latency),
    .held_clear          (held_clear),
    .config_acknowledge  (config_acknowledge_sync),
    .core_ready          (core_ready_sync),
    .core_reset_report   (core_reset_report_sync),
    .core_reset_taken    (core_reset_taken),
    .counter_request     (counter_request),
    .counter_select      (counter_select),
    .counter_acknowledge (counter_acknowledge_sync),
    .counter_data        (counter_data)
  );

  config_sync u_config_sync (
    .clk                     (clk),
    .rst_core_n              (rst_core_n),
    .pclk                    (pclk),
    .rst_pclk_n              (rst_pclk_n),
    .config_request          (config_request),
    .held_cell_threshold     (held_cell_threshold),
    .held_seed_threshold     (held_seed_threshold),
    .held_latency            (held_latency),
    .held_clear              (held_clear),
    .core_reset_taken        (core_reset_taken),
    .config_acknowledge_sync (config_acknowledge_sync),
    .core_ready_sync         (core_ready_sync),
    .core_reset_report_sync  (core_reset_report_sync),
    .core_ready              (core_ready),
    .core_reset_report       (core_reset_report),
    .core_cell_threshold     (core_cell_threshold),
    .core_seed_threshold     (core_seed_threshold),
    .core_latency            (core_latency),
    .counter_clear           (counter_clear)
  );

  // Back-end boundary
  logic         snap_start;
  logic [15:0]  snap_seed_threshold;
  logic [9:0]   snap_latency;
  logic [3:0]   row_index;
  logic [255:0] row_energy;
  logic [767:0] snap_count;
  logic [3:0]   cs_rd_en;
  logic [31:0]  cs_rd_addr;
  logic [255:0] cs_rd_data;
  logic [4:0]   seed_overflow_add;
  logic         halo_n_error;
  logic         halo_s_error;

  // Back end wires
  logic [15:0]              south_energy;
  logic [15:0]              north_energy;
  logic                     test_valid;
  logic [3:0]               test_row;
  logic                     seed_first;
  logic                     seed_last;
  logic [2:0]               tie_first;
  logic [2:0]               tie_last;
  logic                     drop_first;
  logic                     drop_last;
  logic                     list_done;
  logic [4:0]               list_count;
  logic [4*SEED_DEPTH-1:0]  list_row;
  logic [4*SEED_DEPTH-1:0]  list_column;
  logic [16*SEED_DEPTH-1:0] list_energy;
  logic [2:0]               read_valid;
  logic [5:0]               read_bank;
  logic [2:0]               read_truncated;
  logic                     accumulate_first;
  logic                     record_valid;
  logic [3:0]               record_row;
  logic [3:0]               record_column;
  logic                     record_clipped;
  logic [2:0]               product_valid;
  logic [2:0]               product_truncated;
  logic [2:0][15:0]         product_energy;
  logic [2:0][19:0]         product_rz_low;
  logic [2:0][19:0]         product_rz_high;
  logic [2:0][19:0]         product_phi_low;
  logic [2:0][19:0]         product_phi_high;
  logic [2:0][21:0]         product_layer;
  logic [125:0]             record;

  // Seed finder
  seed_finder #(
    .SEED_DEPTH (SEED_DEPTH)
  ) u_seed_finder (
    .clk                 (clk),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .snap_start          (snap_start),
    .snap_seed_threshold (snap_seed_threshold),
    .row_index           (row_index),
    .row_energy          (row_energy),
    .south_energy        (south_energy),
    .north_energy        (north_energy),
    .test_valid          (test_valid),
    .test_row            (test_row),
    .seed_first          (seed_first),
    .seed_last           (seed_last),
    .tie_first           (tie_first),
    .tie_last            (tie_last),
    .drop_first          (drop_first),
    .drop_last           (drop_last),
    .list_done           (list_done),
    .list_count          (list_count),
    .list_row            (list_row),
    .list_column         (list_column),
    .list_energy         (list_energy),
    .seed_overflow_add   (seed_overflow_add)
  );

  // Halo
  halo u_halo (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .sector_id         (sector_id),
    .snap_start        (snap_start),
    .edge_energy_first (row_energy[15:0]),
    .edge_energy_last  (row_energy[255:240]),
    .test_valid        (test_valid),
    .test_row          (test_row),
    .seed_first        (seed_first),
    .seed_last         (seed_last),
    .tie_first         (tie_first),
    .tie_last          (tie_last),
    .south_energy      (south_energy),
    .north_energy      (north_energy),
    .drop_first        (drop_first),
    .drop_last         (drop_last),
    .halo_n_error      (halo_n_error),
    .halo_s_error      (halo_s_error),
    .halo_n_tx_valid   (halo_n_tx_valid),
    .halo_n_tx_step    (halo_n_tx_step),
    .halo_n_tx_energy  (halo_n_tx_energy),
    .halo_n_tx_seed    (halo_n_tx_seed),
    .halo_n_tx_sector  (halo_n_tx_sector),
    .halo_s_tx_valid   (halo_s_tx_valid),
    .halo_s_tx_step    (halo_s_tx_step),
    .halo_s_tx_energy  (halo_s_tx_energy),
    .halo_s_tx_seed    (halo_s_tx_seed),
    .halo_s_tx_sector  (halo_s_tx_sector),
    .halo_n_rx_valid   (halo_n_rx_valid),
    .halo_n_rx_step    (halo_n_rx_step),
    .halo_n_rx_energy  (halo_n_rx_energy),
    .halo_n_rx_seed    (halo_n_rx_seed),
    .halo_n_rx_sector  (halo_n_rx_sector),
    .halo_s_rx_valid   (halo_s_rx_valid),
    .halo_s_rx_step    (halo_s_rx_step),
    .halo_s_rx_energy  (halo_s_rx_energy),
    .halo_s_rx_seed    (halo_s_rx_seed),
    .halo_s_rx_sector  (halo_s_rx_sector)
  );

  // Cluster engine
  cluster_ctrl #(
    .SEED_DEPTH (SEED_DEPTH)
  ) u_cluster_ctrl (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .list_done        (list_done),
    .list_count       (list_count),
    .list_row         (list_row),
    .list_column      (list_column),
    .list_energy      (list_energy),
    .snap_count       (snap_count),
    .cs_rd_en         (cs_rd_en),
    .cs_rd_addr       (cs_rd_addr),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_truncated   (read_truncated),
    .accumulate_first (accumulate_first),
    .record_valid     (record_valid),
    .record_row       (record_row),
    .record_column    (record_column),
    .record_clipped   (record_clipped)
  );

  cluster_lane u_cluster_lane0 (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .cs_rd_data        (cs_rd_data),
    .read_valid        (read_valid[0]),
    .read_bank         (read_bank[1:0]),
    .read_truncated    (read_truncated[0]),
    .product_valid     (product_valid[0]),
    .product_truncated (product_truncated[0]),
    .product_energy    (product_energy[0]),
    .product_rz_low    (product_rz_low[0]),
    .product_rz_high   (product_rz_high[0]),
    .product_phi_low   (product_phi_low[0]),
    .product_phi_high  (product_phi_high[0]),
    .product_layer     (product_layer[0])
  );

  cluster_lane u_cluster_lane1 (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .cs_rd_data        (cs_rd_data),
    .read_valid        (read_valid[1]),
    .read_bank         (read_bank[3:2]),
    .read_truncated    (read_truncated[1]),
    .product_valid     (product_valid[1]),
    .product_truncated (product_truncated[1]),
    .product_energy    (product_energy[1]),
    .product_rz_low    (product_rz_low[1]),
    .product_rz_high   (product_rz_high[1]),
    .product_phi_low   (product_phi_low[1]),
    .product_phi_high  (product_phi_high[1]),
    .product_layer     (product_layer[1])
  );

  cluster_lane u_cluster_lane2 (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .cs_rd_data        (cs_rd_data),
    .read_valid        (read_valid[2]),
    .read_bank         (read_bank[5:4]),
    .read_truncated    (read_truncated[2]),
    .product_valid     (product_valid[2]),
    .product_truncated (product_truncated[2]),
    .product_energy    (product_energy[2]),
    .product_rz_low    (product_rz_low[2]),
    .product_rz_high   (product_rz_high[2]),
    .product_phi_low   (product_phi_low[2]),
    .product_phi_high  (product_phi_high[2]),
    .product_layer     (product_layer[2])
  );

  cluster_merge u_cluster_merge (
    .clk               (clk),
    .scan_en           (scan_en),
    .accumulate_first  (accumulate_first),
    .product_valid     (product_valid),
    .product_truncated (product_truncated),
    .product_energy    (product_energy),
    .product_rz_low    (product_rz_low),
    .product_rz_high   (product_rz_high),
    .product_phi_low   (product_phi_low),
    .product_phi_high  (product_phi_high),
    .product_layer     (product_layer),
    .record_row        (record_row),
    .record_column     (record_column),
    .record_clipped    (record_clipped),
    .record            (record)
  );

  // Output
  cluster_out #(
    .SEED_DEPTH (SEED_DEPTH)
  ) u_cluster_out (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .snap_start   (snap_start),
    .snap_latency (snap_latency),
    .list_done    (list_done),
    .list_count   (list_count),
    .record_valid (record_valid),
    .record       (record),
    .cl_valid     (cl_valid),
    .cl_data      (cl_data)
  );

  // Stream receive
  logic [5:0]   write_address;
  logic         take;
  logic         release_active;
  logic [3:0]   soe;
  logic [47:0]  bx;
  logic [255:0] word;
  logic [3:0]   word_valid;
  logic         bin_parity;
  logic [15:0]  word_cell_threshold;
  logic         snap;
  logic         snap_parity;
  logic         event_taken;
  logic         event_discarded;

  rx_align u_rx_align0 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .rx_valid       (rx0_valid),
    .rx_soe         (rx0_soe),
    .rx_bx          (rx0_bx),
    .rx_data        (rx0_data),
    .write_address  (write_address),
    .take           (take),
    .release_active (release_active),
    .soe            (soe[0]),
    .bx             (bx[11:0]),
    .word           (word[63:0]),
    .word_valid     (word_valid[0])
  );

  rx_align u_rx_align1 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .rx_valid       (rx1_valid),
    .rx_soe         (rx1_soe),
    .rx_bx          (rx1_bx),
    .rx_data        (rx1_data),
    .write_address  (write_address),
    .take           (take),
    .release_active (release_active),
    .soe            (soe[1]),
    .bx             (bx[23:12]),
    .word           (word[127:64]),
    .word_valid     (word_valid[1])
  );

  rx_align u_rx_align2 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .rx_valid       (rx2_valid),
    .rx_soe         (rx2_soe),
    .rx_bx          (rx2_bx),
    .rx_data        (rx2_data),
    .write_address  (write_address),
    .take           (take),
    .release_active (release_active),
    .soe            (soe[2]),
    .bx             (bx[35:24]),
    .word           (word[191:128]),
    .word_valid     (word_valid[2])
  );

  rx_align u_rx_align3 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .rx_valid       (rx3_valid),
    .rx_soe         (rx3_soe),
    .rx_bx          (rx3_bx),
    .rx_data        (rx3_data),
    .write_address  (write_address),
    .take           (take),
    .release_active (release_active),
    .soe            (soe[3]),
    .bx             (bx[47:36]),
    .word           (word[255:192]),
    .word_valid     (word_valid[3])
  );

  align_ctrl u_align_ctrl (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .core_ready          (core_ready),
    .core_cell_threshold (core_cell_threshold),
    .core_seed_threshold (core_seed_threshold),
    .core_latency        (core_latency),
    .soe                 (soe),
    .bx                  (bx),
    .write_address       (write_address),
    .take                (take),
    .release_active      (release_active),
    .bin_parity          (bin_parity),
    .word_cell_threshold (word_cell_threshold),
    .snap                (snap),
    .snap_start          (snap_start),
    .snap_parity         (snap_parity),
    .snap_seed_threshold (snap_seed_threshold),
    .snap_latency        (snap_latency),
    .event_taken         (event_taken),
    .event_discarded     (event_discarded)
  );

  // Binners
  logic [23:0]  bin_index;
  logic [63:0]  live_energy;
  logic [3:0]   energy_write;
  logic [63:0]  energy_sum;
  logic [11:0]  live_count;
  logic [11:0]  count_next;
  logic [3:0]   store_write;
  logic [31:0]  store_address;
  logic [255:0] store_data;
  logic [3:0]   truncation;
  logic [3:0]   cell_error;

  binner #(
    .STREAM (0)
  ) u_binner0 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .word           (word[63:0]),
    .word_valid     (word_valid[0]),
    .cell_threshold (word_cell_threshold),
    .snap           (snap),
    .bin_index      (bin_index[5:0]),
    .live_energy    (live_energy[15:0]),
    .energy_write   (energy_write[0]),
    .energy_sum     (energy_sum[15:0]),
    .live_count     (live_count[2:0]),
    .count_next     (count_next[2:0]),
    .store_write    (store_write[0]),
    .store_address  (store_address[7:0]),
    .store_data     (store_data[63:0]),
    .truncation     (truncation[0]),
    .cell_error     (cell_error[0])
  );

  binner #(
    .STREAM (1)
  ) u_binner1 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .word           (word[127:64]),
    .word_valid     (word_valid[1]),
    .cell_threshold (word_cell_threshold),
    .snap           (snap),
    .bin_index      (bin_index[11:6]),
    .live_energy    (live_energy[31:16]),
    .energy_write   (energy_write[1]),
    .energy_sum     (energy_sum[31:16]),
    .live_count     (live_count[5:3]),
    .count_next     (count_next[5:3]),
    .store_write    (store_write[1]),
    .store_address  (store_address[15:8]),
    .store_data     (store_data[127:64]),
    .truncation     (truncation[1]),
    .cell_error     (cell_error[1])
  );

  binner #(
    .STREAM (2)
  ) u_binner2 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .word           (word[191:128]),
    .word_valid     (word_valid[2]),
    .cell_threshold (word_cell_threshold),
    .snap           (snap),
    .bin_index      (bin_index[17:12]),
    .live_energy    (live_energy[47:32]),
    .energy_write   (energy_write[2]),
    .energy_sum     (energy_sum[47:32]),
    .live_count     (live_count[8:6]),
    .count_next     (count_next[8:6]),
    .store_write    (store_write[2]),
    .store_address  (store_address[23:16]),
    .store_data     (store_data[191:128]),
    .truncation     (truncation[2]),
    .cell_error     (cell_error[2])
  );

  binner #(
    .STREAM (3)
  ) u_binner3 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .word           (word[255:192]),
    .word_valid     (word_valid[3]),
    .cell_threshold (word_cell_threshold),
    .snap           (snap),
    .bin_index      (bin_index[23:18]),
    .live_energy    (live_energy[63:48]),
    .energy_write   (energy_write[3]),
    .energy_sum     (energy_sum[63:48]),
    .live_count     (live_count[11:9]),
    .count_next     (count_next[11:9]),
    .store_write    (store_write[3]),
    .store_address  (store_address[31:24]),
    .store_data     (store_data[255:192]),
    .truncation     (truncation[3]),
    .cell_error     (cell_error[3])
  );

  // Histogram and cell store
  histogram u_histogram (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .snap         (snap),
    .bin_index    (bin_index),
    .energy_write (energy_write),
    .energy_sum   (energy_sum),
    .live_energy  (live_energy),
    .row_index    (row_index),
    .row_energy   (row_energy)
  );

  cell_store u_cell_store (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .snap          (snap),
    .snap_parity   (snap_parity),
    .bin_index     (bin_index),
    .count_write   (energy_write),
    .count_next    (count_next),
    .live_count    (live_count),
    .store_write   (store_write),
    .store_address (store_address),
    .store_data    (store_data),
    .store_parity  (bin_parity),
    .cs_rd_en      (cs_rd_en),
    .cs_rd_addr    (cs_rd_addr),
    .cs_rd_data    (cs_rd_data),
    .snap_count    (snap_count)
  );

  // Counters
  counter_sync u_counter_sync (
    .clk                      (clk),
    .rst_core_n               (rst_core_n),
    .pclk                     (pclk),
    .rst_pclk_n               (rst_pclk_n),
    .counter_clear            (counter_clear),
    .event_taken              (event_taken),
    .event_discarded          (event_discarded),
    .truncation               (truncation),
    .cell_error               (cell_error),
    .seed_overflow_add        (seed_overflow_add),
    .halo_n_error             (halo_n_error),
    .halo_s_error             (halo_s_error),
    .core_reset_report        (core_reset_report),
    .counter_request          (counter_request),
    .counter_select           (counter_select),
    .counter_acknowledge_sync (counter_acknowledge_sync),
    .counter_data             (counter_data)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
