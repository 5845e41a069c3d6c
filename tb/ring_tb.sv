// Combahee-CLU six-sector ring testbench

`timescale 1ns/1ps

module ring_tb;

  localparam int SECTORS = 6;
  localparam int ENTRIES = 32768;
  localparam int CHECK_FROM = 4;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int FAILURE_LIMIT = 20;
  localparam int ROUND_TRIP_LIMIT = 5;

  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_SETUP = 4'd1;
  localparam logic [3:0] KIND_STREAM = 4'd2;
  localparam logic [3:0] KIND_EXPECT_CL = 4'd4;
  localparam logic [3:0] KIND_EXPECT_HALO = 4'd5;
  localparam logic [3:0] KIND_APB = 4'd6;
  localparam logic [3:0] KIND_RESET = 4'd7;
  localparam logic [3:0] KIND_MARK = 4'd8;

  // Vector file
  logic [191:0] vectors [0:ENTRIES-1];
  int entry_count = 0;
  int end_cycle = 0;
  bit loaded = 1'b0;
  string vector_file = "tests/cases/ring.hex";

  // Clocks and resets
  real period_ns = 1.111;
  real pclk_half_ns = 5.015;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [SECTORS-1:0] rst_n = '0;
  logic [SECTORS-1:0] presetn = '0;
  int cycle = 0;
  int failures = 0;

  // Per-sector ports
  logic [3:0] rx_valid [SECTORS];
  logic [3:0] rx_soe [SECTORS];
  logic [3:0][11:0] rx_bx [SECTORS];
  logic [3:0][63:0] rx_data [SECTORS];
  logic [SECTORS-1:0] cl_valid;
  logic [127:0] cl_data [SECTORS];
  logic [25:0] halo_n_tx [SECTORS];
  logic [25:0] halo_s_tx [SECTORS];
  logic [SECTORS-1:0] apb_sel = '0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata [SECTORS];
  logic [SECTORS-1:0] apb_ready;
  logic [SECTORS-1:0] apb_slverr;

  // Probes of the halo round trip
  logic [SECTORS-1:0] test_valid;
  logic [3:0] test_row [SECTORS];
  logic [SECTORS-1:0] decide_valid;
  logic [3:0] decide_row [SECTORS];

  initial begin
    for (int sector = 0; sector < SECTORS; sector++) begin
      rx_valid[sector] = '0;
      rx_soe[sector] = '0;
      rx_bx[sector] = '0;
      rx_data[sector] = '0;
    end
  end

  // Six sectors joined north to south
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    localparam int NORTH = (sector + 1) % SECTORS;
    localparam int SOUTH = (sector + SECTORS - 1) % SECTORS;
    logic [15:0] scan_out;

    clu dut (
      .clk              (clk),
      .rst_n            (rst_n[sector]),
      .pclk             (pclk),
      .presetn          (presetn[sector]),
      .sector_id        (3'(sector)),
      .rx0_valid        (rx_valid[sector][0]),
      .rx0_soe          (rx_soe[sector][0]),
      .rx0_bx           (rx_bx[sector][0]),
      .rx0_data         (rx_data[sector][0]),
      .rx1_valid        (rx_valid[sector][1]),
      .rx1_soe          (rx_soe[sector][1]),
      .rx1_bx           (rx_bx[sector][1]),
      .rx1_data         (rx_data[sector][1]),
      .rx2_valid        (rx_valid[sector][2]),
      .rx2_soe          (rx_soe[sector][2]),
      .rx2_bx           (rx_bx[sector][2]),
      .rx2_data         (rx_data[sector][2]),
      .rx3_valid        (rx_valid[sector][3]),
      .rx3_soe          (rx_soe[sector][3]),
      .rx3_bx           (rx_bx[sector][3]),
      .rx3_data         (rx_data[sector][3]),
      .cl_valid         (cl_valid[sector]),
      .cl_data          (cl_data[sector]),
      .halo_n_tx_valid  (halo_n_tx[sector][25]),
      .halo_n_tx_step   (halo_n_tx[sector][24:20]),
      .halo_n_tx_energy (halo_n_tx[sector][19:4]),
      .halo_n_tx_seed   (halo_n_tx[sector][3]),
      .halo_n_tx_sector (halo_n_tx[sector][2:0]),
      .halo_n_rx_valid  (halo_s_tx[NORTH][25]),
      .halo_n_rx_step   (halo_s_tx[NORTH][24:20]),
      .halo_n_rx_energy (halo_s_tx[NORTH][19:4]),
      .halo_n_rx_seed   (halo_s_tx[NORTH][3]),
      .halo_n_rx_sector (halo_s_tx[NORTH][2:0]),
      .halo_s_tx_valid  (halo_s_tx[sector][25]),
      .halo_s_tx_step   (halo_s_tx[sector][24:20]),
      .halo_s_tx_energy (halo_s_tx[sector][19:4]),
      .halo_s_tx_seed   (halo_s_tx[sector][3]),
      .halo_s_tx_sector (halo_s_tx[sector][2:0]),
      .halo_s_rx_valid  (halo_n_tx[SOUTH][25]),
      .halo_s_rx_step   (halo_n_tx[SOUTH][24:20]),
      .halo_s_rx_energy (halo_n_tx[SOUTH][19:4]),
      .halo_s_rx_seed   (halo_n_tx[SOUTH][3]),
      .halo_s_rx_sector (halo_n_tx[SOUTH][2:0]),
      .apb_sel          (apb_sel[sector]),
      .apb_enable       (apb_enable & apb_sel[sector]),
      .apb_write        (apb_write),
      .apb_addr         (apb_addr),
      .apb_wdata        (apb_wdata),
      .apb_rdata        (apb_rdata[sector]),
      .apb_ready        (apb_ready[sector]),
      .apb_slverr       (apb_slverr[sector]),
      .scan_en          (1'b0),
      .test_mode        (1'b0),
      .scan_in          (16'h0000),
      .scan_out         (scan_out)
    );

    assign test_valid[sector] = dut.u_seed_finder.test_valid;
    assign test_row[sector] = dut.u_seed_finder.test_row;
    assign decide_valid[sector] = dut.u_halo.decide_valid;
    assign decide_row[sector] = dut.u_halo.decide_row;
  end

  // Entry fields
  function automatic logic [3:0] kind_of(int index);
    return vectors[index][191:188];
  endfunction

  function automatic int unit_of(int index);
    return int'(vectors[index][187:185]);
  endfunction

  function automatic int cycle_of(int index);
    return int'(vectors[index][159:128]);
  endfunction

  function automatic int aux_of(int index);
    return int'(vectors[index][184:160]);
  endfunction

  function automatic logic [127:0] payload_of(int index);
    return vectors[index][127:0];
  endfunction

  function automatic int next_of(logic [3:0] kind, int from);
    int index;
    index = from;
    while (index < entry_count && kind_of(index) != kind)
      index++;
    return index;
  endfunction

  function automatic string direction(logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);

    // Stop a simulator that carries on after $error once the picture is clear
    if (failures >= FAILURE_LIMIT)
      $finish;
  endtask

  // Load the vectors
  initial begin
    string folder;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("cases=%s", folder))
      vector_file = {folder, "/ring.hex"};
    for (int index = 0; index < ENTRIES; index++)
      vectors[index] = '1;
    $readmemh(vector_file, vectors);
    while (entry_count < ENTRIES && kind_of(entry_count) != KIND_END)
      entry_count++;
    if (entry_count == ENTRIES || entry_count == 0 || kind_of(0) != KIND_SETUP) begin
      fail($sformatf("no usable vectors in %s", vector_file));
      $finish;
    end
    end_cycle = cycle_of(entry_count);
    $display("ring_tb: %0d entries from %s, clk %.3f ns, %0d cycles", entry_count, vector_file, period_ns, end_cycle);
    loaded = 1'b1;
  end

  // Clocks
  initial begin
    real high_ns;
    wait (loaded);

    // Round the high phase down to whole picoseconds so that the period stays exact
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Start pclk off the clk grid with a period that is no multiple of it, so that its edges drift
  initial begin
    wait (loaded);
    #3.3;
    forever begin
      #(pclk_half_ns) pclk = ~pclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  initial begin
    wait (loaded);
    #((real'(end_cycle) + 40000.0) * period_ns);
    fail($sformatf("watchdog: run not finished after %0d cycles", cycle));
    $finish;
  end

  // Streams and resets
  int stream_next = 0;
  int reset_next = 0;

  always @(posedge clk) begin
    if (loaded) begin
      logic [127:0] payload;
      int unit;
      int stream;
      for (int sector = 0; sector < SECTORS; sector++) begin
        rx_valid[sector] <= '0;
        rx_soe[sector] <= '0;
        rx_bx[sector] <= '0;
        rx_data[sector] <= '0;
      end
      stream_next = next_of(KIND_STREAM, stream_next);
      while (stream_next < entry_count && cycle_of(stream_next) <= cycle) begin
        if (cycle_of(stream_next) < cycle)
          fail($sformatf("stream entry %0d for cycle %0d was not sent", stream_next, cycle_of(stream_next)));
        payload = payload_of(stream_next);
        unit = unit_of(stream_next);
        stream = int'(payload[79:78]);
        rx_valid[unit][stream] <= payload[77];
        rx_soe[unit][stream] <= payload[76];
        rx_bx[unit][stream] <= payload[75:64];
        rx_data[unit][stream] <= payload[63:0];
        stream_next = next_of(KIND_STREAM, stream_next + 1);
      end

      reset_next = next_of(KIND_RESET, reset_next);
      while (reset_next < entry_count && cycle_of(reset_next) <= cycle) begin
        payload = payload_of(reset_next);
        unit = unit_of(reset_next);
        if (payload[0])
          presetn[unit] <= payload[1];
        else
          rst_n[unit] <= payload[1];
        reset_next = next_of(KIND_RESET, reset_next + 1);
      end
    end
  end

  // Event marks
  int mark_next = 0;
  int marks [SECTORS];

  always @(posedge clk) begin
    if (loaded) begin
      mark_next = next_of(KIND_MARK, mark_next);
      while (mark_next < entry_count && cycle_of(mark_next) <= cycle) begin
        marks[unit_of(mark_next)]++;
        $display("cycle %0d: sector %0d event sent up to its last word (T)", cycle, unit_of(mark_next));
        mark_next = next_of(KIND_MARK, mark_next + 1);
      end
    end
  end

  // Outputs of every sector in every cycle
  int out_next = 0;
  int records_checked = 0;
  int halo_words_checked = 0;
  int records_seen = 0;
  int boundary_records = 0;

  always @(posedge clk) begin
    if (loaded && cycle >= CHECK_FROM) begin
      int observed;
      int unit;
      logic [127:0] payload;
      logic [SECTORS-1:0] expect_valid;
      logic [127:0] expect_data [SECTORS];
      logic [25:0] expect_n [SECTORS];
      logic [25:0] expect_s [SECTORS];
      observed = cycle - 1;
      expect_valid = '0;
      for (int sector = 0; sector < SECTORS; sector++) begin
        expect_data[sector] = '0;
        expect_n[sector] = '0;
        expect_s[sector] = '0;
      end

      // Gather the expected values of this cycle
      while (out_next < entry_count && cycle_of(out_next) <= observed) begin
        if (cycle_of(out_next) == observed) begin
          payload = payload_of(out_next);
          unit = unit_of(out_next);
          if (kind_of(out_next) == KIND_EXPECT_CL) begin
            expect_valid[unit] = 1'b1;
            expect_data[unit] = payload;
          end else if (kind_of(out_next) == KIND_EXPECT_HALO) begin
            if (payload[32])
              expect_s[unit] = payload[25:0];
            else
              expect_n[unit] = payload[25:0];
          end
        end
        out_next++;
      end

      // Compare
      for (int sector = 0; sector < SECTORS; sector++) begin
        if (cl_valid[sector] !== expect_valid[sector] || cl_data[sector] !== expect_data[sector])
          fail($sformatf("cycle %0d sector %0d cl_valid/cl_data expected %0d/%032h got %0d/%032h", observed,
                         sector, expect_valid[sector], expect_data[sector], cl_valid[sector], cl_data[sector]));
        else if (expect_valid[sector])
          records_checked++;
        if (halo_n_tx[sector] !== expect_n[sector])
          fail($sformatf("cycle %0d sector %0d halo_n_tx expected %07h got %07h", observed, sector,
                         expect_n[sector], halo_n_tx[sector]));
        if (halo_s_tx[sector] !== expect_s[sector])
          fail($sformatf("cycle %0d sector %0d halo_s_tx expected %07h got %07h", observed, sector,
                         expect_s[sector], halo_s_tx[sector]));
        if (expect_n[sector] != 0)
          halo_words_checked++;
        if (expect_s[sector] != 0)
          halo_words_checked++;

        // Count the records sent and those with bit 126
        if (cl_valid[sector] === 1'b1) begin
          records_seen++;
          if (cl_data[sector][126] === 1'b1)
            boundary_records++;
        end
      end
    end
  end

  // Halo round trip per row
  int tested_at [SECTORS][16];
  int decisions [SECTORS];
  int round_trip_max = 0;

  initial begin
    for (int sector = 0; sector < SECTORS; sector++) begin
      marks[sector] = 0;
      decisions[sector] = 0;
      for (int row = 0; row < 16; row++)
        tested_at[sector][row] = -1;
    end
  end

  always @(posedge clk) begin
    if (loaded && cycle >= CHECK_FROM) begin
      int round_trip;
      for (int sector = 0; sector < SECTORS; sector++) begin
        if (test_valid[sector] === 1'b1)
          tested_at[sector][test_row[sector]] = cycle;
        if (decide_valid[sector] === 1'b1) begin
          decisions[sector]++;
          if (tested_at[sector][decide_row[sector]] < 0) begin
            fail($sformatf("sector %0d row %0d decided without a test", sector, decide_row[sector]));
          end else begin
            round_trip = cycle - tested_at[sector][decide_row[sector]];
            tested_at[sector][decide_row[sector]] = -1;
            if (round_trip > round_trip_max)
              round_trip_max = round_trip;
            if (round_trip > ROUND_TRIP_LIMIT)
              fail($sformatf("sector %0d row %0d halo round trip %0d cycles, limit %0d", sector,
                             decide_row[sector], round_trip, ROUND_TRIP_LIMIT));
          end
        end
      end
    end
  end

  // APB accesses
  bit apb_done = 1'b0;
  int apb_checked = 0;

  task automatic apb_access(input int unit, input logic write, input logic [11:0] address,
                            input logic [31:0] data, input int deadline, output logic [31:0] rdata,
                            output logic slverr, output int waits, output bit late);
    // Drive on falling edges and sample 1 ns before each rising edge, clear of the DUT's edge
    @(posedge pclk);
    @(negedge pclk);
    apb_sel[unit] = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'h0;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    late = 1'b0;
    forever begin
      #(pclk_half_ns - 1.0);
      if (apb_ready[unit] === 1'b1)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT || cycle > deadline) begin
        late = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_rdata[unit];
    slverr = apb_slverr[unit];

    // Release after the rising edge that completes the access
    @(negedge pclk);
    apb_sel = '0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  endtask

  initial begin
    int index;
    int unit;
    int start;
    int deadline;
    int waits;
    bit late;
    bit good;
    logic [127:0] op;
    logic [31:0] rdata;
    logic slverr;
    wait (loaded);
    index = next_of(KIND_APB, 0);
    while (index < entry_count) begin
      op = payload_of(index);
      unit = unit_of(index);
      start = cycle_of(index);
      deadline = start + aux_of(index);
      // Start after the scheduled clk edge, where a reset may have just changed
      forever begin
        @(negedge clk);
        if (cycle >= start)
          break;
      end
      @(posedge clk);
      #0.001;
      forever begin
        apb_access(unit, op[127], op[123:112], op[111:80], deadline, rdata, slverr, waits, late);
        if (late) begin
          fail($sformatf("sector %0d APB access 0x%03h not complete by cycle %0d", unit, op[123:112], deadline));
          break;
        end
        good = op[125] ? ((slverr === 1'b1 && rdata === 32'h0) || (slverr === 1'b0 && rdata === op[79:48]))
                       : (slverr === op[15] && (op[127] || (rdata & op[47:16]) === op[79:48]));
        if (!op[126] || good)
          break;
        if (cycle > deadline) begin
          fail($sformatf("sector %0d STATUS poll not met by cycle %0d, last read 0x%08h", unit, deadline, rdata));
          break;
        end
      end
      if (!late) begin
        if (!good)
          fail($sformatf("sector %0d APB %s 0x%03h expected rdata 0x%08h slverr %0d got rdata 0x%08h slverr %0d",
                         unit, direction(op[127]), op[123:112], op[79:48], op[15], rdata, slverr));
        else if (op[124] && waits != 0)
          fail($sformatf("sector %0d APB 0x%03h took %0d wait cycles, expected none", unit, op[123:112], waits));
        else
          $display("cycle %0d: sector %0d APB %s 0x%03h %s 0x%08h ok", cycle, unit, direction(op[127]),
                   op[123:112], op[127] ? "<-" : "->", op[127] ? op[111:80] : rdata);
        apb_checked++;
      end
      index = next_of(KIND_APB, index + 1);
    end
    apb_done = 1'b1;
  end

  // End of run
  initial begin
    wait (loaded);
    forever begin
      @(posedge clk);
      if (cycle >= end_cycle)
        break;
    end
    wait (apb_done);
    @(posedge clk);

    if (next_of(KIND_STREAM, stream_next) < entry_count)
      fail("stream words left unsent");
    if (next_of(KIND_EXPECT_CL, out_next) < entry_count || next_of(KIND_EXPECT_HALO, out_next) < entry_count)
      fail("expected outputs left unchecked");
    for (int sector = 0; sector < SECTORS; sector++) begin
      if (decisions[sector] != 16 * marks[sector])
        fail($sformatf("sector %0d: %0d row decisions seen for %0d events", sector, decisions[sector], marks[sector]));
    end
    $display("FIGURE halo_round_trip_cycles %0d", round_trip_max);
    $display("boundary records: %0d of %0d", boundary_records, records_seen);
    $display("ring_tb: %0d cluster records and %0d halo words checked, %0d APB accesses", records_checked,
             halo_words_checked, apb_checked);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
