// CRC-16 of two traced candidates

module pbch_crc16 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             first,
  input  logic [1:0]       data_bits,
  output logic [1:0][15:0] remainder
);

  localparam logic [15:0] GENERATOR = 16'h1021;

  logic [15:0]       weight;
  logic [15:0]       weight_now;
  logic [15:0]       weight_next;
  logic [1:0][15:0]  remainder_now;
  logic [1:0][15:0]  remainder_next;

  // Weigh bit c(k) by D^(K-1-k) mod g
  // The traceback delivers c(K-1) first, so each bit is added to the remainder with its own power of D
  // instead of being shifted through the usual divider.
  assign weight_now = first ? 16'h0001 : weight;
  assign weight_next = {weight_now[14:0], 1'b0} ^ (weight_now[15] ? GENERATOR : 16'h0000);

  // Add the bit of each candidate
  for (genvar path = 0; path < 2; path++) begin : g_path
    assign remainder_now[path] = first ? 16'h0000 : remainder[path];
    assign remainder_next[path] = remainder_now[path] ^ (data_bits[path] ? weight_now : 16'h0000);
  end

  // Hold weight and remainders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= 16'h0000;
      remainder <= '0;
    end else if (enable) begin
      weight <= weight_next;
      remainder <= remainder_next;
    end
  end

endmodule
