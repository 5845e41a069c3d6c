// Cluster lane

module cluster_lane (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic [255:0] cs_rd_data,
  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic         read_truncated,
  output logic         product_valid,
  output logic         product_truncated,
  output logic [15:0]  product_energy,
  output logic [19:0]  product_rz_low,
  output logic [19:0]  product_rz_high,
  output logic [19:0]  product_phi_low,
  output logic [19:0]  product_phi_high,
  output logic [21:0]  product_layer
);

  logic [37:0] cell_word;
  logic        input_valid;
  logic        input_truncated;
  logic [15:0] input_energy;
  logic [7:0]  input_rz;
  logic [7:0]  input_phi;
  logic [5:0]  input_layer;

  // Select this lane's bank
  assign cell_word = cs_rd_data[64*read_bank +: 38];

  // Carry the read controls
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      input_valid <= 1'b0;
      input_truncated <= 1'b0;
      product_valid <= 1'b0;
      product_truncated <= 1'b0;
    end else begin
      input_valid <= read_valid;
      input_truncated <= read_truncated;
      product_valid <= input_valid;
      product_truncated <= input_truncated;
    end
  end

  // Load the lane input register, with zeros for a skipped read, whose
  // macro output is stale
  always_ff @(posedge clk) begin
    input_energy <= read_valid ? cell_word[15:0] : 16'd0;
    input_rz <= read_valid ? cell_word[23:16] : 8'd0;
    input_phi <= read_valid ? cell_word[31:24] : 8'd0;
    input_layer <= read_valid ? cell_word[37:32] : 6'd0;
  end

  // Multiply by the positions. The 8-bit positions are split into nibbles,
  // because a whole 16 by 8 product takes the full cycle at the slow corner,
  // and the accumulator adds the halves.
  always_ff @(posedge clk) begin
    product_energy <= input_energy;
    product_rz_low <= input_energy * input_rz[3:0];
    product_rz_high <= input_energy * input_rz[7:4];
    product_phi_low <= input_energy * input_phi[3:0];
    product_phi_high <= input_energy * input_phi[7:4];
    product_layer <= input_energy * input_layer;
  end

endmodule
