// Combahee-CLU sign-off testbench

`timescale 1ns/1ps

module clu_tb;

  localparam int ENTRIES = 32768;
  localparam int MAX_EVENTS = 256;
  localparam int CHECK_FROM = 4;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int FAILURE_LIMIT = 20;
  localparam logic [3:0] REVISION = 4'd1;

  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_SETUP = 4'd1;
  localparam logic [3:0] KIND_STREAM = 4'd2;
  localparam logic [3:0] KIND_HALO_RX = 4'd3;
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
  string test_name = "";
  string vector_file = "";

  // Clocks and resets
  real period_ns = 1.111;
  real pclk_half_ns = 5.015;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  int cycle = 0;
  int failures = 0;

  // Inputs
  logic [2:0] sector_id = 3'd0;
  logic test_mode = 1'b0;
  logic [3:0] rx_valid = '0;
  logic [3:0] rx_soe = '0;
  logic [3:0][11:0] rx_bx = '0;
  logic [3:0][63:0] rx_data = '0;
  logic [25:0] halo_n_rx = '0;
  logic [25:0] halo_s_rx = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;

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

  clu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .sector_id        (sector_id),
    .rx0_valid        (rx_valid[0]),
    .rx0_soe          (rx_soe[0]),
    .rx0_bx           (rx_bx[0]),
    .rx0_data         (rx_data[0]),
    .rx1_valid        (rx_valid[1]),
    .rx1_soe          (rx_soe[1]),
    .rx1_bx           (rx_bx[1]),
    .rx1_data         (rx_data[1]),
    .rx2_valid        (rx_valid[2]),
    .rx2_soe          (rx_soe[2]),
    .rx2_bx           (rx_bx[2]),
    .rx2_data         (rx_data[2]),
    .rx3_valid        (rx_valid[3]),
    .rx3_soe          (rx_soe[3]),
    .rx3_bx           (rx_bx[3]),
    .rx3_data         (rx_data[3]),
    .cl_valid         (cl_valid),
    .cl_data          (cl_data),
    .halo_n_tx_valid  (halo_n_tx_valid),
    .halo_n_tx_step   (halo_n_tx_step),
    .halo_n_tx_energy (halo_n_tx_energy),
    .halo_n_tx_seed   (halo_n_tx_seed),
    .halo_n_tx_sector (halo_n_tx_sector),
    .halo_n_rx_valid  (halo_n_rx[25]),
    .halo_n_rx_step   (halo_n_rx[24:20]),
    .halo_n_rx_energy (halo_n_rx[19:4]),
    .halo_n_rx_seed   (halo_n_rx[3]),
    .halo_n_rx_sector (halo_n_rx[2:0]),
    .halo_s_tx_valid  (halo_s_tx_valid),
    .halo_s_tx_step   (halo_s_tx_step),
    .halo_s_tx_energy (halo_s_tx_energy),
    .halo_s_tx_seed   (halo_s_tx_seed),
    .halo_s_tx_sector (halo_s_tx_sector),
    .halo_s_rx_valid  (halo_s_rx[25]),
    .halo_s_rx_step   (halo_s_rx[24:20]),
    .halo_s_rx_energy (halo_s_rx[19:4]),
    .halo_s_rx_seed   (halo_s_rx[3]),
    .halo_s_rx_sector (halo_s_rx[2:0]),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  wire [25:0] halo_n_tx = {halo_n_tx_valid, halo_n_tx_step, halo_n_tx_energy, halo_n_tx_seed, halo_n_tx_sector};
  wire [25:0] halo_s_tx = {halo_s_tx_valid, halo_s_tx_step, halo_s_tx_energy, halo_s_tx_seed, halo_s_tx_sector};

  // Entry fields
  function automatic logic [3:0] kind_of(int index);
    return vectors[index][191:188];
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

  // Load the run's vectors
  initial begin
    int seed;
    string folder;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      vector_file = $sformatf("%s/%s_%0d.hex", folder, test_name, seed);
    else
      vector_file = $sformatf("%s/%s.hex", folder, test_name);
    void'($value$plusargs("period_ns=%f", period_ns));

    for (int index = 0; index < ENTRIES; index++)
      vectors[index] = '1;
    $readmemh(vector_file, vectors);

    // Count entries up to the end mark
    while (entry_count < ENTRIES && kind_of(entry_count) != KIND_END)
      entry_count++;
    if (entry_count == ENTRIES || entry_count == 0 || kind_of(0) != KIND_SETUP) begin
      fail($sformatf("no usable vectors in %s", vector_file));
      $finish;
    end
    end_cycle = cycle_of(entry_count);
    sector_id = vectors[0][2:0];
    test_mode = vectors[0][3];
    $display("clu_tb: test %s, %0d entries from %s, sector %0d, test_mode %0d, clk %.3f ns, %0d cycles",
             test_name, entry_count, vector_file, sector_id, test_mode, period_ns, end_cycle);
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

  // Drop both resets at time 0 by a nonblocking write, so that the synchronizers, already waiting,
  // see a falling edge. A reset that starts low leaves their stages unknown in four states, and in
  // test mode the only pclk edge of the APB reset then samples an unknown reset.
  initial begin
    rst_n <= 1'b0;
    presetn <= 1'b0;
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
    #((real'(end_cycle) + 20000.0) * period_ns);
    fail($sformatf("watchdog: run not finished after %0d cycles", cycle));
    $finish;
  end

  // Streams
  int stream_next = 0;

  always @(posedge clk) begin
    if (loaded) begin
      logic [127:0] payload;
      int stream;
      rx_valid <= '0;
      rx_soe <= '0;
      rx_bx <= '0;
      rx_data <= '0;
      stream_next = next_of(KIND_STREAM, stream_next);
      while (stream_next < entry_count && cycle_of(stream_next) <= cycle) begin
        if (cycle_of(stream_next) < cycle)
          fail($sformatf("stream entry %0d for cycle %0d was not sent", stream_next, cycle_of(stream_next)));
        payload = payload_of(stream_next);
        stream = int'(payload[79:78]);
        rx_valid[stream] <= payload[77];
        rx_soe[stream] <= payload[76];
        rx_bx[stream] <= payload[75:64];
        rx_data[stream] <= payload[63:0];
        stream_next = next_of(KIND_STREAM, stream_next + 1);
      end
    end
  end

  // Neighbours' halo words
  int halo_rx_next = 0;

  always @(posedge clk) begin
    if (loaded) begin
      logic [127:0] payload;
      halo_n_rx <= '0;
      halo_s_rx <= '0;
      halo_rx_next = next_of(KIND_HALO_RX, halo_rx_next);
      while (halo_rx_next < entry_count && cycle_of(halo_rx_next) <= cycle) begin
        payload = payload_of(halo_rx_next);
        if (payload[32])
          halo_s_rx <= payload[25:0];
        else
          halo_n_rx <= payload[25:0];
        halo_rx_next = next_of(KIND_HALO_RX, halo_rx_next + 1);
      end
    end
  end

  // Resets
  int reset_next = 0;

  always @(posedge clk) begin
    if (loaded) begin
      logic [127:0] payload;
      reset_next = next_of(KIND_RESET, reset_next);
      while (reset_next < entry_count && cycle_of(reset_next) <= cycle) begin
        payload = payload_of(reset_next);
        if (payload[0]) begin
          presetn <= payload[1];
          $display("cycle %0d: presetn %0d", cycle, payload[1]);
        end else begin
          rst_n <= payload[1];
          $display("cycle %0d: rst_n %0d", cycle, payload[1]);
        end
        reset_next = next_of(KIND_RESET, reset_next + 1);
      end
    end
  end

  // Event marks
  int mark_next = 0;
  int events_sent = 0;
  int event_take [MAX_EVENTS];
  int event_last [MAX_EVENTS];
  int event_records [MAX_EVENTS];
  bit event_sustained [MAX_EVENTS];

  initial begin
    for (int index = 0; index < MAX_EVENTS; index++) begin
      event_take[index] = -1;
      event_last[index] = -1;
      event_records[index] = 0;
      event_sustained[index] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (loaded) begin
      int number;
      mark_next = next_of(KIND_MARK, mark_next);
      while (mark_next < entry_count && cycle_of(mark_next) <= cycle) begin
        number = aux_of(mark_next);
        if (number >= MAX_EVENTS) begin
          fail($sformatf("event number %0d beyond the bench's table", number));
        end else begin
          event_take[number] = cycle;
          event_sustained[number] = vectors[mark_next][0];
        end
        events_sent++;
        $display("cycle %0d: event %0d sent up to its last word (T)", cycle, number);
        mark_next = next_of(KIND_MARK, mark_next + 1);
      end
    end
  end

  // Cluster records
  int cl_next = 0;
  int records_checked = 0;
  int records_seen = 0;
  int boundary_records = 0;

  always @(posedge clk) begin
    if (loaded && cycle >= CHECK_FROM) begin
      int observed;
      int number;
      bit last;
      logic expect_valid;
      logic [127:0] expect_data;
      logic [127:0] difference;
      observed = cycle - 1;
      expect_valid = 1'b0;
      expect_data = '0;
      number = 0;
      last = 1'b0;
      cl_next = next_of(KIND_EXPECT_CL, cl_next);
      if (cl_next < entry_count && cycle_of(cl_next) == observed) begin
        expect_valid = 1'b1;
        expect_data = payload_of(cl_next);
        number = aux_of(cl_next) % 65536 % MAX_EVENTS;
        last = aux_of(cl_next) / 65536 % 2 == 1;
      end

      // Check the vectors' bit 126 against the seed column
      if (expect_valid && expect_data[126] !== (expect_data[117:114] == 4'd0 || expect_data[117:114] == 4'd15))
        fail($sformatf("cycle %0d record of the vectors has bit 126 %0d at seed column %0d", observed,
                       expect_data[126], expect_data[117:114]));

      // Name bit 126 when it is the only difference
      difference = cl_data ^ expect_data;
      difference[126] = 1'b0;
      if (cl_valid !== expect_valid || difference !== '0) begin
        fail($sformatf("cycle %0d cl_valid/cl_data expected %0d/%032h got %0d/%032h",
                       observed, expect_valid, expect_data, cl_valid, cl_data));
      end else if (cl_data[126] !== expect_data[126]) begin
        if (expect_valid)
          fail($sformatf("cycle %0d record bit 126 (boundary) expected %0d got %0d, seed column %0d", observed,
                         expect_data[126], cl_data[126], expect_data[117:114]));
        else
          fail($sformatf("cycle %0d cl_data bit 126 is %0d while cl_valid is 0", observed, cl_data[126]));
      end else if (expect_valid) begin
        records_checked++;
        event_records[number]++;
        if (last) begin
          event_last[number] = observed;
          $display("cycle %0d: event %0d, %0d clusters checked, latency %0d", observed, number,
                   event_records[number], observed - event_take[number]);
        end
      end
      if (expect_valid)
        cl_next = next_of(KIND_EXPECT_CL, cl_next + 1);

      // Count the records sent and those with bit 126
      if (cl_valid === 1'b1) begin
        records_seen++;
        if (cl_data[126] === 1'b1)
          boundary_records++;
      end
    end
  end

  // Halo words sent
  int halo_tx_next = 0;
  int halo_words_checked = 0;

  always @(posedge clk) begin
    if (loaded && cycle >= CHECK_FROM) begin
      int observed;
      logic [25:0] expect_n;
      logic [25:0] expect_s;
      logic [127:0] payload;
      observed = cycle - 1;
      expect_n = '0;
      expect_s = '0;
      halo_tx_next = next_of(KIND_EXPECT_HALO, halo_tx_next);
      while (halo_tx_next < entry_count && cycle_of(halo_tx_next) == observed) begin
        payload = payload_of(halo_tx_next);
        if (payload[32])
          expect_s = payload[25:0];
        else
          expect_n = payload[25:0];
        halo_words_checked++;
        halo_tx_next = next_of(KIND_EXPECT_HALO, halo_tx_next + 1);
      end
      if (halo_n_tx !== expect_n)
        fail($sformatf("cycle %0d halo_n_tx expected %07h got %07h", observed, expect_n, halo_n_tx));
      if (halo_s_tx !== expect_s)
        fail($sformatf("cycle %0d halo_s_tx expected %07h got %07h", observed, expect_s, halo_s_tx));
    end
  end

  // APB ready held low in reset
  logic presetn_was_low = 1'b0;
  int pclk_edges = 0;

  always @(posedge pclk) begin
    if (loaded) begin
      if (pclk_edges >= CHECK_FROM && presetn_was_low && !presetn && apb_ready !== 1'b0)
        fail("apb_ready high while presetn is low");
      presetn_was_low <= !presetn;
      pclk_edges <= pclk_edges + 1;
    end
  end

  // APB accesses
  bit apb_done = 1'b0;
  int apb_checked = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input int deadline, output logic [31:0] rdata, output logic slverr,
                            output int waits, output bit late);
    // Drive on falling edges and sample 1 ns before each rising edge, clear of the DUT's edge
    @(posedge pclk);
    @(negedge pclk);
    apb_sel = 1'b1;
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
      if (apb_ready === 1'b1)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT || cycle > deadline) begin
        late = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_rdata;
    slverr = apb_slverr;

    // Release after the rising edge that completes the access
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  endtask

  initial begin
    int index;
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
      start = cycle_of(index);
      deadline = start + aux_of(index);

      // Start after the scheduled clk edge, where a reset may have just changed
      forever begin
        @(negedge clk);
        if (cycle >= start)
          break;
      end

      // A clear timed to the cycle is only good when it starts on time
      if (op[14] && cycle != start)
        fail($sformatf("APB %s 0x%03h due in cycle %0d started in cycle %0d", direction(op[127]), op[123:112],
                       start, cycle));
      @(posedge clk);
      #0.001;

      // ID reads of the vectors expect this bench's revision
      if (!op[127] && (op[123:112] & 12'hFFC) == 12'h000 && !op[15] && op[79:76] !== REVISION)
        fail($sformatf("vectors expect ID revision %0d, the bench checks revision %0d", op[79:76], REVISION));

      forever begin
        apb_access(op[127], op[123:112], op[111:80], deadline, rdata, slverr, waits, late);
        if (late) begin
          fail($sformatf("APB %s 0x%03h not complete by cycle %0d", direction(op[127]),
                         op[123:112], deadline));
          break;
        end
        good = op[125] ? ((slverr === 1'b1 && rdata === 32'h0) || (slverr === 1'b0 && rdata === op[79:48]))
                       : (slverr === op[15] && (op[127] || (rdata & op[47:16]) === op[79:48]));
        if (!op[126] || good)
          break;
        if (cycle > deadline) begin
          fail($sformatf("STATUS poll for 0x%08h under mask 0x%08h not met by cycle %0d, last read 0x%08h slverr %0d",
                         op[79:48], op[47:16], deadline, rdata, slverr));
          break;
        end
      end
      if (!late) begin
        if (!good && !op[127] && (op[123:112] & 12'hFFC) == 12'h000 && slverr === op[15]
            && ((rdata ^ op[79:48]) & op[47:16] & 32'h0FFF_FFFF) === 32'h0)
          fail($sformatf("APB read 0x%03h ID bits 31:28 (revision) expected %0d got %0d", op[123:112], op[79:76],
                         rdata[31:28]));
        else if (!good)
          fail($sformatf("APB %s 0x%03h expected rdata 0x%08h (mask 0x%08h) slverr %0d%s got rdata 0x%08h slverr %0d",
                         direction(op[127]), op[123:112], op[79:48], op[47:16], op[15],
                         op[125] ? " or slverr 1" : "", rdata, slverr));
        else if (op[124] && waits != 0)
          fail($sformatf("APB %s 0x%03h took %0d wait cycles, expected none", direction(op[127]),
                         op[123:112], waits));
        else
          $display("cycle %0d: APB %s 0x%03h %s 0x%08h slverr %0d, %0d wait cycles, ok", cycle,
                   direction(op[127]), op[123:112], op[127] ? "<-" : "->", op[127] ? op[111:80] : rdata, slverr,
                   waits);
        apb_checked++;
      end
      index = next_of(KIND_APB, index + 1);
    end
    apb_done = 1'b1;
  end

  // End of run
  initial begin
    int sustained;
    int first_last;
    int final_last;
    int latency;
    wait (loaded);
    forever begin
      @(posedge clk);
      if (cycle >= end_cycle)
        break;
    end
    wait (apb_done);
    @(posedge clk);

    // All expected entries consumed
    if (next_of(KIND_EXPECT_CL, cl_next) < entry_count)
      fail($sformatf("cluster record of cycle %0d never checked", cycle_of(next_of(KIND_EXPECT_CL, cl_next))));
    if (next_of(KIND_EXPECT_HALO, halo_tx_next) < entry_count)
      fail("halo words left unchecked");
    if (next_of(KIND_STREAM, stream_next) < entry_count)
      fail("stream words left unsent");

    // Figures of the sustained run
    sustained = 0;
    first_last = -1;
    final_last = -1;
    latency = 0;
    for (int number = 0; number < MAX_EVENTS; number++) begin
      if (event_sustained[number] && event_last[number] >= 0) begin
        if (first_last < 0)
          first_last = event_last[number];
        final_last = event_last[number];
        sustained++;
        if (event_last[number] - event_take[number] > latency)
          latency = event_last[number] - event_take[number];
      end
    end
    if (sustained >= 2) begin
      $display("FIGURE event_cycles %0d", (final_last - first_last + (sustained - 1) / 2) / (sustained - 1));
      $display("FIGURE event_latency_cycles %0d", latency);
    end

    $display("boundary records: %0d of %0d", boundary_records, records_seen);
    $display("clu_tb: %0d events sent, %0d cluster records and %0d halo words checked, %0d APB accesses",
             events_sent, records_checked, halo_words_checked, apb_checked);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
