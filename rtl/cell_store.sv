// Cell store and slot counts

module cell_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         snap,
  input  logic         snap_parity,
  input  logic [23:0]  bin_index,
  input  logic [3:0]   count_write,
  input  logic [11:0]  count_next,
  output logic [11:0]  live_count,
  input  logic [3:0]   store_write,
  input  logic [31:0]  store_address,
  input  logic [255:0] store_data,
  input  logic         store_parity,
  input  logic [3:0]   cs_rd_en,
  input  logic [31:0]  cs_rd_addr,
  output logic [255:0] cs_rd_data,
  output logic [767:0] snap_count
);

  logic [2:0]  count [256];
  logic        clear;
  logic        write_select [4][2][2];
  logic        read_select [4][2][2];
  logic        macro_enable [4][2][2];
  logic        macro_write [4][2][2];
  logic [6:0]  macro_address [4][2][2];
  logic [63:0] macro_read_data [4][2][2];
  logic [1:0]  read_macro [4];

  // Clear at reset and at each snapshot
  assign clear = snap | ~rst_n;

  // Count the slots of each live bin
  for (genvar bin = 0; bin < 256; bin++) begin : gen_count
    localparam int STREAM = bin % 4;
    localparam int GROUP = (bin % 16) / 4;
    localparam int ROW = bin / 16;

    logic hit;

    assign hit = count_write[STREAM] & (bin_index[6*STREAM +: 6] == 6'(16 * GROUP + ROW));

    always_ff @(posedge clk) begin
      if (hit | clear) begin
        count[bin] <= hit ? count_next[3*STREAM +: 3] : 3'd0;
      end
    end
  end

  // Read each stream's slot count
  for (genvar stream = 0; stream < 4; stream++) begin : gen_read
    logic [5:0] index;

    assign index = bin_index[6*stream +: 6];
    assign live_count[3*stream +: 3] = count[{index[3:0], index[5:4], 2'(stream)}];
  end

  // Copy the slot counts row by row
  for (genvar row = 0; row < 16; row++) begin : gen_snapshot
    logic gated_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (snap),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar column = 0; column < 16; column++) begin : gen_column
      logic [2:0] slots;

      always_ff @(posedge gated_clk) begin
        slots <= count[16*row + column];
      end

      assign snap_count[3*(16*row + column) +: 3] = slots;
    end
  end

  // Select the macro of each access
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int event_half = 0; event_half < 2; event_half++) begin
        for (int half = 0; half < 2; half++) begin
          write_select[bank][event_half][half] = store_write[bank] & (store_parity == 1'(event_half)) & (store_address[8*bank + 7] == 1'(half));
          read_select[bank][event_half][half] = cs_rd_en[bank] & (snap_parity == 1'(event_half)) & (cs_rd_addr[8*bank + 7] == 1'(half));
          macro_enable[bank][event_half][half] = write_select[bank][event_half][half] | read_select[bank][event_half][half];
          macro_write[bank][event_half][half] = write_select[bank][event_half][half];
          macro_address[bank][event_half][half] = write_select[bank][event_half][half] ? store_address[8*bank +: 7] : cs_rd_addr[8*bank +: 7];
        end
      end
    end
  end

  // Macros
  sram_128x64 bank0_event0_half0 (
    .clk        (clk),
    .enable     (macro_enable[0][0][0]),
    .write      (macro_write[0][0][0]),
    .address    (macro_address[0][0][0]),
    .write_data (store_data[63:0]),
    .read_data  (macro_read_data[0][0][0])
  );

  sram_128x64 bank0_event0_half1 (
    .clk        (clk),
    .enable     (macro_enable[0][0][1]),
    .write      (macro_write[0][0][1]),
    .address    (macro_address[0][0][1]),
    .write_data (store_data[63:0]),
    .read_data  (macro_read_data[0][0][1])
  );

  sram_128x64 bank0_event1_half0 (
    .clk        (clk),
    .enable     (macro_enable[0][1][0]),
    .write      (macro_write[0][1][0]),
    .address    (macro_address[0][1][0]),
    .write_data (store_data[63:0]),
    .read_data  (macro_read_data[0][1][0])
  );

  sram_128x64 bank0_event1_half1 (
    .clk        (clk),
    .enable     (macro_enable[0][1][1]),
    .write      (macro_write[0][1][1]),
    .address    (macro_address[0][1][1]),
    .write_data (store_data[63:0]),
    .read_data  (macro_read_data[0][1][1])
  );

  sram_128x64 bank1_event0_half0 (
    .clk        (clk),
    .enable     (macro_enable[1][0][0]),
    .write      (macro_write[1][0][0]),
    .address    (macro_address[1][0][0]),
    .write_data (store_data[127:64]),
    .read_data  (macro_read_data[1][0][0])
  );

  sram_128x64 bank1_event0_half1 (
    .clk        (clk),
    .enable     (macro_enable[1][0][1]),
    .write      (macro_write[1][0][1]),
    .address    (macro_address[1][0][1]),
    .write_data (store_data[127:64]),
    .read_data  (macro_read_data[1][0][1])
  );

  sram_128x64 bank1_event1_half0 (
    .clk        (clk),
    .enable     (macro_enable[1][1][0]),
    .write      (macro_write[1][1][0]),
    .address    (macro_address[1][1][0]),
    .write_data (store_data[127:64]),
    .read_data  (macro_read_data[1][1][0])
  );

  sram_128x64 bank1_event1_half1 (
    .clk        (clk),
    .enable     (macro_enable[1][1][1]),
    .write      (macro_write[1][1][1]),
    .address    (macro_address[1][1][1]),
    .write_data (store_data[127:64]),
    .read_data  (macro_read_data[1][1][1])
  );

  sram_128x64 bank2_event0_half0 (
    .clk        (clk),
    .enable     (macro_enable[2][0][0]),
    .write      (macro_write[2][0][0]),
    .address    (macro_address[2][0][0]),
    .write_data (store_data[191:128]),
    .read_data  (macro_read_data[2][0][0])
  );

  sram_128x64 bank2_event0_half1 (
    .clk        (clk),
    .enable     (macro_enable[2][0][1]),
    .write      (macro_write[2][0][1]),
    .address    (macro_address[2][0][1]),
    .write_data (store_data[191:128]),
    .read_data  (macro_read_data[2][0][1])
  );

  sram_128x64 bank2_event1_half0 (
    .clk        (clk),
    .enable     (macro_enable[2][1][0]),
    .write      (macro_write[2][1][0]),
    .address    (macro_address[2][1][0]),
    .write_data (store_data[191:128]),
    .read_data  (macro_read_data[2][1][0])
  );

  sram_128x64 bank2_event1_half1 (
    .clk        (clk),
    .enable     (macro_enable[2][1][1]),
    .write      (macro_write[2][1][1]),
    .address    (macro_address[2][1][1]),
    .write_data (store_data[191:128]),
    .read_data  (macro_read_data[2][1][1])
  );

  sram_128x64 bank3_event0_half0 (
    .clk        (clk),
    .enable     (macro_enable[3][0][0]),
    .write      (macro_write[3][0][0]),
    .address    (macro_address[3][0][0]),
    .write_data (store_data[255:192]),
    .read_data  (macro_read_data[3][0][0])
  );

  sram_128x64 bank3_event0_half1 (
    .clk        (clk),
    .enable     (macro_enable[3][0][1]),
    .write      (macro_write[3][0][1]),
    .address    (macro_address[3][0][1]),
    .write_data (store_data[255:192]),
    .read_data  (macro_read_data[3][0][1])
  );

  sram_128x64 bank3_event1_half0 (
    .clk        (clk),
    .enable     (macro_enable[3][1][0]),
    .write      (macro_write[3][1][0]),
    .address    (macro_address[3][1][0]),
    .write_data (store_data[255:192]),
    .read_data  (macro_read_data[3][1][0])
  );

  sram_128x64 bank3_event1_half1 (
    .clk        (clk),
    .enable     (macro_enable[3][1][1]),
    .write      (macro_write[3][1][1]),
    .address    (macro_address[3][1][1]),
    .write_data (store_data[255:192]),
    .read_data  (macro_read_data[3][1][1])
  );

  // Return the data of the last read
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_macro[bank] <= {snap_parity, cs_rd_addr[8*bank + 7]};
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      cs_rd_data[64*bank +: 64] = macro_read_data[bank][read_macro[bank][1]][read_macro[bank][0]];
    end
  end

endmodule
