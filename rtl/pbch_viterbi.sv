// Tail-biting Viterbi decoder

module pbch_viterbi
  import pbch_pkg::*;
#(
  parameter int ACS_UNITS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             mode,
  output logic [5:0]       softbits_read_step,
  input  logic [2:0][7:0]  softbits_read_bits,
  output logic             decision_write_en,
  output logic [5:0]       decision_write_addr,
  output logic [63:0]      decision_write_bits,
  output logic [3:0][63:0] decision_write_delta,
  output logic             done,
  output logic [5:0]       best_state,
  output logic [5:0]       second_state,
  output logic             softbits_done
);

  localparam int STATES = 64;
  localparam int PHASES = STATES / ACS_UNITS;
  localparam int QUADRANT_UNITS = ACS_UNITS / 4;
  localparam logic [2:0][6:0] GENERATORS = {7'o165, 7'o171, 7'o133};

  // Encoder outputs on the branch into a state
  // The shift register holds the input bit in bit 0 and the predecessor above
  // it, so its low six bits are the new state and bit 6 is the dropped bit.
  function automatic logic [2:0] branch_pattern(input logic [5:0] state, input logic oldest);
    logic [6:0] register_bits;
    logic [2:0] pattern;
    register_bits = {oldest, state};
    for (int t = 0; t < 3; t++) begin
      pattern[t] = 1'b0;
      for (int l = 0; l < 7; l++) begin
        pattern[t] = pattern[t] ^ (register_bits[l] & GENERATORS[t][6 - l]);
      end
    end
    return pattern;
  endfunction

  // Outputs that flip when bit 5 of the new state is set
  function automatic logic [2:0] upper_half_flips();
    logic [2:0] flips;
    for (int t = 0; t < 3; t++) begin
      flips[t] = GENERATORS[t][1];
    end
    return flips;
  endfunction

  localparam logic [2:0] UPPER_HALF_FLIPS = upper_half_flips();

  typedef struct packed {
    logic        not_tail_biting;
    logic [13:0] metric;
  } key_t;

  typedef struct packed {
    key_t       key;
    logic [5:0] state;
  } candidate_t;

  typedef struct packed {
    candidate_t best;
    candidate_t second;
  } ranking_t;

  // Order end states by tail-biting flag, then by wrapped metric
  // Equal keys return 0, so the caller keeps the lower state index first.
  function automatic logic precedes(input key_t x, input key_t y);
    logic signed [13:0] difference;
    difference = x.metric - y.metric;
    if (x.not_tail_biting != y.not_tail_biting) begin
      return y.not_tail_biting;
    end
    return difference < 0;
  endfunction

  // Rank two end states, the lower index on the left
  function automatic ranking_t rank_pair(input candidate_t left, input candidate_t right);
    ranking_t result;
    if (precedes(right.key, left.key)) begin
      result.best = right;
      result.second = left;
    end else begin
      result.best = left;
      result.second = right;
    end
    return result;
  endfunction

  // Merge two rankings, the lower indices on the left
  function automatic ranking_t merge(input ranking_t left, input ranking_t right);
    ranking_t result;
    if (precedes(right.best.key, left.best.key)) begin
      result.best = right.best;
      result.second = precedes(right.second.key, left.best.key) ? right.second : left.best;
    end else begin
      result.best = left.best;
      result.second = precedes(right.best.key, left.second.key) ? right.best : left.second;
    end
    return result;
  endfunction

  logic clk_gated;
  logic active;

  // Keep the unit clock running from start to done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(start | active),
    .test_enable(scan_en),
    .gated_clk(clk_gated)
  );

  logic       reading;
  logic       clearing;
  logic [5:0] last_step;
  logic [5:0] read_step;
  logic [1:0] read_pass;
  logic       read_phase;
  logic       read_phase_last;
  logic       read_step_last;
  logic       read_final;

  // Walk three passes of K steps, each step PHASES cycles long
  assign read_phase_last = (PHASES == 1) || read_phase;
  assign read_step_last = read_step == last_step;
  assign read_final = read_phase_last && read_step_last && read_pass == 2'd2;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      clearing <= 1'b0;
      last_step <= '0;
      read_step <= '0;
      read_pass <= '0;
      read_phase <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      clearing <= 1'b1;
      last_step <= mode == MODE_NBIOT ? 6'(K_NBIOT - 1) : 6'(K_LTEM - 1);
      read_step <= '0;
      read_pass <= '0;
      read_phase <= 1'b0;
    end else begin
      clearing <= 1'b0;
      if (reading) begin
        read_phase <= !read_phase_last;
        if (read_phase_last && read_step_last) begin
          read_step <= '0;
          read_pass <= read_pass + 2'd1;
        end else if (read_phase_last) begin
          read_step <= read_step + 6'd1;
        end
        if (read_final) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign softbits_read_step = read_step;

  logic       bits_valid;
  logic       bits_first;
  logic       bits_phase;
  logic       bits_final;
  logic [5:0] bits_step;
  logic       acs_valid;
  logic       acs_first;
  logic       acs_phase;
  logic       acs_final;
  logic [5:0] acs_step;

  // Follow each read through the bit and ACS stages
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      bits_valid <= 1'b0;
      bits_first <= 1'b0;
      bits_phase <= 1'b0;
      bits_final <= 1'b0;
      bits_step <= '0;
      acs_valid <= 1'b0;
      acs_first <= 1'b0;
      acs_phase <= 1'b0;
      acs_final <= 1'b0;
      acs_step <= '0;
    end else begin
      bits_valid <= reading;
      bits_first <= read_step == 6'd0;
      bits_phase <= read_phase;
      bits_final <= reading && read_final;
      bits_step <= read_step;
      acs_valid <= bits_valid;
      acs_first <= bits_first;
      acs_phase <= bits_phase;
      acs_final <= bits_final;
      acs_step <= bits_step;
    end
  end

  assign softbits_done = bits_final;

  logic [3:0][7:0][9:0] branch;

  // Register the branch costs one step ahead
  // The second half of the states sees the costs of the first half with the
  // outputs flipped that tap bit 5 of the new state.
  pbch_bmu #(
    .COPIES(4)
  ) u_bmu (
    .clk(clk_gated),
    .soft_bits(softbits_read_bits),
    .invert(bits_phase ? UPPER_HALF_FLIPS : 3'b000),
    .branch(branch)
  );

  logic [13:0]          metric [STATES];
  logic [5:0]           tag [STATES];
  logic [13:0]          unit_metric [ACS_UNITS];
  logic [5:0]           unit_tag [ACS_UNITS];
  logic [ACS_UNITS-1:0] unit_decision;
  logic [3:0]           unit_delta [ACS_UNITS];

  // Connect the butterflies
  // Every b branch has all three outputs inverted, since each generator taps
  // the dropped bit, so branch_b = -branch_a and the difference is 2 * branch_b.
  for (genvar u = 0; u < ACS_UNITS; u++) begin : g_unit
    localparam int QUADRANT = u / QUADRANT_UNITS;
    localparam logic [2:0] PATTERN_A = branch_pattern(6'(u), 1'b0);
    localparam logic [2:0] PATTERN_B = branch_pattern(6'(u), 1'b1);
    localparam int LOW = u / 2;
    logic [13:0] metric_a;
    logic [13:0] metric_b;
    logic [5:0]  tag_a;
    logic [5:0]  tag_b;
    logic [9:0]  branch_a;
    logic [9:0]  branch_b;

    if (PHASES == 1) begin : g_direct
      assign metric_a = metric[LOW];
      assign metric_b = metric[LOW + 32];
      assign tag_a = acs_first ? 6'(LOW) : tag[LOW];
      assign tag_b = acs_first ? 6'(LOW + 32) : tag[LOW + 32];
    end else begin : g_shared
      logic [5:0] predecessor_a;
      logic [5:0] predecessor_b;

      // Take states 16 to 31 and 48 to 63 in the second phase
      assign predecessor_a = acs_phase ? 6'(LOW + 16) : 6'(LOW);
      assign predecessor_b = acs_phase ? 6'(LOW + 48) : 6'(LOW + 32);
      assign metric_a = acs_phase ? metric[LOW + 16] : metric[LOW];
      assign metric_b = acs_phase ? metric[LOW + 48] : metric[LOW + 32];
      assign tag_a = acs_first ? predecessor_a : (acs_phase ? tag[LOW + 16] : tag[LOW]);
      assign tag_b = acs_first ? predecessor_b : (acs_phase ? tag[LOW + 48] : tag[LOW + 32]);
    end

    assign branch_a = branch[QUADRANT][PATTERN_A];
    assign branch_b = branch[QUADRANT][PATTERN_B];

    pbch_acs u_acs (
      .metric_a(metric_a),
      .metric_b(metric_b),
      .tag_a(tag_a),
      .tag_b(tag_b),
      .branch_a(branch_a),
      .branch_b(branch_b),
      .branch_difference({branch_b, 1'b0}),
      .metric(unit_metric[u]),
      .tag(unit_tag[u]),
      .decision(unit_decision[u]),
      .delta(unit_delta[u])
    );
  end

  // Store the new metrics and tags
  // All metrics start at 0 and carry over between passes. Tags need no reload
  // because the first step of a pass takes the predecessor index as its tag.
  if (PHASES == 1) begin : g_store_direct
    always_ff @(posedge clk_gated) begin
      for (int j = 0; j < STATES; j++) begin
        if (acs_valid) begin
          metric[j] <= unit_metric[j];
          tag[j] <= unit_tag[j];
        end else if (clearing) begin
          metric[j] <= '0;
        end
      end
    end
  end else begin : g_store_shared
    logic [13:0] staged_metric [16];
    logic [5:0]  staged_tag [16];

    // Hold states 16 to 31 of the first phase until the second phase has read the old ones
    always_ff @(posedge clk_gated) begin
      for (int j = 0; j < 16; j++) begin
        staged_metric[j] <= unit_metric[j + 16];
        staged_tag[j] <= unit_tag[j + 16];
      end
    end

    always_ff @(posedge clk_gated) begin
      for (int j = 0; j < 16; j++) begin
        if (acs_valid && !acs_phase) begin
          metric[j] <= unit_metric[j];
          tag[j] <= unit_tag[j];
        end else if (clearing) begin
          metric[j] <= '0;
        end
      end
      for (int j = 16; j < 32; j++) begin
        if (acs_valid && acs_phase) begin
          metric[j] <= staged_metric[j - 16];
          tag[j] <= staged_tag[j - 16];
        end else if (clearing) begin
          metric[j] <= '0;
        end
      end
      for (int j = 32; j < STATES; j++) begin
        if (acs_valid && acs_phase) begin
          metric[j] <= unit_metric[j - 32];
          tag[j] <= unit_tag[j - 32];
        end else if (clearing) begin
          metric[j] <= '0;
        end
      end
    end
  end

  // Register the write bus
  // The data registers load every cycle and decision_write_en marks the step.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      decision_write_en <= 1'b0;
      decision_write_addr <= '0;
    end else begin
      decision_write_en <= acs_valid && (PHASES == 1 || acs_phase);
      decision_write_addr <= acs_step;
    end
  end

  if (PHASES == 1) begin : g_write_direct
    always_ff @(posedge clk_gated) begin
      for (int j = 0; j < STATES; j++) begin
        decision_write_bits[j] <= unit_decision[j];
        for (int b = 0; b < 4; b++) begin
          decision_write_delta[b][j] <= unit_delta[j][b];
        end
      end
    end
  end else begin : g_write_shared

    // Keep the first half while the second phase computes the upper states
    always_ff @(posedge clk_gated) begin
      for (int j = 0; j < 32; j++) begin
        if (!acs_phase) begin
          decision_write_bits[j] <= unit_decision[j];
          for (int b = 0; b < 4; b++) begin
            decision_write_delta[b][j] <= unit_delta[j][b];
          end
        end
        decision_write_bits[j + 32] <= unit_decision[j];
        for (int b = 0; b < 4; b++) begin
          decision_write_delta[b][j + 32] <= unit_delta[j][b];
        end
      end
    end
  end

  logic [7:0] search_select;
  logic       merge_valid;
  logic       merge_first;
  logic       merge_last;

  // Scan the end states in eight groups of eight, one-hot
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      search_select <= '0;
      merge_valid <= 1'b0;
      merge_first <= 1'b0;
      merge_last <= 1'b0;
      done <= 1'b0;
    end else begin
      if (acs_valid && acs_final) begin
        search_select <= 8'd1;
      end else begin
        search_select <= search_select << 1;
      end
      merge_valid <= |search_select;
      merge_first <= search_select[0];
      merge_last <= search_select[7];
      done <= merge_valid && merge_last;
    end
  end

  candidate_t end_state [STATES];
  candidate_t lane [8];
  ranking_t   pair [4];
  ranking_t   half [2];
  ranking_t   half_registered [2];
  ranking_t   group_ranking;
  ranking_t   running;

  // Flag the end states that are not tail-biting
  for (genvar j = 0; j < STATES; j++) begin : g_end_state
    assign end_state[j].key.not_tail_biting = tag[j] != 6'(j);
    assign end_state[j].key.metric = metric[j];
    assign end_state[j].state = 6'(j);
  end

  // Select one group
  for (genvar l = 0; l < 8; l++) begin : g_lane
    always_comb begin
      lane[l] = '0;
      for (int g = 0; g < 8; g++) begin
        lane[l] = lane[l] | ({21{search_select[g]}} & end_state[8 * g + l]);
      end
    end
  end

  // Rank each half of the group
  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair[p] = rank_pair(lane[2 * p], lane[2 * p + 1]);
  end

  assign half[0] = merge(pair[0], pair[1]);
  assign half[1] = merge(pair[2], pair[3]);

  always_ff @(posedge clk_gated) begin
    half_registered[0] <= half[0];
    half_registered[1] <= half[1];
  end

  // Merge the group into the running ranking
  assign group_ranking = merge(half_registered[0], half_registered[1]);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
    end else if (merge_valid && merge_first) begin
      running <= group_ranking;
    end else if (merge_valid) begin
      running <= merge(running, group_ranking);
    end
  end

  assign best_state = running.best.state;
  assign second_state = running.second.state;

endmodule
