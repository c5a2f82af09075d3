// Hypothesis sequencer

module pbch_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_reset_seen_n,
  input  logic       request,
  output logic       acknowledge,
  output logic       busy,
  input  logic       config_mode,
  input  logic [2:0] config_oldest,
  input  logic [3:0] config_llr_shift,
  input  logic [8:0] config_cell_id,
  output logic       mode,
  output logic [2:0] oldest,
  output logic [3:0] llr_shift,
  output logic [8:0] cell_id,
  output logic       dematch_start,
  output logic       dematch_first,
  output logic [2:0] dematch_hypothesis,
  input  logic       dematch_done,
  input  logic       dematch_no_signal,
  input  logic       dematch_tti,
  output logic       viterbi_start,
  input  logic       viterbi_softbits_done,
  input  logic       viterbi_done,
  output logic       list_start,
  output logic [2:0] list_hypothesis,
  output logic       list_no_signal,
  output logic       list_tti,
  output logic       list_last,
  input  logic       list_read_done,
  input  logic       list_idle
);

  logic       capture;
  logic [3:0] segments;
  logic [3:0] dematch_count;
  logic [3:0] list_count;
  logic       dematch_running;
  logic       dematch_ready;
  logic       softbits_busy;
  logic       viterbi_running;
  logic       viterbi_ready;
  logic       list_reading;
  logic       list_left_idle;
  logic       held_no_signal;
  logic       held_tti;
  logic       decoded_no_signal;
  logic       decoded_tti;
  logic       issue_dematch;
  logic       issue_viterbi;
  logic       issue_list;
  logic       search_end;

  // Take a start only while idle and while the ring is out of reset
  assign capture = ~busy & request & ~acknowledge & ring_reset_seen_n;

  // Acknowledge the start and return to zero after the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!ring_reset_seen_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  // Capture the configuration
  // An LTE-M oldest slot of 4 or more is taken modulo 4 here, so the units see 0 to S-1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= pbch_pkg::MODE_LTEM;
      oldest <= 3'd0;
      llr_shift <= 4'd0;
      cell_id <= 9'd0;
    end else if (capture) begin
      mode <= config_mode;
      oldest <= (config_mode == pbch_pkg::MODE_NBIOT) ? config_oldest : {1'b0, config_oldest[1:0]};
      llr_shift <= config_llr_shift;
      cell_id <= config_cell_id;
    end
  end

  assign segments = (mode == pbch_pkg::MODE_NBIOT) ? 4'(pbch_pkg::S_NBIOT) : 4'(pbch_pkg::S_LTEM);

  // Issue each phase once its memories are free
  assign issue_dematch = busy & (dematch_count != segments) & ~dematch_running & ~dematch_ready & ~softbits_busy;
  assign issue_viterbi = dematch_ready & ~viterbi_running & ~viterbi_ready & ~list_reading;
  assign issue_list = viterbi_ready & list_idle;

  // End the search when the last result has left the list unit
  assign search_end = (list_count == segments) & list_left_idle & list_idle;

  // Track the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (capture) begin
      busy <= 1'b1;
    end else if (search_end) begin
      busy <= 1'b0;
    end
  end

  // Wait for the list unit to leave idle after its last start, since its idle level may lag the start by a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_left_idle <= 1'b0;
    end else if (capture) begin
      list_left_idle <= 1'b0;
    end else if ((list_count == segments) & ~list_idle) begin
      list_left_idle <= 1'b1;
    end
  end

  // Start the dematcher
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dematch_start <= 1'b0;
      dematch_first <= 1'b0;
      dematch_hypothesis <= 3'd0;
      dematch_count <= 4'd0;
      dematch_running <= 1'b0;
    end else begin
      dematch_start <= issue_dematch;
      if (capture) begin
        dematch_count <= 4'd0;
      end else if (issue_dematch) begin
        dematch_first <= dematch_count == 4'd0;
        dematch_hypothesis <= dematch_count[2:0];
        dematch_count <= dematch_count + 4'd1;
      end
      if (issue_dematch) begin
        dematch_running <= 1'b1;
      end else if (dematch_done) begin
        dematch_running <= 1'b0;
      end
    end
  end

  // Hold the dematch flags until the Viterbi decoder takes the soft bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dematch_ready <= 1'b0;
      held_no_signal <= 1'b0;
      held_tti <= 1'b0;
    end else if (dematch_done) begin
      dematch_ready <= 1'b1;
      held_no_signal <= dematch_no_signal;
      held_tti <= dematch_tti;
    end else if (issue_viterbi) begin
      dematch_ready <= 1'b0;
    end
  end

  // Start the Viterbi decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      viterbi_start <= 1'b0;
      viterbi_running <= 1'b0;
      softbits_busy <= 1'b0;
      decoded_no_signal <= 1'b0;
      decoded_tti <= 1'b0;
    end else begin
      viterbi_start <= issue_viterbi;
      if (issue_viterbi) begin
        viterbi_running <= 1'b1;
        softbits_busy <= 1'b1;
        decoded_no_signal <= held_no_signal;
        decoded_tti <= held_tti;
      end else begin
        if (viterbi_done) begin
          viterbi_running <= 1'b0;
        end
        if (viterbi_softbits_done) begin
          softbits_busy <= 1'b0;
        end
      end
    end
  end

  // Hold the decoded hypothesis until the list unit is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      viterbi_ready <= 1'b0;
    end else if (viterbi_done) begin
      viterbi_ready <= 1'b1;
    end else if (issue_list) begin
      viterbi_ready <= 1'b0;
    end
  end

  // Start the list unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_start <= 1'b0;
      list_hypothesis <= 3'd0;
      list_no_signal <= 1'b0;
      list_tti <= 1'b0;
      list_last <= 1'b0;
      list_count <= 4'd0;
      list_reading <= 1'b0;
    end else begin
      list_start <= issue_list;
      if (capture) begin
        list_count <= 4'd0;
      end else if (issue_list) begin
        list_hypothesis <= list_count[2:0];
        list_no_signal <= decoded_no_signal;
        list_tti <= decoded_tti;
        list_last <= list_count == segments - 4'd1;
        list_count <= list_count + 4'd1;
      end
      if (issue_list) begin
        list_reading <= 1'b1;
      end else if (list_read_done) begin
        list_reading <= 1'b0;
      end
    end
  end

endmodule
