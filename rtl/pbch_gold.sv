// Gold sequence generator

module pbch_gold (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       seed,
  input  logic [8:0] cell_id,
  input  logic       restart,
  input  logic       advance,
  output logic [3:0] sequence_bits
);

  localparam int OFFSET = 1600;

  // Step the first m-sequence from position n to n + 1
  function automatic logic [30:0] x1_step(input logic [30:0] state);
    return {state[3] ^ state[0], state[30:1]};
  endfunction

  // Step the second m-sequence from position n to n + 1
  function automatic logic [30:0] x2_step(input logic [30:0] state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
  endfunction

  // Find the first m-sequence at position OFFSET
  function automatic logic [30:0] x1_start();
    logic [30:0] state;
    state = 31'd1;
    for (int n = 0; n < OFFSET; n++) begin
      state = x1_step(state);
    end
    return state;
  endfunction

  // Find the second m-sequence at position OFFSET for each bit of c_init
  // The second sequence is linear in c_init, so its state at OFFSET is the XOR of these columns.
  function automatic logic [8:0][30:0] x2_columns();
    logic [8:0][30:0] columns;
    logic [30:0]      state;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      state = 31'd1 << bit_index;
      for (int n = 0; n < OFFSET; n++) begin
        state = x2_step(state);
      end
      columns[bit_index] = state;
    end
    return columns;
  endfunction

  localparam logic [30:0]      X1_START = x1_start();
  localparam logic [8:0][30:0] X2_COLUMNS = x2_columns();

  logic [30:0] x2_start;
  logic [30:0] x2_seed;
  logic [30:0] x1_state;
  logic [30:0] x2_state;

  // Combine the columns for this cell
  always_comb begin
    x2_seed = 31'd0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (cell_id[bit_index]) begin
        x2_seed = x2_seed ^ X2_COLUMNS[bit_index];
      end
    end
  end

  // Store the start state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x2_start <= 31'd0;
    end else if (seed) begin
      x2_start <= x2_seed;
    end
  end

  // Load or advance four positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_state <= 31'd0;
      x2_state <= 31'd0;
    end else if (restart) begin
      x1_state <= X1_START;
      x2_state <= x2_start;
    end else if (advance) begin
      x1_state <= x1_step(x1_step(x1_step(x1_step(x1_state))));
      x2_state <= x2_step(x2_step(x2_step(x2_step(x2_state))));
    end
  end

  // Combine both sequences for lanes 0 to 3
  assign sequence_bits = x1_state[3:0] ^ x2_state[3:0];

endmodule
