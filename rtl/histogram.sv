// Live and snapshot energy histogram

module histogram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         snap,
  input  logic [23:0]  bin_index,
  input  logic [3:0]   energy_write,
  input  logic [63:0]  energy_sum,
  output logic [63:0]  live_energy,
  input  logic [3:0]   row_index,
  output logic [255:0] row_energy
);

  logic [15:0] live [256];
  logic [15:0] snapshot [256];
  logic        clear;

  // Clear at reset and at each snapshot
  assign clear = snap | ~rst_n;

  // Update each live bin behind its own gate
  for (genvar bin = 0; bin < 256; bin++) begin : gen_live
    localparam int STREAM = bin % 4;
    localparam int GROUP = (bin % 16) / 4;
    localparam int ROW = bin / 16;

    logic        hit;
    logic        gated_clk;
    logic [15:0] energy;

    assign hit = energy_write[STREAM] & (bin_index[6*STREAM +: 6] == 6'(16 * GROUP + ROW));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (hit | clear),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      energy <= hit ? energy_sum[16*STREAM +: 16] : 16'd0;
    end

    assign live[bin] = energy;
  end

  // Read each stream's bin
  for (genvar stream = 0; stream < 4; stream++) begin : gen_read
    logic [5:0] index;

    assign index = bin_index[6*stream +: 6];
    assign live_energy[16*stream +: 16] = live[{index[3:0], index[5:4], 2'(stream)}];
  end

  // Copy the live bins row by row
  for (genvar row = 0; row < 16; row++) begin : gen_snapshot
    logic gated_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (snap),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar column = 0; column < 16; column++) begin : gen_column
      logic [15:0] energy;

      always_ff @(posedge gated_clk) begin
        energy <= live[16*row + column];
      end

      assign snapshot[16*row + column] = energy;
    end
  end

  // Read one snapshot row
  always_comb begin
    for (int column = 0; column < 16; column++) begin
      row_energy[16*column +: 16] = snapshot[{row_index, 4'(column)}];
    end
  end

endmodule
