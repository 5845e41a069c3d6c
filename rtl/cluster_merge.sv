// Cluster accumulator and record

module cluster_merge (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             accumulate_first,
  input  logic [2:0]       product_valid,
  input  logic [2:0]       product_truncated,
  input  logic [2:0][15:0] product_energy,
  input  logic [2:0][19:0] product_rz_low,
  input  logic [2:0][19:0] product_rz_high,
  input  logic [2:0][19:0] product_phi_low,
  input  logic [2:0][19:0] product_phi_high,
  input  logic [2:0][21:0] product_layer,
  input  logic [3:0]       record_row,
  input  logic [3:0]       record_column,
  input  logic             record_clipped,
  output logic [125:0]     record
);

  // Sum and carry words of a carry-save value, wide enough for every field.
  // Bit 0 of a carry word is always 0, so the registers leave it out.
  typedef struct packed {
    logic [29:0] sum;
    logic [29:0] carry;
  } carry_save_t;

  logic        accumulate_clk;
  logic [21:0] energy_sum;
  logic [21:1] energy_carry;
  logic [29:0] rz_sum;
  logic [29:1] rz_carry;
  logic [29:0] phi_sum;
  logic [29:1] phi_carry;
  logic [27:0] layer_sum;
  logic [27:1] layer_carry;
  logic [5:0]  count_sum;
  logic        truncated_sum;
  carry_save_t energy_next;
  carry_save_t rz_next;
  carry_save_t phi_next;
  carry_save_t layer_next;

  // Add three words into two
  function automatic carry_save_t compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    compress.sum = a ^ b ^ c;
    compress.carry = {a[28:0] & b[28:0] | a[28:0] & c[28:0] | b[28:0] & c[28:0], 1'b0};
  endfunction

  // Reduce five words to two in three levels
  function automatic carry_save_t reduce_five(input logic [4:0][29:0] words);
    carry_save_t first;
    carry_save_t second;
    first = compress(words[0], words[1], words[2]);
    second = compress(first.sum, first.carry, words[3]);
    reduce_five = compress(second.sum, second.carry, words[4]);
  endfunction

  // Reduce eight words to two in four levels
  function automatic carry_save_t reduce_eight(input logic [7:0][29:0] words);
    carry_save_t first;
    carry_save_t second;
    carry_save_t third;
    carry_save_t fourth;
    carry_save_t fifth;
    first = compress(words[0], words[1], words[2]);
    second = compress(words[3], words[4], words[5]);
    third = compress(first.sum, first.carry, second.sum);
    fourth = compress(second.carry, words[6], words[7]);
    fifth = compress(third.sum, third.carry, fourth.sum);
    reduce_eight = compress(fifth.sum, fifth.carry, fourth.carry);
  endfunction

  // Gate the accumulator
  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_first || product_valid != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // Keep the sums in carry-save form, so that the accumulate stage has no
  // carry chain. Each field is exact modulo its width, which no sum exceeds.
  assign energy_next = reduce_five({
    accumulate_first ? 30'd0 : 30'(energy_sum),
    accumulate_first ? 30'd0 : 30'({energy_carry, 1'b0}),
    30'(product_energy[0]),
    30'(product_energy[1]),
    30'(product_energy[2])
  });

  assign rz_next = reduce_eight({
    accumulate_first ? 30'd0 : rz_sum,
    accumulate_first ? 30'd0 : {rz_carry, 1'b0},
    30'(product_rz_low[0]),
    30'(product_rz_low[1]),
    30'(product_rz_low[2]),
    30'({product_rz_high[0], 4'd0}),
    30'({product_rz_high[1], 4'd0}),
    30'({product_rz_high[2], 4'd0})
  });

  assign phi_next = reduce_eight({
    accumulate_first ? 30'd0 : phi_sum,
    accumulate_first ? 30'd0 : {phi_carry, 1'b0},
    30'(product_phi_low[0]),
    30'(product_phi_low[1]),
    30'(product_phi_low[2]),
    30'({product_phi_high[0], 4'd0}),
    30'({product_phi_high[1], 4'd0}),
    30'({product_phi_high[2], 4'd0})
  });

  assign layer_next = reduce_five({
    accumulate_first ? 30'd0 : 30'(layer_sum),
    accumulate_first ? 30'd0 : 30'({layer_carry, 1'b0}),
    30'(product_layer[0]),
    30'(product_layer[1]),
    30'(product_layer[2])
  });

  always_ff @(posedge accumulate_clk) begin
    energy_sum <= energy_next.sum[21:0];
    energy_carry <= energy_next.carry[21:1];
    rz_sum <= rz_next.sum;
    rz_carry <= rz_next.carry[29:1];
    phi_sum <= phi_next.sum;
    phi_carry <= phi_next.carry[29:1];
    layer_sum <= layer_next.sum[27:0];
    layer_carry <= layer_next.carry[27:1];
    count_sum <= (accumulate_first ? 6'd0 : count_sum)
        + 6'(product_valid[0]) + 6'(product_valid[1]) + 6'(product_valid[2]);
    truncated_sum <= !accumulate_first && truncated_sum || product_truncated != 3'd0;
  end

  // Resolve the sums on the way into the record buffer, whose write stage
  // holds no other logic
  assign record = {
    truncated_sum,
    record_clipped,
    count_sum,
    record_column,
    record_row,
    layer_sum + {layer_carry, 1'b0},
    phi_sum + {phi_carry, 1'b0},
    rz_sum + {rz_carry, 1'b0},
    energy_sum + {energy_carry, 1'b0}
  };

endmodule
