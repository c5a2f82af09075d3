// Add-compare-select unit

module pbch_acs (
  input  logic [13:0] metric_a,
  input  logic [13:0] metric_b,
  input  logic [5:0]  tag_a,
  input  logic [5:0]  tag_b,
  input  logic [9:0]  branch_a,
  input  logic [9:0]  branch_b,
  input  logic [10:0] branch_difference,
  output logic [13:0] metric,
  output logic [5:0]  tag,
  output logic        decision,
  output logic [3:0]  delta
);

  logic [13:0] candidate_a;
  logic [13:0] candidate_b;
  logic [13:0] inverse_a;
  logic [13:0] addend;
  logic [13:0] partial_sum;
  logic [12:0] partial_carry;
  logic [13:0] difference;
  logic        high_clear;
  logic        high_set;
  logic        low_zero;
  logic [3:0]  low_negated;

  // Add the branch costs
  assign candidate_a = metric_a + {{4{branch_a[9]}}, branch_a};
  assign candidate_b = metric_b + {{4{branch_b[9]}}, branch_b};

  // Compress metric_b - metric_a + branch_difference to carry-save form
  // The select takes its sign from this one add, which runs beside the two
  // candidate adds, instead of from a subtract that waits for both of them.
  assign inverse_a = ~metric_a;
  assign addend = {{3{branch_difference[10]}}, branch_difference};
  assign partial_sum = metric_b ^ inverse_a ^ addend;
  assign partial_carry = (metric_b[12:0] & inverse_a[12:0]) | (metric_b[12:0] & addend[12:0]) | (inverse_a[12:0] & addend[12:0]);

  // Resolve candidate_b - candidate_a
  // The free carry-in slot takes the +1 that completes the negation of metric_a.
  assign difference = partial_sum + {partial_carry, 1'b1};

  // Select the better candidate, a on a tie
  assign decision = difference[13];
  assign metric = decision ? candidate_b : candidate_a;
  assign tag = decision ? tag_b : tag_a;

  // Clip the magnitude of the difference to 15
  assign high_clear = ~|difference[13:4];
  assign high_set = &difference[13:4];
  assign low_zero = ~|difference[3:0];
  assign low_negated = ~difference[3:0] + 4'd1;
  assign delta = decision ? ((high_set && !low_zero) ? low_negated : 4'hf) : (high_clear ? difference[3:0] : 4'hf);

endmodule
