// Branch metric unit

module pbch_bmu #(
  parameter int COPIES = 4
) (
  input  logic                          clk,
  input  logic [2:0][7:0]               soft_bits,
  input  logic [2:0]                    invert,
  output logic [COPIES-1:0][7:0][9:0]   branch
);

  logic [2:0][9:0] received;
  logic [9:0]      pair_sum;
  logic [9:0]      pair_difference;
  logic [7:0][9:0] cost;

  // Negate the selected soft bits
  // Negating soft bit t gives the costs of the patterns with output t flipped.
  for (genvar t = 0; t < 3; t++) begin : g_received
    logic [9:0] extended;
    assign extended = {{2{soft_bits[t][7]}}, soft_bits[t]};
    assign received[t] = invert[t] ? -extended : extended;
  end

  // Form the costs of the patterns with output 0 set
  assign pair_sum = received[0] + received[1];
  assign pair_difference = received[0] - received[1];
  assign cost[7] = pair_sum + received[2];
  assign cost[3] = pair_sum - received[2];
  assign cost[5] = pair_difference + received[2];
  assign cost[1] = pair_difference - received[2];

  // Negate them for the complementary patterns
  assign cost[0] = -cost[7];
  assign cost[4] = -cost[3];
  assign cost[2] = -cost[5];
  assign cost[6] = -cost[1];

  // Register one copy per array quadrant
  // Each copy drives a quarter of the units, and keep stops synthesis from
  // merging the copies back into one heavily loaded register.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic [7:0][9:0] copy;

    (* keep *) always_ff @(posedge clk) begin
      copy <= cost;
    end

    assign branch[c] = copy;
  end

endmodule
