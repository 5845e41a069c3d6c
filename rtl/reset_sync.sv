// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Bypass in test mode
  // Written as an AND-OR rather than a mux so that the raw reset reaches the output only
  // through the test_mode term. The stages are low whenever rst_in_n is low.
  assign rst_out_n = stages[1] | (test_mode & rst_in_n);

endmodule
