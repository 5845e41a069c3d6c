// Cluster output queue

module cluster_out #(
  parameter int SEED_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         snap_start,
  input  logic [9:0]   snap_latency,
  input  logic         list_done,
  input  logic [4:0]   list_count,
  input  logic         record_valid,
  input  logic [125:0] record,
  output logic         cl_valid,
  output logic [127:0] cl_data
);

  localparam int ENTRIES = SEED_DEPTH + 2;
  localparam logic [4:0] LAST_ENTRY = 5'(ENTRIES - 1);

  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer;
  logic [125:0] entry_data [ENTRIES];
  logic [1:0]   slot_active;
  logic [9:0]   slot_wait [2];
  logic [4:0]   slot_count [2];
  logic         newest_slot;
  logic [125:0] oldest_record;
  logic [125:0] record_data;
  logic [1:0]   slot_departs;
  logic         depart;

  // Store each record in its own gated entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         entry_clk;
    logic [125:0] data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (record_valid && write_pointer == 5'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= record;
    end

    assign entry_data[entry] = data;
  end

  // Advance the write pointer
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
    end else if (record_valid) begin
      write_pointer <= write_pointer == LAST_ENTRY ? 5'd0 : write_pointer + 5'd1;
    end
  end

  // Schedule each event from its latency, two events at most in flight.
  // A slot's wait reaches 0 in T+L, and its n records leave in the n cycles
  // up to T+L, so each is decided one cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      slot_active <= '0;
      newest_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (snap_start && newest_slot != 1'(slot)) begin
          slot_active[slot] <= 1'b1;
        end else if (slot_wait[slot] == 10'd0) begin
          slot_active[slot] <= 1'b0;
        end
      end
      if (snap_start) begin
        newest_slot <= ~newest_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (snap_start && newest_slot != 1'(slot)) begin
        slot_wait[slot] <= snap_latency - 10'd7;
        slot_count[slot] <= '0;
      end else begin
        if (slot_wait[slot] != 10'd0) begin
          slot_wait[slot] <= slot_wait[slot] - 10'd1;
        end
        if (list_done && newest_slot == 1'(slot)) begin
          slot_count[slot] <= list_count;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_depart
    assign slot_departs[slot] = slot_active[slot] && slot_wait[slot] != 10'd0
        && slot_wait[slot] <= 10'(slot_count[slot]);
  end

  assign depart = slot_departs != 2'b00;

  // Send the oldest record, zeros otherwise
  always_comb begin
    oldest_record = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_pointer == 5'(entry)) begin
        oldest_record = entry_data[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_pointer <= '0;
      cl_valid <= 1'b0;
      record_data <= '0;
    end else begin
      cl_valid <= depart;
      record_data <= depart ? oldest_record : 126'd0;
      if (depart) begin
        read_pointer <= read_pointer == LAST_ENTRY ? 5'd0 : read_pointer + 5'd1;
      end
    end
  end

  // Revision 1: bit 126 flags a record whose seed column (bits 117:114) is 0 or 15,
  // for the boundary merge after this block; bit 127 is zero, and so is every bit
  // while cl_valid is low
  logic boundary;

  assign boundary = cl_valid & ((record_data[117:114] == 4'd0) | (record_data[117:114] == 4'd15));
  assign cl_data = {1'b0, boundary, record_data};

endmodule
