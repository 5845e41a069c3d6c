// Event window and aligned release

module align_ctrl
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic [15:0] core_cell_threshold,
  input  logic [15:0] core_seed_threshold,
  input  logic [9:0]  core_latency,
  input  logic [3:0]  soe,
  input  logic [47:0] bx,
  output logic [5:0]  write_address,
  output logic        take,
  output logic        release_active,
  output logic        bin_parity,
  output logic [15:0] word_cell_threshold,
  output logic        snap,
  output logic        snap_start,
  output logic        snap_parity,
  output logic [15:0] snap_seed_threshold,
  output logic [9:0]  snap_latency,
  output logic        event_taken,
  output logic        event_discarded
);

  logic [3:0]  soe_seen;
  logic [11:0] opening_tag;
  logic [11:0] reference_tag;
  logic [3:0]  tag_mismatch;
  logic        duplicate;
  logic        mismatch;
  logic        complete;
  logic        timeout;
  logic        fail;
  logic        window_open;
  logic [3:0]  window_seen;
  logic [11:0] window_tag;
  logic [5:0]  window_age;
  logic [8:0]  release_count;
  logic        release_last;
  logic        event_parity;
  logic        read_parity;
  logic [15:0] read_cell_threshold;
  logic [15:0] read_seed_threshold;
  logic [9:0]  read_latency;
  logic        word_parity;
  logic        word_last;
  logic        bin_last;
  logic        end_parity;
  logic [15:0] end_seed_threshold;
  logic [9:0]  end_latency;

  // Advance the buffer write address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 6'd1;
    end
  end

  // Ignore starts until the core is configured
  assign soe_seen = soe & {4{core_ready}};

  // Pick the opening tag, lowest stream first
  always_comb begin
    opening_tag = bx[11:0];
    for (int n = 3; n >= 0; n--) begin
      if (soe_seen[n]) begin
        opening_tag = bx[12*n +: 12];
      end
    end
  end

  assign reference_tag = window_open ? window_tag : opening_tag;

  // Check the window
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      tag_mismatch[n] = soe_seen[n] & (bx[12*n +: 12] != reference_tag);
    end
  end

  assign duplicate = |(soe_seen & window_seen);
  assign mismatch = |tag_mismatch;
  assign complete = &(soe_seen | window_seen);
  assign timeout = window_open & (window_age == 6'(SKEW_MAX));
  assign take = complete & ~duplicate & ~mismatch;
  assign fail = duplicate | mismatch | (timeout & ~complete);

  // Track the open window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_seen <= '0;
    end else if (take | fail) begin
      window_open <= 1'b0;
      window_seen <= '0;
    end else if (|soe_seen) begin
      window_open <= 1'b1;
      window_seen <= window_seen | soe_seen;
    end
  end

  always_ff @(posedge clk) begin
    window_tag <= reference_tag;
    window_age <= window_open ? window_age + 6'd1 : 6'd1;
  end

  // Count the released frame cycles
  assign release_last = release_count == 9'(FRAME_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_active <= 1'b0;
    end else begin
      release_active <= take | (release_active & ~release_last);
    end
  end

  always_ff @(posedge clk) begin
    release_count <= take ? 9'd0 : release_count + 9'd1;
  end

  // Number events and copy their configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_parity <= 1'b0;
    end else if (take) begin
      event_parity <= ~event_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_parity <= event_parity;
      read_cell_threshold <= core_cell_threshold;
      read_seed_threshold <= core_seed_threshold;
      read_latency <= core_latency;
    end
  end

  // Hold the back-end settings past the next take
  always_ff @(posedge clk) begin
    if (release_active & release_last) begin
      end_parity <= read_parity;
      end_seed_threshold <= read_seed_threshold;
      end_latency <= read_latency;
    end
  end

  // Delay the release to the read data
  always_ff @(posedge clk) begin
    word_parity <= read_parity;
    word_cell_threshold <= read_cell_threshold;
  end

  // Delay the parity to the binned cell
  always_ff @(posedge clk) begin
    bin_parity <= word_parity;
  end

  // Time the snapshot from the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_last <= 1'b0;
      bin_last <= 1'b0;
      snap <= 1'b0;
      snap_start <= 1'b0;
    end else begin
      word_last <= release_active & release_last;
      bin_last <= word_last;
      snap <= bin_last;
      snap_start <= snap;
    end
  end

  always_ff @(posedge clk) begin
    if (snap) begin
      snap_parity <= end_parity;
      snap_seed_threshold <= end_seed_threshold;
      snap_latency <= end_latency;
    end
  end

  // Pulse the event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_taken <= 1'b0;
      event_discarded <= 1'b0;
    end else begin
      event_taken <= take;
      event_discarded <= fail;
    end
  end

endmodule
