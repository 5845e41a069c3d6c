// Cell binner of one stream

module binner
  import clu_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] word,
  input  logic        word_valid,
  input  logic [15:0] cell_threshold,
  input  logic        snap,
  output logic [5:0]  bin_index,
  input  logic [15:0] live_energy,
  output logic        energy_write,
  output logic [15:0] energy_sum,
  input  logic [2:0]  live_count,
  output logic [2:0]  count_next,
  output logic        store_write,
  output logic [7:0]  store_address,
  output logic [63:0] store_data,
  output logic        truncation,
  output logic        cell_error
);

  logic        stream_match;
  logic        above_threshold;
  logic [15:0] base_energy;
  logic [16:0] total;
  logic [2:0]  base_count;
  logic        has_room;

  // Check stream and threshold
  assign stream_match = word[STREAM_MSB:STREAM_LSB] == 2'(STREAM);
  assign above_threshold = word[ENERGY_MSB:0] >= cell_threshold;

  // Register the binned cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_write <= 1'b0;
      cell_error <= 1'b0;
    end else begin
      energy_write <= word_valid & stream_match & above_threshold;
      cell_error <= word_valid & ~stream_match;
    end
  end

  always_ff @(posedge clk) begin
    bin_index <= {word[GROUP_MSB:GROUP_LSB], word[ROW_MSB:ROW_LSB]};
    store_data <= word;
  end

  // Start a fresh sum in the snapshot cycle
  assign base_energy = snap ? 16'd0 : live_energy;
  assign base_count = snap ? 3'd0 : live_count;

  // Add the energy with saturation
  assign total = {1'b0, base_energy} + {1'b0, store_data[ENERGY_MSB:0]};
  assign energy_sum = total[16] ? 16'hFFFF : total[15:0];

  // Take a slot or mark the bin truncated
  assign has_room = ~base_count[2];
  assign count_next = has_room ? base_count + 3'd1 : 3'd5;
  assign store_write = energy_write & has_room;
  assign store_address = {bin_index, base_count[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      truncation <= 1'b0;
    end else begin
      truncation <= energy_write & ~has_room;
    end
  end

endmodule
