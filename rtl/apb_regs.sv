// APB registers

module apb_regs
  import clu_pkg::*;
#(
  parameter int SEED_DEPTH = 24
) (
  input  logic        pclk,
  input  logic        rst_pclk_n,
  input  logic [2:0]  sector_id,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        config_request,
  output logic [15:0] held_cell_threshold,
  output logic [15:0] held_seed_threshold,
  output logic [9:0]  held_latency,
  output logic        held_clear,
  input  logic        config_acknowledge,
  input  logic        core_ready,
  input  logic        core_reset_report,
  output logic        core_reset_taken,
  output logic        counter_request,
  output logic [3:0]  counter_select,
  input  logic        counter_acknowledge,
  input  logic [31:0] counter_data
);

  localparam logic [9:0] LATENCY_MINIMUM = 10'(latency_min(SEED_DEPTH));

  logic [9:0]  word_address;
  logic        counter_address;
  logic        latency_in_range;
  logic        refused;
  logic [31:0] read_value;
  logic        launch;
  logic        counter_read;
  logic        ready;
  logic        counter_busy;
  logic        write_done;
  logic        write_cell_threshold;
  logic        write_seed_threshold;
  logic        write_latency;
  logic        write_clear;
  logic        core_down;
  logic        start_transfer;
  logic [15:0] cell_threshold;
  logic [15:0] seed_threshold;
  logic [9:0]  latency;
  logic        config_pending;
  logic        clear_pending;

  // Decode the access
  assign word_address = apb_addr[11:2];
  assign counter_address = (word_address[9:4] == ADDRESS_COUNTERS[9:4]) & (word_address[3:0] < 4'(COUNTERS));
  assign latency_in_range = (apb_wdata[9:0] >= LATENCY_MINIMUM) & (apb_wdata[9:0] <= 10'(LATENCY_MAX));

  // The core is in reset, or not yet configured after one, or has reported a reset
  assign core_down = ~core_ready | core_reset_report;

  always_comb begin
    refused = 1'b1;
    read_value = '0;
    case (word_address)
      ADDRESS_ID: begin
        refused = apb_write;
        read_value = {REVISION, 1'b0, sector_id, 6'd0, LATENCY_MINIMUM, 8'(SEED_DEPTH)};
      end
      ADDRESS_CELL_THRESHOLD: begin
        refused = 1'b0;
        read_value = {16'd0, cell_threshold};
      end
      ADDRESS_SEED_THRESHOLD: begin
        refused = 1'b0;
        read_value = {16'd0, seed_threshold};
      end
      ADDRESS_LATENCY: begin
        refused = apb_write & ~latency_in_range;
        read_value = {22'd0, latency};
      end
      ADDRESS_CONTROL: begin
        refused = ~apb_write;
      end
      ADDRESS_STATUS: begin
        refused = apb_write;
        read_value = {30'd0, core_down, config_pending | config_request};
      end
      default: begin
        refused = ~counter_address | apb_write | core_down;
      end
    endcase
  end

  // Start each access once, wait on counter reads
  assign launch = apb_sel & ~ready & ~counter_busy;
  assign counter_read = counter_address & ~apb_write & ~core_down;

  always_ff @(posedge pclk) begin
    if (!rst_pclk_n) begin
      ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
      counter_busy <= 1'b0;
      counter_request <= 1'b0;
    end else if (launch & ~counter_read) begin
      ready <= 1'b1;
      apb_slverr <= refused;
      apb_rdata <= (refused | apb_write) ? 32'd0 : read_value;
    end else if (launch) begin
      counter_busy <= 1'b1;
    end else if (counter_busy & core_down) begin
      ready <= 1'b1;
      apb_slverr <= 1'b1;
      counter_busy <= 1'b0;
      counter_request <= 1'b0;
    end else if (counter_busy & counter_request & counter_acknowledge) begin
      ready <= 1'b1;
      apb_rdata <= counter_data;
      counter_busy <= 1'b0;
      counter_request <= 1'b0;
    end else if (counter_busy & ~counter_request & ~counter_acknowledge) begin
      counter_request <= 1'b1;
    end else if (ready) begin
      ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      counter_select <= word_address[3:0];
    end
  end

  // Hold the response off while the APB side is in reset
  assign apb_ready = ready & rst_pclk_n;

  // Write the registers as the access completes
  assign write_done = ready & apb_sel & apb_enable & apb_write & ~apb_slverr;
  assign write_cell_threshold = write_done & (word_address == ADDRESS_CELL_THRESHOLD);
  assign write_seed_threshold = write_done & (word_address == ADDRESS_SEED_THRESHOLD);
  assign write_latency = write_done & (word_address == ADDRESS_LATENCY);
  assign write_clear = write_done & (word_address == ADDRESS_CONTROL) & apb_wdata[0];

  always_ff @(posedge pclk) begin
    if (!rst_pclk_n) begin
      cell_threshold <= CELL_THRESHOLD_RESET;
      seed_threshold <= SEED_THRESHOLD_RESET;
      latency <= LATENCY_RESET;
    end else begin
      if (write_cell_threshold) begin
        cell_threshold <= apb_wdata[15:0];
      end
      if (write_seed_threshold) begin
        seed_threshold <= apb_wdata[15:0];
      end
      if (write_latency) begin
        latency <= apb_wdata[9:0];
      end
    end
  end

  // Take the core's reset report
  always_ff @(posedge pclk) begin
    if (!rst_pclk_n) begin
      core_reset_taken <= 1'b0;
    end else begin
      core_reset_taken <= core_reset_report;
    end
  end

  // Send the whole set after a write, and while the core reports a reset, so that a transfer
  // also starts after the report has ended
  assign start_transfer = config_pending & ~config_request & ~config_acknowledge;

  always_ff @(posedge pclk) begin
    if (!rst_pclk_n) begin
      config_pending <= 1'b1;
      clear_pending <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_pending <= write_cell_threshold | write_seed_threshold | write_latency | write_clear | core_reset_report | (config_pending & ~start_transfer);
      clear_pending <= write_clear | (clear_pending & ~start_transfer);
      config_request <= start_transfer | (config_request & ~config_acknowledge);
    end
  end

  always_ff @(posedge pclk) begin
    if (start_transfer) begin
      held_cell_threshold <= cell_threshold;
      held_seed_threshold <= seed_threshold;
      held_latency <= latency;
      held_clear <= clear_pending;
    end
  end

endmodule
