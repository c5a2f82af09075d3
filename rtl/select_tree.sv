// Select tree of 4:1 cells

module select_tree #(
  parameter int INPUTS = 4,
  parameter int SELECT_BITS = 2,
  parameter int WIDTH = 8
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] data,
  input  logic [SELECT_BITS-1:0]       select,
  output logic [WIDTH-1:0]             result
);

  localparam int LEVELS = (SELECT_BITS + 1) / 2;

  // Count the nodes of each level
  function automatic int nodes(input int level);
    int count;
    count = INPUTS;
    for (int step = 0; step < level; step++) begin
      count = (count + 3) / 4;
    end
    return count;
  endfunction

  logic [LEVELS:0][INPUTS-1:0][WIDTH-1:0] node;

  assign node[0] = data;

  // Build each level from four nodes of the one below
  // A short last group repeats its last input, so that no input is tied.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index < nodes(level + 1); index++) begin : g_node
      localparam int FIRST = 4 * index;
      localparam int CHILDREN = (nodes(level) - FIRST < 4) ? nodes(level) - FIRST : 4;

      if (CHILDREN == 1) begin : g_pass
        assign node[level + 1][index] = node[level][FIRST];
      end else if (CHILDREN == 2) begin : g_two
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
          sg13g2_mux2_1 u_cell (
            .A0(node[level][FIRST][bit_index]),
            .A1(node[level][FIRST + 1][bit_index]),
            .S(select[2 * level]),
            .X(node[level + 1][index][bit_index])
          );
        end
      end else begin : g_four
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
          sg13g2_mux4_1 u_cell (
            .A0(node[level][FIRST][bit_index]),
            .A1(node[level][FIRST + 1][bit_index]),
            .A2(node[level][FIRST + 2][bit_index]),
            .A3(node[level][FIRST + CHILDREN - 1][bit_index]),
            .S0(select[2 * level]),
            .S1(select[2 * level + 1]),
            .X(node[level + 1][index][bit_index])
          );
        end
      end
    end
    for (genvar index = nodes(level + 1); index < INPUTS; index++) begin : g_unused
      assign node[level + 1][index] = '0;
    end
  end

  assign result = node[LEVELS][0];

endmodule
