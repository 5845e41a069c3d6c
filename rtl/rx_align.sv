// Stream receive and realignment buffer

module rx_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic        rx_soe,
  input  logic [11:0] rx_bx,
  input  logic [63:0] rx_data,
  input  logic [5:0]  write_address,
  input  logic        take,
  input  logic        release_active,
  output logic        soe,
  output logic [11:0] bx,
  output logic [63:0] word,
  output logic        word_valid
);

  logic        valid;
  logic [63:0] data;
  logic [63:0] valid_bits;
  logic [5:0]  start_address;
  logic [5:0]  read_address;
  logic        read_enable;

  // Register the stream inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      soe <= 1'b0;
    end else begin
      valid <= rx_valid;
      soe <= rx_soe;
    end
  end

  always_ff @(posedge clk) begin
    bx <= rx_bx;
    data <= rx_data;
  end

  // Mark the buffer entry of every cycle
  always_ff @(posedge clk) begin
    valid_bits[write_address] <= valid;
  end

  // Remember where the frame starts
  always_ff @(posedge clk) begin
    if (soe) begin
      start_address <= write_address;
    end
  end

  // Step through the frame from its start
  always_ff @(posedge clk) begin
    if (take) begin
      read_address <= soe ? write_address : start_address;
    end else begin
      read_address <= read_address + 6'd1;
    end
  end

  // Read only entries that carry a cell
  assign read_enable = release_active & valid_bits[read_address];

  fifo_ram_64x64 u_fifo (
    .clk           (clk),
    .write_enable  (valid),
    .write_address (write_address),
    .write_data    (data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_enable;
    end
  end

endmodule
