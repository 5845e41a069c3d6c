// Four-state reset testbench of clu

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_HALF_NS = 0.5555;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 1.7;
  localparam int RESET_CYCLES = 8;
  localparam int PRESET_CYCLES = 4;
  localparam int RELEASE_EDGES = 2;
  localparam int IDLE_CYCLES = 600;

  // Clocks, resets and held inputs
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [3:0] rx_valid = '0;
  logic [3:0] rx_soe = '0;
  logic [11:0] rx_bx = '0;
  logic [63:0] rx_data = '0;
  logic [25:0] halo_rx = '0;

  // Outputs
  logic cl_valid;
  logic [127:0] cl_data;
  logic halo_n_tx_valid;
  logic [4:0] halo_n_tx_step;
  logic [15:0] halo_n_tx_energy;
  logic halo_n_tx_seed;
  logic [2:0] halo_n_tx_sector;
  logic halo_s_tx_valid;
  logic [4:0] halo_s_tx_step;
  logic [15:0] halo_s_tx_energy;
  logic halo_s_tx_seed;
  logic [2:0] halo_s_tx_sector;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [15:0] scan_out;

  // Checker state
  int clk_edges_after_release = -1;
  int pclk_edges_after_release = -1;
  int core_cycle = 0;
  int control_failures = 0;
  int data_unknowns = 0;
  bit reported [string];

  clu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .sector_id        (3'd2),
    .rx0_valid        (rx_valid[0]),
    .rx0_soe          (rx_soe[0]),
    .rx0_bx           (rx_bx),
    .rx0_data         (rx_data),
    .rx1_valid        (rx_valid[1]),
    .rx1_soe          (rx_soe[1]),
    .rx1_bx           (rx_bx),
    .rx1_data         (rx_data),
    .rx2_valid        (rx_valid[2]),
    .rx2_soe          (rx_soe[2]),
    .rx2_bx           (rx_bx),
    .rx2_data         (rx_data),
    .rx3_valid        (rx_valid[3]),
    .rx3_soe          (rx_soe[3]),
    .rx3_bx           (rx_bx),
    .rx3_data         (rx_data),
    .cl_valid         (cl_valid),
    .cl_data          (cl_data),
    .halo_n_tx_valid  (halo_n_tx_valid),
    .halo_n_tx_step   (halo_n_tx_step),
    .halo_n_tx_energy (halo_n_tx_energy),
    .halo_n_tx_seed   (halo_n_tx_seed),
    .halo_n_tx_sector (halo_n_tx_sector),
    .halo_n_rx_valid  (halo_rx[0]),
    .halo_n_rx_step   (halo_rx[5:1]),
    .halo_n_rx_energy (halo_rx[21:6]),
    .halo_n_rx_seed   (halo_rx[22]),
    .halo_n_rx_sector (halo_rx[25:23]),
    .halo_s_tx_valid  (halo_s_tx_valid),
    .halo_s_tx_step   (halo_s_tx_step),
    .halo_s_tx_energy (halo_s_tx_energy),
    .halo_s_tx_seed   (halo_s_tx_seed),
    .halo_s_tx_sector (halo_s_tx_sector),
    .halo_s_rx_valid  (halo_rx[0]),
    .halo_s_rx_step   (halo_rx[5:1]),
    .halo_s_rx_energy (halo_rx[21:6]),
    .halo_s_rx_seed   (halo_rx[22]),
    .halo_s_rx_sector (halo_rx[25:23]),
    .apb_sel          (1'b0),
    .apb_enable       (1'b0),
    .apb_write        (1'b0),
    .apb_addr         (12'd0),
    .apb_wdata        (32'd0),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // Report an output once, the first time it is unknown
  task automatic check(input string name, input bit unknown, input bit control, input string domain, input int cycle);
    if (unknown && !reported.exists(name)) begin
      reported[name] = 1'b1;
      if (control) begin
        control_failures++;
        $display("XCHECK FAIL %s is unknown at %0t ps, %s cycle %0d after the synchronized reset released",
                 name, $realtime, domain, cycle);
      end else begin
        data_unknowns++;
        $display("XCHECK INFO data output %s is unknown at %0t ps, %s cycle %0d after the synchronized reset released",
                 name, $realtime, domain, cycle);
      end
    end
  endtask

  // Run pclk out of phase with clk
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Release each reset away from its clock edge
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_HALF_NS / 2);
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0t ps", $realtime);
  end

  initial begin
    repeat (PRESET_CYCLES) @(posedge pclk);
    #(PCLK_HALF_NS / 2);
    presetn = 1'b1;
    $display("xcheck: presetn released at %0t ps", $realtime);
  end

  // Count edges since each reset input rose
  always @(posedge clk) begin
    if (rst_n) begin
      clk_edges_after_release++;
    end
  end

  always @(posedge pclk) begin
    if (presetn) begin
      pclk_edges_after_release++;
    end
  end

  // Check the clk outputs in the middle of each cycle once the core reset has released
  always @(negedge clk) begin
    if (clk_edges_after_release >= RELEASE_EDGES - 1) begin
      core_cycle = clk_edges_after_release - RELEASE_EDGES + 1;
      check("cl_valid", $isunknown(cl_valid), 1'b1, "clk", core_cycle);
      check("halo_n_tx_valid", $isunknown(halo_n_tx_valid), 1'b1, "clk", core_cycle);
      check("halo_n_tx_step", $isunknown(halo_n_tx_step), 1'b1, "clk", core_cycle);
      check("halo_n_tx_seed", $isunknown(halo_n_tx_seed), 1'b1, "clk", core_cycle);
      check("halo_n_tx_sector", $isunknown(halo_n_tx_sector), 1'b1, "clk", core_cycle);
      check("halo_s_tx_valid", $isunknown(halo_s_tx_valid), 1'b1, "clk", core_cycle);
      check("halo_s_tx_step", $isunknown(halo_s_tx_step), 1'b1, "clk", core_cycle);
      check("halo_s_tx_seed", $isunknown(halo_s_tx_seed), 1'b1, "clk", core_cycle);
      check("halo_s_tx_sector", $isunknown(halo_s_tx_sector), 1'b1, "clk", core_cycle);
      check("cl_data", $isunknown(cl_data), 1'b0, "clk", core_cycle);
      check("halo_n_tx_energy", $isunknown(halo_n_tx_energy), 1'b0, "clk", core_cycle);
      check("halo_s_tx_energy", $isunknown(halo_s_tx_energy), 1'b0, "clk", core_cycle);
      if (core_cycle > 0 && core_cycle % 200 == 0) begin
        $display("xcheck: %0d of %0d clk cycles after release", core_cycle, IDLE_CYCLES);
      end
    end
  end

  // Check the APB outputs alike in the pclk domain
  always @(negedge pclk) begin
    if (pclk_edges_after_release >= RELEASE_EDGES - 1) begin
      check("apb_ready", $isunknown(apb_ready), 1'b1, "pclk", pclk_edges_after_release - RELEASE_EDGES + 1);
      check("apb_slverr", $isunknown(apb_slverr), 1'b1, "pclk", pclk_edges_after_release - RELEASE_EDGES + 1);
      check("apb_rdata", $isunknown(apb_rdata), 1'b0, "pclk", pclk_edges_after_release - RELEASE_EDGES + 1);
    end
  end

  // Idle, then give the verdict
  initial begin
    wait (clk_edges_after_release >= RELEASE_EDGES + IDLE_CYCLES);
    if (pclk_edges_after_release < RELEASE_EDGES + 10) begin
      $display("XCHECK FAIL the APB reset had not released by the end, %0d pclk edges", pclk_edges_after_release);
      control_failures++;
    end
    $display("xcheck: %0d clk and %0d pclk cycles checked, %0d control outputs and %0d data outputs seen unknown",
             core_cycle + 1, pclk_edges_after_release - RELEASE_EDGES + 2, control_failures, data_unknowns);
    if (control_failures > 0) begin
      $error("control outputs unknown after reset");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
