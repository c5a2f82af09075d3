// Metric-difference bit select

module pbch_delta_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  state,
  input  logic [63:0] word,
  output logic        bit_out
);

  logic [5:0] state_copy;

  // Copy the state beside the read word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_copy <= 6'd0;
    end else begin
      state_copy <= state;
    end
  end

  assign bit_out = word[state_copy];

endmodule
