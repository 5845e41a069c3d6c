// Counter reads and STATUS across the two resets

`timescale 1ns/1ps

module reset_read_tb;

  localparam int APB_WAIT_LIMIT = 400;
  localparam int STATUS_POLL_LIMIT = 100;
  localparam int RING = 1024;
  localparam int COUNTERS = 10;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CELL_THRESHOLD = 12'h004;
  localparam logic [11:0] SEED_THRESHOLD = 12'h008;
  localparam logic [11:0] LATENCY = 12'h00C;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] COUNTER_BASE = 12'h100;

  // Outcomes of one trial
  localparam int BEFORE_FALL = 0;
  localparam int WINDOW_NORMAL = 1;
  localparam int REFUSED = 2;
  localparam int UNCONSTRAINED = 3;
  localparam int NOT_COMPLETE = 4;

  // Clocks and resets
  real period_ns = 1.111;
  real pclk_ns = 10.0;
  real step_ns = 0.0;
  real stretch_ns = 0.0;
  string parts = "ABCDE";
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  int failures = 0;
  int failure_limit = 20;
  int trials = 0;

  // APB
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  // Unused outputs
  logic cl_valid;
  logic [127:0] cl_data;
  logic [25:0] halo_n_tx;
  logic [25:0] halo_s_tx;
  logic [15:0] scan_out;

  clu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .sector_id        (3'd4),
    .rx0_valid        (1'b0),
    .rx0_soe          (1'b0),
    .rx0_bx           (12'd0),
    .rx0_data         (64'd0),
    .rx1_valid        (1'b0),
    .rx1_soe          (1'b0),
    .rx1_bx           (12'd0),
    .rx1_data         (64'd0),
    .rx2_valid        (1'b0),
    .rx2_soe          (1'b0),
    .rx2_bx           (12'd0),
    .rx2_data         (64'd0),
    .rx3_valid        (1'b0),
    .rx3_soe          (1'b0),
    .rx3_bx           (12'd0),
    .rx3_data         (64'd0),
    .cl_valid         (cl_valid),
    .cl_data          (cl_data),
    .halo_n_tx_valid  (halo_n_tx[25]),
    .halo_n_tx_step   (halo_n_tx[24:20]),
    .halo_n_tx_energy (halo_n_tx[19:4]),
    .halo_n_tx_seed   (halo_n_tx[3]),
    .halo_n_tx_sector (halo_n_tx[2:0]),
    .halo_n_rx_valid  (1'b0),
    .halo_n_rx_step   (5'd0),
    .halo_n_rx_energy (16'd0),
    .halo_n_rx_seed   (1'b0),
    .halo_n_rx_sector (3'd0),
    .halo_s_tx_valid  (halo_s_tx[25]),
    .halo_s_tx_step   (halo_s_tx[24:20]),
    .halo_s_tx_energy (halo_s_tx[19:4]),
    .halo_s_tx_seed   (halo_s_tx[3]),
    .halo_s_tx_sector (halo_s_tx[2:0]),
    .halo_s_rx_valid  (1'b0),
    .halo_s_rx_step   (5'd0),
    .halo_s_rx_energy (16'd0),
    .halo_s_rx_seed   (1'b0),
    .halo_s_rx_sector (3'd0),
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

  // Counter handshake and the core's configuration inside the block
  wire request = dut.u_apb_regs.counter_request;
  wire acknowledge = dut.u_counter_sync.acknowledge;
  wire acknowledge_first = dut.u_counter_sync.u_acknowledge_sync.first_stage;
  wire acknowledge_sync = dut.u_counter_sync.counter_acknowledge_sync;
  wire [31:0] counter_data = dut.u_counter_sync.counter_data;
  wire core_ready = dut.u_config_sync.core_ready;
  wire [41:0] core_set = {dut.u_config_sync.core_cell_threshold, dut.u_config_sync.core_seed_threshold,
                          dut.u_config_sync.core_latency};

  // Read $realtime into a variable first, because Verilator rounds it to whole nanoseconds when it is
  // multiplied in the same expression
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic string when(input bit condition, input string text);
    if (condition)
      return text;
    return "";
  endfunction

  function automatic real fraction(input int index);
    real value;
    value = 0.618034 * real'(index) + 0.1;
    return value - $floor(value);
  endfunction

  function automatic logic [31:0] count_value(input int index);
    return {8'hC0 + 8'(index % 61), 24'(index * 7919 + 1)};
  endfunction

  function automatic string set_text(input logic [41:0] value);
    return $sformatf("cell 0x%04h seed 0x%04h latency %0d", value[41:26], value[25:10], value[9:0]);
  endfunction

  function automatic bit has_part(input byte letter);
    for (int index = 0; index < parts.len(); index++)
      if (parts[index] == letter)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic fail(input string check, input string message);
    failures++;
    $display("RESET READ FAIL %s at %0.3f ns: %s", check, $realtime, message);
    if (failures >= failure_limit) begin
      $display("reset read: stopped after %0d failures", failures);
      $display("RESET READ FAIL");
      $finish;
    end
  endtask

  // Clocks, with the high phase rounded down to whole picoseconds so that each period stays exact
  bit started = 1'b0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("parts=%s", parts));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    if (step_ns <= 0.0)
      step_ns = 0.3 * period_ns;
    started = 1'b1;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Stretch a low phase of pclk once when asked, which moves its edges against clk
  initial begin
    real high_ns;
    wait (started);
    high_ns = $floor(pclk_ns * 500.0) / 1000.0;
    #3.3;
    forever begin
      #(pclk_ns - high_ns) pclk = 1'b1;
      #(high_ns) pclk = 1'b0;
      if (stretch_ns > 0.0) begin
        #(stretch_ns);
        stretch_ns = 0.0;
      end
    end
  end

  // Edge times in picoseconds, numbered from 1
  longint pclk_edge_ps [RING];
  longint clk_edge_ps [RING];
  int pclk_edges = 0;
  int clk_edges = 0;
  logic [2:0] pclk_flags_before = '0;
  logic acknowledge_before = 1'b0;

  always @(posedge pclk) begin
    pclk_flags_before = {request, acknowledge_first, acknowledge_sync};
    pclk_edges++;
    pclk_edge_ps[pclk_edges % RING] = now_ps();
  end

  always @(posedge clk) begin
    acknowledge_before = acknowledge;
    clk_edges++;
    clk_edge_ps[clk_edges % RING] = now_ps();
  end

  function automatic longint pclk_at(input int index);
    return pclk_edge_ps[index % RING];
  endfunction

  // Check B: counter_data holds while the APB side can sample it. A change at the time of a pclk edge
  // counts with the pclk flags from before the edge as well. counter_data loads at clk edges, and
  // acknowledge rises at the edge of a proper load, so at a clk edge its value from before counts.
  logic [31:0] last_counter_data = '0;
  int data_changes = 0;
  int requested_changes = 0;

  always @(counter_data) begin
    bit at_pclk_edge;
    bit at_clk_edge;
    logic [2:0] flags;
    logic core_flag;
    at_pclk_edge = pclk_edges > 0 && pclk_at(pclk_edges) == now_ps();
    at_clk_edge = clk_edges > 0 && clk_edge_ps[clk_edges % RING] == now_ps();
    flags = {request, acknowledge_first, acknowledge_sync} | (at_pclk_edge ? pclk_flags_before : 3'b000);
    core_flag = at_clk_edge ? acknowledge_before : acknowledge;
    data_changes++;
    if (flags[2])
      requested_changes++;
    if (flags[2] && (core_flag || flags[1] || flags[0]))
      fail("B", $sformatf("trial %0d, counter_data changed from 0x%08h to 0x%08h while counter_request 1, acknowledge %0d, acknowledge first stage %0d, synchronized acknowledge %0d",
                          trials, last_counter_data, counter_data, core_flag, flags[1], flags[0]));
    last_counter_data = counter_data;
  end

  // The time at which the core takes its configuration again after a fall of rst_n
  longint received_ps = NEVER;

  always @(posedge core_ready)
    if (received_ps == NEVER)
      received_ps = now_ps();

  // Edge p after a fall of rst_n, as pclk edge numbers. A clk edge at the very time of the fall or of
  // the first pclk edge may count either way, so p_late is one edge later then.
  longint fall_ps = 0;
  int first_edge = 0;
  int p_early = 0;
  int p_late = 0;
  bit p_found = 1'b0;
  int p_fourth = 0;
  int falls = 0;
  int p_either = 0;

  task automatic find_p();
    longint first_ps;
    bit between;
    bit touching;
    #(pclk_ns + 0.1);
    first_edge = pclk_edges;
    while (pclk_at(first_edge - 1) > fall_ps)
      first_edge--;
    first_ps = pclk_at(first_edge);
    between = 1'b0;
    touching = 1'b0;
    for (int index = clk_edges; index > clk_edges - RING + 1 && clk_edge_ps[index % RING] >= fall_ps; index--) begin
      if (clk_edge_ps[index % RING] > fall_ps && clk_edge_ps[index % RING] < first_ps)
        between = 1'b1;
      if (clk_edge_ps[index % RING] == fall_ps || clk_edge_ps[index % RING] == first_ps)
        touching = 1'b1;
    end
    p_early = (between || touching) ? first_edge + 2 : first_edge + 3;
    p_late = between ? first_edge + 2 : first_edge + 3;
    if (p_early != p_late)
      p_either++;
    else if (p_early == first_edge + 3)
      p_fourth++;
    p_found = 1'b1;
  endtask

  task automatic pulse_rst_n(input real delay_ns, input int cycles);
    #(delay_ns);
    rst_n = 1'b0;
    fall_ps = now_ps();
    falls++;
    received_ps = NEVER;
    p_found = 1'b0;
    fork
      find_p();
    join_none
    #(real'(cycles) * period_ns);
    rst_n = 1'b1;
  endtask

  // Set the phase of the next pclk edges after the clk edges
  task automatic set_phase(input real target_ns);
    @(posedge pclk);
    stretch_ns = target_ns - real'(now_ps() - clk_edge_ps[clk_edges % RING]) / 1000.0;
    while (stretch_ns <= 0.0)
      stretch_ns += period_ns;
    wait (stretch_ns == 0.0);
  endtask

  // The counters are set through the hierarchy, which works on the RTL only. No input moves them in
  // this testbench, so each holds its value until a reset.
  task automatic deposit(input int index, input logic [31:0] value);
    @(negedge clk);
    case (index)
      0: dut.u_counter_sync.count[0] = value;
      1: dut.u_counter_sync.count[1] = value;
      2: dut.u_counter_sync.count[2] = value;
      3: dut.u_counter_sync.count[3] = value;
      4: dut.u_counter_sync.count[4] = value;
      5: dut.u_counter_sync.count[5] = value;
      6: dut.u_counter_sync.count[6] = value;
      7: dut.u_counter_sync.count[7] = value;
      8: dut.u_counter_sync.count[8] = value;
      9: dut.u_counter_sync.count[9] = value;
      default: fail("bench", $sformatf("no counter %0d to set", index));
    endcase
  endtask

  // APB access, driven on falling edges and sampled shortly before each rising edge. It returns the
  // number of the edge that starts the setup cycle and of the edge at which apb_ready rose, or -1.
  task automatic apb_access(input string check, input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] rdata, output logic slverr,
                            output int setup_edge, output int ready_edge);
    int waits;
    @(posedge pclk);
    @(negedge pclk);
    setup_edge = pclk_edges;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'h0;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    ready_edge = -1;
    forever begin
      #(0.3 * pclk_ns);
      if (apb_ready === 1'b1) begin
        ready_edge = pclk_edges;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail(check, $sformatf("trial %0d, access to 0x%03h not complete after %0d wait cycles", trials, address, waits));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_rdata;
    slverr = apb_slverr;

    // Complete on the rising edge, release on the falling one
    @(posedge pclk);
    fork
      begin
        @(negedge pclk);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = '0;
        apb_wdata = '0;
      end
    join_none
  endtask

  task automatic write_register(input string check, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic slverr;
    int setup_edge;
    int ready_edge;
    apb_access(check, 1'b1, address, data, rdata, slverr, setup_edge, ready_edge);
    if (ready_edge >= 0 && slverr !== 1'b0)
      fail(check, $sformatf("trial %0d, write of 0x%08h to 0x%03h refused", trials, data, address));
  endtask

  task automatic read_register(input string check, input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    int setup_edge;
    int ready_edge;
    apb_access(check, 1'b0, address, 32'h0, rdata, slverr, setup_edge, ready_edge);
    if (ready_edge >= 0 && slverr !== 1'b0)
      fail(check, $sformatf("trial %0d, read of 0x%03h refused", trials, address));
  endtask

  // Poll STATUS until no transfer is pending and the core is out of reset
  task automatic wait_status_clear(input string check, input string what);
    logic [31:0] rdata;
    logic slverr;
    int setup_edge;
    int ready_edge;
    for (int poll = 0; poll < STATUS_POLL_LIMIT; poll++) begin
      apb_access(check, 1'b0, STATUS, 32'h0, rdata, slverr, setup_edge, ready_edge);
      if (slverr === 1'b0 && rdata[1:0] === 2'b00)
        return;
    end
    fail(check, $sformatf("trial %0d, STATUS still 0x%08h after %0d reads, %s", trials, rdata, STATUS_POLL_LIMIT, what));
  endtask

  // Check A: a counter read with rst_n pulsed near it. The read's setup cycle starts four pclk periods
  // after the trial's first edge, and rst_n falls offset_ns after that.
  task automatic counter_trial(input int pulse_cycles, input bit with_write,
                               input real offset_ns, output int outcome);
    int index;
    logic [31:0] value;
    logic [31:0] rdata;
    logic slverr;
    int setup_edge;
    int ready_edge;
    longint setup_ps;
    longint ready_ps;
    longint complete_ps;
    bit normal;
    bit refused;
    string where;
    index = trials % COUNTERS;
    value = count_value(trials);
    set_phase(period_ns * fraction(trials));
    deposit(index, value);

    // Read, after a configuration write when asked, with rst_n pulsed at the offset
    @(posedge pclk);
    fork
      pulse_rst_n(4.0 * pclk_ns + offset_ns, pulse_cycles);
      begin
        if (with_write)
          write_register("A", LATENCY, trials % 2 == 0 ? 32'd400 : 32'd448);
        else
          repeat (3) @(posedge pclk);
        apb_access("A", 1'b0, COUNTER_BASE + 12'(4 * index), 32'h0, rdata, slverr, setup_edge, ready_edge);
      end
    join
    wait (p_found);

    // Let the completion edge be recorded before it is used
    #0.1;

    // Judge the response against the fall and p
    outcome = NOT_COMPLETE;
    if (ready_edge >= 0) begin
      setup_ps = pclk_at(setup_edge);
      ready_ps = pclk_at(ready_edge);
      complete_ps = pclk_at(ready_edge + 1);
      normal = slverr === 1'b0 && rdata === value;
      refused = slverr === 1'b1 && rdata === 32'h0;
      where = $sformatf("trial %0d, counter 0x%03h, rst_n low %0d clk cycles%s, falling %.3f ns after the setup edge, apb_ready rose at pclk edge %0d after the fall, p is edge %0d%s",
                        trials, COUNTER_BASE + 12'(4 * index), pulse_cycles, when(test_mode, " in test mode"),
                        real'(fall_ps - setup_ps) / 1000.0, ready_edge - first_edge + 1, p_early - first_edge + 1,
                        when(p_late != p_early, " or the next"));
      if (fall_ps >= complete_ps) begin
        outcome = BEFORE_FALL;
        if (!normal)
          fail("A", $sformatf("%s: read complete before the fall, expected rdata 0x%08h slverr 0, got rdata 0x%08h slverr %0d",
                              where, value, rdata, slverr));
      end else if (fall_ps < setup_ps && ready_ps < received_ps) begin
        outcome = REFUSED;
        if (!refused)
          fail("A", $sformatf("%s: read started after the fall, expected rdata 0x00000000 slverr 1, got rdata 0x%08h slverr %0d",
                              where, rdata, slverr));
      end else if (fall_ps < setup_ps) begin
        outcome = refused ? REFUSED : UNCONSTRAINED;
        if (!refused && !(slverr === 1'b0 && rdata === 32'h0))
          fail("A", $sformatf("%s: read started after the fall and ready after the core took its configuration, expected slverr 1 or the new count 0, got rdata 0x%08h slverr %0d",
                              where, rdata, slverr));
      end else if (ready_edge < p_early) begin
        outcome = WINDOW_NORMAL;
        if (!normal)
          fail("A", $sformatf("%s: expected rdata 0x%08h slverr 0, got rdata 0x%08h slverr %0d",
                              where, value, rdata, slverr));
      end else if (ready_edge >= p_late) begin
        outcome = REFUSED;
        if (!refused)
          fail("A", $sformatf("%s: expected rdata 0x00000000 slverr 1, got rdata 0x%08h slverr %0d",
                              where, rdata, slverr));
      end else begin
        outcome = normal ? WINDOW_NORMAL : REFUSED;
        if (!normal && !refused)
          fail("A", $sformatf("%s: expected rdata 0x%08h slverr 0 or rdata 0x00000000 slverr 1, got rdata 0x%08h slverr %0d",
                              where, value, rdata, slverr));
      end
    end

    wait_status_clear("A", "after the trial");
    trials++;
  endtask

  // Sweep the fall of rst_n across a counter read
  int window_normal_total = 0;
  int refused_total = 0;
  int counter_trials = 0;

  task automatic counter_sweep(input string name, input int pulse_cycles, input bit with_write, input bit test,
                               input real first_ns, input real last_ns);
    int counts [5];
    int outcome;
    int steps;
    counts = '{default: 0};
    test_mode = test;
    steps = int'($floor((last_ns - first_ns) / step_ns + 1e-6));
    for (int step = 0; step <= steps; step++) begin
      counter_trial(pulse_cycles, with_write, first_ns + real'(step) * step_ns, outcome);
      counts[outcome]++;
    end
    test_mode = 1'b0;
    window_normal_total += counts[WINDOW_NORMAL];
    refused_total += counts[REFUSED];
    counter_trials += steps + 1;
    $display("reset read: %s rst_n low %0d clk cycles%s%s, falls %.2f to %.2f ns from the setup edge, %0d trials: %0d before the fall, %0d in the window completed normally, %0d refused, %0d after the core was configured, %0d not complete",
             name, pulse_cycles, when(test, " in test mode"), when(with_write, " after a configuration write"),
             first_ns, last_ns, steps + 1, counts[BEFORE_FALL], counts[WINDOW_NORMAL], counts[REFUSED],
             counts[UNCONSTRAINED], counts[NOT_COMPLETE]);
  endtask

  // Check C: a STATUS read with rst_n pulsed near it. The setup cycle starts five pclk periods after
  // the trial's first edge.
  int status_ones = 0;
  int status_zeros = 0;
  int status_free = 0;

  task automatic status_trial(input int pulse_cycles, input real offset_ns);
    logic [31:0] rdata;
    logic slverr;
    int setup_edge;
    int ready_edge;
    int access_edge;
    longint access_ps;
    longint complete_ps;
    string where;
    set_phase(period_ns * fraction(trials));
    @(posedge pclk);
    fork
      pulse_rst_n(5.0 * pclk_ns + offset_ns, pulse_cycles);
      begin
        repeat (4) @(posedge pclk);
        apb_access("C", 1'b0, STATUS, 32'h0, rdata, slverr, setup_edge, ready_edge);
      end
    join
    wait (p_found);

    // Let the completion edge be recorded before it is used
    #0.1;

    if (ready_edge >= 0) begin
      access_edge = setup_edge + 1;
      access_ps = pclk_at(access_edge);
      complete_ps = pclk_at(ready_edge + 1);
      where = $sformatf("trial %0d, rst_n low %0d clk cycles%s, falling %.3f ns after the setup edge, first access cycle at pclk edge %0d after the fall, p is edge %0d%s",
                        trials, pulse_cycles, when(test_mode, " in test mode"), real'(fall_ps - pclk_at(setup_edge)) / 1000.0,
                        access_edge - first_edge + 1, p_early - first_edge + 1, when(p_late != p_early, " or the next"));
      if (slverr !== 1'b0)
        fail("C", $sformatf("%s: STATUS read refused", where));
      if (complete_ps < fall_ps) begin
        status_zeros++;
        if (rdata[1] !== 1'b0)
          fail("C", $sformatf("%s: STATUS bit 1 read 1 in a read complete before the fall, rdata 0x%08h", where, rdata));
      end else if (access_edge >= p_late && access_ps <= received_ps) begin
        status_ones++;
        if (rdata[1] !== 1'b1)
          fail("C", $sformatf("%s: STATUS bit 1 read 0 before the core took its configuration, rdata 0x%08h", where, rdata));
      end else begin
        status_free++;
      end
    end

    wait_status_clear("C", "after the trial");
    trials++;
  endtask

  task automatic status_sweep(input int pulse_cycles, input bit test, input real first_ns, input real last_ns);
    int ones;
    int zeros;
    int steps;
    ones = status_ones;
    zeros = status_zeros;
    test_mode = test;
    steps = int'($floor((last_ns - first_ns) / step_ns + 1e-6));
    for (int step = 0; step <= steps; step++)
      status_trial(pulse_cycles, first_ns + real'(step) * step_ns);
    test_mode = 1'b0;
    $display("reset read: C rst_n low %0d clk cycles%s, falls %.2f to %.2f ns from the setup edge, %0d trials: %0d read from p on, %0d complete before the fall",
             pulse_cycles, when(test, " in test mode"), first_ns, last_ns, steps + 1, status_ones - ones, status_zeros - zeros);
  endtask

  // Check D: presetn alone, then a read whose setup cycle is the first pclk cycle after presetn rises,
  // or delay_cycles later
  int apb_reset_trials = 0;

  task automatic apb_reset_trial(input int low_cycles, input int delay_cycles, input bit counter_read);
    int index;
    logic [31:0] value;
    logic [11:0] address;
    logic [31:0] rdata;
    logic slverr;
    int setup_edge;
    int ready_edge;
    real lead_ns;
    real rise_ns;
    string where;
    index = trials % COUNTERS;
    value = count_value(trials);
    address = counter_read ? COUNTER_BASE + 12'(4 * index) : STATUS;
    set_phase(period_ns * fraction(trials));
    deposit(index, value);

    // Keep the rise of presetn clear of the pclk edges, so that the first cycle after it is definite
    lead_ns = 0.5 + fraction(trials + 7) * (pclk_ns - 1.0);
    rise_ns = lead_ns + real'(low_cycles) * period_ns;
    rise_ns = rise_ns - pclk_ns * $floor(rise_ns / pclk_ns);
    if (rise_ns < 0.3 || rise_ns > pclk_ns - 0.3)
      lead_ns += 0.6;

    @(posedge pclk);
    #(lead_ns);
    presetn = 1'b0;
    #(real'(low_cycles) * period_ns);
    presetn = 1'b1;
    repeat (delay_cycles) @(posedge pclk);
    apb_access("D", 1'b0, address, 32'h0, rdata, slverr, setup_edge, ready_edge);

    where = $sformatf("trial %0d, presetn low %0d clk cycles%s, setup in pclk cycle %0d after presetn rises",
                      trials, low_cycles, when(test_mode, " in test mode"), delay_cycles + 1);
    if (ready_edge >= 0) begin
      if (counter_read && (slverr !== 1'b0 || rdata !== value))
        fail("D", $sformatf("%s: read of 0x%03h expected rdata 0x%08h slverr 0, got rdata 0x%08h slverr %0d",
                            where, address, value, rdata, slverr));
      if (!counter_read && (slverr !== 1'b0 || rdata[1] !== 1'b0))
        fail("D", $sformatf("%s: STATUS expected bit 1 at 0 and slverr 0, got rdata 0x%08h slverr %0d",
                            where, rdata, slverr));
    end
    wait_status_clear("D", "after presetn");
    apb_reset_trials++;
    trials++;
  endtask

  // Check E: rst_n pulsed around a presetn pulse, rst_n falling delay_ns after presetn
  int combined_trials = 0;

  task automatic combined_trial(input int preset_cycles, input int reset_cycles, input real delay_ns);
    logic [41:0] written;
    logic [41:0] held;
    logic [31:0] rdata;
    logic slverr;
    int setup_edge;
    int ready_edge;
    int index;
    logic [31:0] value;
    real base_ns;
    string where;

    // A set other than the reset values in both copies
    written = {16'h0010 + 16'(trials % 997), 16'h0100 + 16'(trials % 883), 10'(300 + trials % 140)};
    write_register("E", CELL_THRESHOLD, {16'h0, written[41:26]});
    write_register("E", SEED_THRESHOLD, {16'h0, written[25:10]});
    write_register("E", LATENCY, {22'h0, written[9:0]});
    wait_status_clear("E", "after the writes");

    // Both resets
    set_phase(period_ns * fraction(trials));
    base_ns = 0.5 + fraction(trials + 3) * (pclk_ns - 1.0);
    @(posedge pclk);
    fork
      begin
        #(base_ns + (delay_ns < 0.0 ? -delay_ns : 0.0));
        presetn = 1'b0;
        #(real'(preset_cycles) * period_ns);
        presetn = 1'b1;
      end
      begin
        #(base_ns + (delay_ns > 0.0 ? delay_ns : 0.0));
        rst_n = 1'b0;
        #(real'(reset_cycles) * period_ns);
        rst_n = 1'b1;
      end
    join

    // STATUS clears, the core holds the APB registers' set, and counter reads complete
    where = $sformatf("trial %0d%s, presetn low %0d clk cycles, rst_n low %0d clk cycles and falling %.3f ns after presetn",
                      trials, when(test_mode, " in test mode"), preset_cycles, reset_cycles, delay_ns);
    wait_status_clear("E", where);
    read_register("E", CELL_THRESHOLD, rdata);
    held[41:26] = rdata[15:0];
    read_register("E", SEED_THRESHOLD, rdata);
    held[25:10] = rdata[15:0];
    read_register("E", LATENCY, rdata);
    held[9:0] = rdata[9:0];
    if (core_set !== held)
      fail("E", $sformatf("%s: core holds %s, the APB registers hold %s", where, set_text(core_set), set_text(held)));
    index = trials % COUNTERS;
    value = count_value(trials);
    deposit(index, value);
    apb_access("E", 1'b0, COUNTER_BASE + 12'(4 * index), 32'h0, rdata, slverr, setup_edge, ready_edge);
    if (ready_edge >= 0 && (slverr !== 1'b0 || rdata !== value))
      fail("E", $sformatf("%s: read of 0x%03h expected rdata 0x%08h slverr 0, got rdata 0x%08h slverr %0d",
                          where, COUNTER_BASE + 12'(4 * index), value, rdata, slverr));
    combined_trials++;
    trials++;
  endtask

  task automatic combined_sweep(input int preset_cycles, input int reset_cycles, input bit test);
    real preset_ns;
    real reset_ns;
    real delays [$];
    preset_ns = real'(preset_cycles) * period_ns;
    reset_ns = real'(reset_cycles) * period_ns;

    // rst_n rising before presetn falls, inside the pulse, falling inside it and after it
    delays = '{-(reset_ns + 3.0 * pclk_ns), -(reset_ns + pclk_ns), -(reset_ns + 5.0 * period_ns), -(reset_ns + 2.0 * period_ns),
               -reset_ns + 2.0 * period_ns, -reset_ns + 0.5 * preset_ns, -reset_ns + preset_ns - 2.0 * period_ns,
               2.0 * period_ns, 0.5 * preset_ns, preset_ns - 2.0 * period_ns,
               preset_ns + 2.0 * period_ns, preset_ns + 5.0 * period_ns, preset_ns + pclk_ns, preset_ns + 3.0 * pclk_ns};
    test_mode = test;
    foreach (delays[index])
      combined_trial(preset_cycles, reset_cycles, delays[index] + 0.37 * real'(index % 3));
    test_mode = 1'b0;
    $display("reset read: E presetn low %0d clk cycles, rst_n low %0d clk cycles%s, %0d trials",
             preset_cycles, reset_cycles, when(test, " in test mode"), delays.size());
  endtask

  // Trials
  initial begin
    logic [31:0] rdata;
    int counter_pulses [] = '{1, 2, 3, 5, 8, 13, 40, 150, 400};
    int test_pulses [] = '{2, 3, 5, 8, 13, 40, 150, 400};
    int status_pulses [] = '{1, 3, 8, 40, 150, 400};
    int apb_reset_lows [] = '{30, 47, 64, 83, 100};
    wait (clk === 1'b1);

    // Boot with both resets
    #20.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_status_clear("bench", "after boot");
    read_register("bench", ID, rdata);
    $display("reset read: clk %.3f ns, pclk %.3f ns, SEED_DEPTH %0d, LATENCY_MIN %0d, steps of %.3f ns, parts %s",
             period_ns, pclk_ns, rdata[7:0], rdata[17:8], step_ns, parts);

    // Counter reads cut by rst_n, from a pclk period before the setup cycle to one after the read
    if (has_part("A")) begin
      foreach (counter_pulses[index]) begin
        counter_sweep("A", counter_pulses[index], 1'b0, 1'b0, -pclk_ns, 7.0 * pclk_ns);
        counter_sweep("A", counter_pulses[index], 1'b1, 1'b0, -pclk_ns, 7.0 * pclk_ns);
      end

      // In test mode rst_n reaches the flops without a synchronizer, so every pulse spans a clk edge
      foreach (test_pulses[index])
        counter_sweep("A", test_pulses[index], index % 2 == 1, 1'b1, -pclk_ns, 7.0 * pclk_ns);
    end

    // Short pulses while the acknowledge crosses to pclk
    if (has_part("B"))
      for (int cycles = 1; cycles <= 8; cycles++) begin
        counter_sweep("B", cycles, 1'b0, 1'b0, 2.0 * pclk_ns, 4.0 * pclk_ns);
        counter_sweep("B", cycles, 1'b1, 1'b0, 2.0 * pclk_ns, 4.0 * pclk_ns);
      end

    // STATUS reads from four pclk periods before the setup cycle to after the read
    if (has_part("C")) begin
      foreach (status_pulses[index])
        status_sweep(status_pulses[index], 1'b0, -4.0 * pclk_ns, 3.0 * pclk_ns);
      status_sweep(3, 1'b1, -4.0 * pclk_ns, 3.0 * pclk_ns);
      status_sweep(150, 1'b1, -4.0 * pclk_ns, 3.0 * pclk_ns);
    end

    // presetn alone
    if (has_part("D")) begin
      for (int test = 0; test < 2; test++)
        foreach (apb_reset_lows[index])
          for (int delay = 0; delay <= 4; delay++) begin
            test_mode = test[0];
            apb_reset_trial(apb_reset_lows[index], delay, 1'b1);
            apb_reset_trial(apb_reset_lows[index], delay, 1'b0);
            test_mode = 1'b0;
          end
      $display("reset read: D %0d trials of presetn alone, low %0d to %0d clk cycles, setup in pclk cycle 1 to 5 after its rise",
               apb_reset_trials, apb_reset_lows[0], apb_reset_lows[apb_reset_lows.size() - 1]);
    end

    // rst_n around presetn
    if (has_part("E"))
      for (int test = 0; test < 2; test++) begin
        combined_sweep(30, 3, test[0]);
        combined_sweep(30, 20, test[0]);
        combined_sweep(30, 150, test[0]);
        combined_sweep(90, 3, test[0]);
        combined_sweep(90, 20, test[0]);
        combined_sweep(90, 150, test[0]);
      end

    if (trials == 0)
      fail("bench", $sformatf("no trials in parts %s", parts));
    $display("reset read: %0d counter reads, %0d in the window completed normally, %0d refused", counter_trials,
             window_normal_total, refused_total);
    $display("reset read: %0d falls of rst_n, p the fourth pclk edge after %0d of them and either edge after %0d",
             falls, p_fourth, p_either);
    $display("reset read: %0d changes of counter_data, %0d while counter_request was 1", data_changes, requested_changes);
    $display("reset read: %0d STATUS reads from p on, %0d complete before the fall, %0d between them and not checked",
             status_ones, status_zeros, status_free);
    $display("reset read: %0d trials of presetn alone, %0d of rst_n around presetn", apb_reset_trials, combined_trials);
    if (failures == 0)
      $display("RESET READ PASS");
    else
      $display("RESET READ FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    fail("watchdog", "run not finished");
    $display("RESET READ FAIL");
    $finish;
  end

endmodule
