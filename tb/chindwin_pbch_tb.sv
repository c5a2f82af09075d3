// Chindwin-PBCH top-level testbench

`timescale 1ns / 1ps

module chindwin_pbch_tb;

  // Add-compare-select units of the block's default build
  localparam int ACS_UNITS = 32;

  // Station and registers
  localparam logic [5:0] STATION = 6'h11;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_CONFIG = 8'h02;
  localparam logic [7:0] REG_CELL_ID = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_SCRATCH = 8'h05;
  localparam logic [15:0] ID_VALUE = 16'h5042;
  localparam logic [1:0] TYPE_OTHER = 2'b00;
  localparam logic [1:0] TYPE_WRITE = 2'b01;
  localparam logic [1:0] TYPE_READ = 2'b10;
  localparam logic [1:0] TYPE_RESPONSE = 2'b11;

  // Clocks and resets
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_MIN_NS = 160.0;
  localparam real SETTLE_NS = 320.0;

  // Span of the start handshake that the reset sweeps cover
  localparam real SWEEP_NS = 320.0;

  // Vector files
  localparam int STREAM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 1024;
  localparam logic [47:0] EXPECT_END = 48'hFFFF_FFFF_FFFF;
  localparam int SEARCH_TIMEOUT_CYCLES = 20000;

  // Plusargs
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 7.3;
  real ring_offset_ns = 3.1;

  // Ports
  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic sym_valid = 1'b0;
  logic [31:0] sym_iq = '0;
  logic [15:0] sym_side = '0;
  logic sym_ready;
  logic res_valid;
  logic [47:0] res_data;
  logic res_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  chindwin_pbch dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .ring_clk(ring_clk),
    .rst_ring_n(rst_ring_n),
    .sym_valid(sym_valid),
    .sym_iq(sym_iq),
    .sym_side(sym_side),
    .sym_ready(sym_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Cycle counters
  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Report a failure and stop
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns, core cycle %0d, ring cycle %0d)", reason, $realtime, core_cycle, ring_cycle);
    $fatal(1, "testbench check failed");
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Reset bookkeeping

  real core_reset_change_ns = 0.0;
  int core_release_edges = 0;
  longint ring_earliest_cycle = 0;
  bit core_reset_happened = 1'b0;

  // Count core edges since the release
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      core_release_edges <= 0;
    else if (core_release_edges < 3)
      core_release_edges <= core_release_edges + 1;
  end

  always @(negedge rst_core_n) core_reset_happened = 1'b1;

  // Check that no core port takes or offers a transfer in reset
  always @(negedge clk_core) begin
    if (!rst_core_n || core_release_edges <= 2) begin
      if (sym_ready === 1'b1)
        fail("sym_ready high while the core reset or its internal release is asserted");
      if (res_valid === 1'b1)
        fail("res_valid high while the core reset or its internal release is asserted");
    end
  end

  // Check that the station forwards nothing in reset
  always @(negedge ring_clk) begin
    if (!rst_ring_n && ring_out_valid === 1'b1)
      fail("ring_out_valid high while rst_ring_n is low");
  end

  // Distance from a time point to the nearest edge of each clock
  function automatic real core_edge_distance(input real time_ns);
    real phase;
    phase = time_ns - period_ns * $floor(time_ns / (period_ns / 2.0)) / 2.0;
    return (phase < period_ns / 2.0 - phase) ? phase : period_ns / 2.0 - phase;
  endfunction

  function automatic real ring_edge_distance(input real time_ns);
    real phase;
    phase = time_ns - ring_offset_ns;
    phase = phase - (RING_PERIOD_NS / 2.0) * $floor(phase / (RING_PERIOD_NS / 2.0));
    return (phase < RING_PERIOD_NS / 2.0 - phase) ? phase : RING_PERIOD_NS / 2.0 - phase;
  endfunction

  // Move a reset edge off every clock edge, where the bench samples and drives
  task automatic avoid_clock_edges();
    while (core_edge_distance($realtime) < 0.2 || ring_edge_distance($realtime) < 0.2)
      #(0.25);
  endtask

  // Ring monitor

  typedef struct {
    longint cycle;
    logic [31:0] beats;
    logic [31:0] mask;
    int tag;
  } ring_expect_t;

  ring_expect_t ring_expected[$];
  logic [31:0] ring_observed[int];
  int ring_tag = 0;
  int ring_cut_runs = 0;
  int output_length = 0;
  longint output_start = 0;
  logic [31:0] output_beats = '0;

  // Collect forwarded runs and match them to expectations
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (output_length == 0)
        output_start = ring_cycle;
      if (output_length < 4)
        output_beats[8 * (3 - output_length) +: 8] = ring_out_data;
      output_length++;
    end else if (output_length != 0) begin
      ring_run_done(output_start, output_length, output_beats);
      output_length = 0;
    end
  end

  function automatic void ring_run_done(input longint start, input int length, input logic [31:0] beats);
    ring_expect_t expected;
    if (!rst_ring_n) begin
      ring_cut_runs++;
      note($sformatf("forwarded run of %0d beats cut by the ring reset", length));
      return;
    end
    if (ring_expected.size() == 0)
      fail($sformatf("unexpected run of %0d beats on ring_out at cycle %0d: %08h", length, start, beats));
    expected = ring_expected.pop_front();
    if (length != 4)
      fail($sformatf("forwarded run has %0d beats, not 4 (packet %08h)", length, expected.beats));
    if (start != expected.cycle)
      fail($sformatf("forwarded packet starts in ring cycle %0d, expected %0d (%08h)", start, expected.cycle, beats));
    if (((beats ^ expected.beats) & expected.mask) != 0)
      fail($sformatf("forwarded packet %08h, expected %08h (compare mask %08h)", beats, expected.beats, expected.mask));
    ring_observed[expected.tag] = beats;
  endfunction

  // Ring master

  // Drive a run of valid beats from a repeated 4-beat pattern
  task automatic ring_drive(input logic [31:0] pattern, input int length, input bit early, output longint start);
    @(negedge ring_clk);
    while (!early && ring_cycle < ring_earliest_cycle)
      @(negedge ring_clk);
    start = ring_cycle;
    for (int index = 0; index < length; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = pattern[8 * (3 - index % 4) +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  // Send one packet and return its forwarded data field
  task automatic ring_packet(input logic [31:0] packet, input logic [31:0] expected, input logic [31:0] mask,
                             output logic [15:0] data);
    longint start;
    int tag;
    ring_tag++;
    tag = ring_tag;
    ring_drive(packet, 4, 1'b0, start);
    ring_expected.push_back('{cycle: start + 6, beats: expected, mask: mask, tag: tag});
    while (!ring_observed.exists(tag)) begin
      @(negedge ring_clk);
      if (ring_cycle > start + 12)
        fail($sformatf("packet %08h sent in ring cycle %0d was not forwarded", packet, start));
    end
    data = ring_observed[tag][15:0];
    ring_observed.delete(tag);
  endtask

  // Send a run that the station must discard
  task automatic ring_discarded(input logic [31:0] pattern, input int length, input bit early);
    longint start;
    ring_drive(pattern, length, early, start);
    repeat (12) @(negedge ring_clk);
  endtask

  // Register model of the station

  logic [7:0] model_config = '0;
  logic [8:0] model_cell_id = '0;
  logic [15:0] model_scratch = '0;
  bit model_error = 1'b0;
  bit error_known = 1'b1;
  bit model_pending = 1'b0;
  bit pending_known = 1'b1;
  bit model_busy = 1'b0;
  bit busy_known = 1'b1;

  // Set while a reset may change during the next write
  bit outcome_open = 1'b0;


  // Core reset as seen by the station, when it has settled
  function automatic bit core_reset_known();
    return ($realtime - core_reset_change_ns) > SETTLE_NS;
  endfunction

  function automatic logic [15:0] status_value();
    return {12'h0, model_pending, !rst_core_n, model_error, model_busy};
  endfunction

  function automatic logic [15:0] status_mask();
    return {12'hFFF, pending_known, core_reset_known(), error_known, busy_known};
  endfunction

  // Expected read value and the bits that are known
  task automatic register_expect(input logic [7:0] address, output logic [15:0] value, output logic [15:0] mask);
    mask = 16'hFFFF;
    case (address)
      REG_ID: value = ID_VALUE;
      REG_CTRL: begin
        value = {15'h0, model_pending};
        mask = {15'h7FFF, pending_known};
      end
      REG_CONFIG: value = {8'h0, model_config};
      REG_CELL_ID: value = {7'h0, model_cell_id};
      REG_STATUS: begin
        value = status_value();
        mask = status_mask();
      end
      REG_SCRATCH: value = model_scratch;
      default: value = 16'h0;
    endcase
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    logic [15:0] value;
    logic [15:0] mask;
    register_expect(address, value, mask);
    ring_packet({TYPE_READ, STATION, address, 16'($urandom)}, {TYPE_RESPONSE, STATION, address, value},
                {16'hFFFF, mask}, data);
  endtask

  // Read and compare against an explicit value
  task automatic reg_check(input logic [7:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;
    ring_packet({TYPE_READ, STATION, address, 16'($urandom)}, {TYPE_RESPONSE, STATION, address, 16'h0},
                32'hFFFF_0000, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, data, value));
  endtask

  // Write a register and follow the write in the model
  task automatic reg_write(input logic [7:0] address, input logic [15:0] data, output bit accepted);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] mask;
    logic [15:0] seen;
    bit guarded;
    bit refuse_known;
    bit refuse;
    guarded = (address == REG_CONFIG) || (address == REG_CELL_ID) || (address == REG_CTRL && data[0]);
    refuse_known = core_reset_known() && pending_known && !outcome_open;
    refuse = guarded && refuse_known && (!rst_core_n || model_pending);
    register_expect(address, old_value, mask);
    accepted = !refuse;

    // Compute the value after an accepted write
    new_value = old_value;
    case (address)
      REG_CTRL: new_value = data[0] ? 16'h0001 : old_value;
      REG_CONFIG: new_value = {8'h0, data[7:0]};
      REG_CELL_ID: new_value = {7'h0, data[8:0]};
      REG_STATUS: new_value = data[1] ? (old_value & 16'hFFFD) : old_value;
      REG_SCRATCH: new_value = data;
      default: new_value = old_value;
    endcase
    if (refuse) begin
      new_value = old_value;
      model_error = 1'b1;
      error_known = 1'b1;
      if (address == REG_STATUS)
        new_value[1] = 1'b1;
    end
    if (address == REG_STATUS && data[1]) begin
      model_error = 1'b0;
      error_known = 1'b1;
      mask[1] = 1'b1;
    end
    if (address == REG_CTRL && data[0] && !refuse && refuse_known)
      mask[0] = 1'b1;

    // Leave the outcome open where the station's view is unsettled
    if (guarded && !refuse_known)
      mask = 16'h0000;
    ring_packet({TYPE_WRITE, STATION, address, data}, {TYPE_RESPONSE, STATION, address, new_value},
                {16'hFFFF, mask}, seen);

    // Resolve an open outcome from the response
    if (guarded && !refuse_known) begin
      if (address == REG_CTRL) begin
        accepted = 1'b0;
        error_known = 1'b0;
        pending_known = 1'b0;
        busy_known = 1'b0;
      end else if (seen == new_value && new_value != old_value) begin
        accepted = 1'b1;
      end else if (seen == old_value && new_value != old_value) begin
        accepted = 1'b0;
        model_error = 1'b1;
        error_known = 1'b1;
      end else if (new_value != old_value) begin
        fail($sformatf("write of 0x%04h to register 0x%02h answered 0x%04h, neither old 0x%04h nor new", data,
                       address, seen, old_value));
      end else begin
        error_known = 1'b0;
      end
    end

    // Update the model
    if (accepted) begin
      case (address)
        REG_CONFIG: model_config = data[7:0];
        REG_CELL_ID: model_cell_id = data[8:0];
        REG_SCRATCH: model_scratch = data;
        REG_CTRL: begin
          if (data[0]) begin
            model_pending = 1'b1;
            pending_known = 1'b0;
            model_busy = 1'b1;
            busy_known = 1'b1;
          end
        end
        default: ;
      endcase
    end
  endtask

  // Write and require the outcome
  task automatic reg_write_expect(input logic [7:0] address, input logic [15:0] data, input bit accept,
                                  input string what);
    bit accepted;
    reg_write(address, data, accepted);
    if (accepted != accept)
      fail($sformatf("%s: write of 0x%04h to register 0x%02h was %s", what, data, address,
                     accepted ? "accepted" : "refused"));
  endtask

  // Read a register without comparing its data
  task automatic reg_read_raw(input logic [7:0] address, output logic [15:0] data);
    ring_packet({TYPE_READ, STATION, address, 16'($urandom)}, {TYPE_RESPONSE, STATION, address, 16'h0},
                32'hFFFF_0000, data);
  endtask

  // Mark the start acknowledged once the first result has come
  task automatic start_acknowledged();
    model_pending = 1'b0;
    pending_known = 1'b1;
  endtask

  // Mark the core idle once the crossings have settled
  task automatic status_idle();
    #(SETTLE_NS);
    model_busy = 1'b0;
    busy_known = 1'b1;
    model_pending = 1'b0;
    pending_known = 1'b1;
  endtask

  // Reset the model for a ring reset
  function automatic void model_ring_reset();
    model_config = '0;
    model_cell_id = '0;
    model_scratch = '0;
    model_error = 1'b0;
    error_known = 1'b1;
    model_pending = 1'b0;
    pending_known = 1'b1;
    busy_known = 1'b0;
  endfunction

  // Symbol source

  logic [48:0] beat_queue[$];
  longint beats_taken = 0;
  bit offered_valid = 1'b0;
  bit offered_ready = 1'b0;
  int gap_cycles = 0;
  int source_gap_percent = 0;
  bit source_flush = 1'b0;

  // Offer beats at falling edges and follow the handshake
  always @(negedge clk_core) begin
    bit holding;
    holding = offered_valid && !offered_ready && !source_flush;
    if (offered_valid && offered_ready && beat_queue.size() != 0 && !source_flush) begin
      void'(beat_queue.pop_front());
      beats_taken++;
    end
    source_flush = 1'b0;

    // Start a gap only between beats, since an offered beat must be held
    if (!holding && gap_cycles == 0) begin
      if (beat_queue.size() != 0 && beat_queue[0][48]) begin
        gap_cycles = int'(beat_queue[0][15:0]);
        void'(beat_queue.pop_front());
      end else if (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent) begin
        gap_cycles = $urandom_range(4, 1);
      end
    end

    // Drive the port
    if (gap_cycles > 0) begin
      gap_cycles--;
      sym_valid = 1'b0;
    end else begin
      sym_valid = (beat_queue.size() != 0 && !beat_queue[0][48]);
    end
    if (sym_valid) begin
      {sym_side, sym_iq} = beat_queue[0][47:0];
    end else begin
      sym_side = 16'($urandom);
      sym_iq = $urandom;
    end
    offered_valid = sym_valid;
    offered_ready = (sym_ready === 1'b1);
  end

  // Count the cycles in which an offered beat waits for sym_ready
  bit stream_counting = 1'b0;
  int stream_wait_cycles = 0;

  always @(negedge clk_core) begin
    if (stream_counting && sym_valid && sym_ready !== 1'b1)
      stream_wait_cycles++;
  end

  // Drop the beats still queued, after a core reset
  task automatic source_clear();
    beat_queue.delete();
    gap_cycles = 0;
    source_flush = 1'b1;
    @(negedge clk_core);
  endtask

  task automatic source_drain(input int timeout_cycles);
    longint deadline;
    deadline = core_cycle + timeout_cycles;
    while (beat_queue.size() != 0 || sym_valid) begin
      @(negedge clk_core);
      if (core_cycle > deadline)
        fail($sformatf("symbol stream stalled with %0d beats left", beat_queue.size()));
    end
  endtask

  // Result sink

  logic [47:0] expect_words[EXPECT_DEPTH];
  int result_index = 0;
  bit results_allowed = 1'b0;
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;
  bit result_waiting = 1'b0;
  logic [47:0] result_held = '0;
  bit result_taken_last = 1'b1;
  int results_checked = 0;

  // Measurement of one search
  bit measuring = 1'b0;
  bit sym_ready_before = 1'b1;
  int phase_count = 0;
  longint phase_start[16];
  longint phase_end[16];
  bit verbose = 1'b0;
  longint result_first_valid[16];

  // Take, hold and compare results at falling edges
  always @(negedge clk_core) begin
    if (result_waiting && !core_reset_happened) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell before the result was taken");
      if (res_data !== result_held)
        fail($sformatf("res_data changed from %012h to %012h while waiting for res_ready", result_held, res_data));
    end
    core_reset_happened = 1'b0;
    res_ready = !ready_hold_low && ($urandom_range(99) < ready_percent);
    result_waiting = 1'b0;
    if (res_valid === 1'b1) begin
      if (!results_allowed)
        fail($sformatf("unexpected result %012h", res_data));
      if (result_taken_last && measuring && res_data[36:34] < 16 && result_first_valid[res_data[36:34]] < 0)
        result_first_valid[res_data[36:34]] = core_cycle;
      if (res_ready) begin
        check_result(res_data);
        result_taken_last = 1'b1;
      end else begin
        result_waiting = 1'b1;
        result_held = res_data;
        result_taken_last = 1'b0;
      end
    end else begin
      result_taken_last = 1'b1;
    end
    if (measuring && sym_ready_before && sym_ready === 1'b0) begin
      if (phase_count < 16)
        phase_start[phase_count] = core_cycle;
      phase_count++;
    end
    if (measuring && !sym_ready_before && sym_ready === 1'b1 && phase_count > 0 && phase_count <= 16)
      phase_end[phase_count - 1] = core_cycle;
    sym_ready_before = (sym_ready === 1'b1);
  end

  function automatic string result_fields(input logic [47:0] word);
    return $sformatf("h=%0d mask=%0d rank=%0d match=%0d nosignal=%0d tti=%0d mode=%0d last=%0d payload=%09h",
                     word[36:34], word[38:37], word[40:39], word[41], word[42], word[43], word[44], word[45],
                     word[33:0]);
  endfunction

  function automatic void check_result(input logic [47:0] word);
    logic [47:0] expected;
    expected = expect_words[result_index];
    if (expected === EXPECT_END)
      fail($sformatf("result %0d is beyond the expected list: %012h (%s)", result_index, word, result_fields(word)));
    if (word !== expected)
      fail($sformatf("result %0d is %012h (%s), expected %012h (%s)", result_index, word, result_fields(word),
                     expected, result_fields(expected)));
    result_index++;
    results_checked++;
  endfunction

  // Vector files and searches

  logic [47:0] stream_words[STREAM_DEPTH];
  string case_name = "";
  int stream_length = 0;
  int expect_length = 0;
  int searches_done = 0;
  longint worst_search_cycles = 0;
  longint worst_hypothesis_cycles = 0;
  bit oldest_plus_four = 1'b0;
  bit beats_during_search = 1'b0;
  int last_search_first = 0;
  int beats_after_search = 0;
  logic [7:0] last_search_config = '0;
  logic [8:0] last_search_cell_id = '0;

  task automatic load_case(input string name);
    string path;
    int handle;
    case_name = name;

    // Load the stream
    path = {"tests/cases/", name, ".stream.hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
    foreach (stream_words[index])
      stream_words[index] = {16'hFFFF, 32'h0};
    $readmemh(path, stream_words);

    // Load the expected results
    path = {"tests/cases/", name, ".expect.hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
    foreach (expect_words[index])
      expect_words[index] = EXPECT_END;
    $readmemh(path, expect_words);

    // Check the lengths
    stream_length = 0;
    while (stream_length < STREAM_DEPTH && stream_words[stream_length][47:32] != 16'hFFFF)
      stream_length++;
    if (stream_length == STREAM_DEPTH)
      fail($sformatf("%s stream has no end command", name));
    expect_length = 0;
    while (expect_length < EXPECT_DEPTH && expect_words[expect_length] !== EXPECT_END)
      expect_length++;
    if (expect_length == 0 || expect_length == EXPECT_DEPTH)
      fail($sformatf("%s expected results are empty or have no end line", name));
    result_index = 0;
    note($sformatf("case %s: %0d stream words, %0d expected results", name, stream_length, expect_length));
  endtask

  // Result of a hypothesis whose soft bits are all 0, from the result fields and the TTI group rule
  function automatic logic [47:0] no_signal_result(input logic [7:0] config_value, input int hypothesis);
    int size;
    int oldest;
    int first_segment;
    bit newer;
    size = config_value[0] ? 8 : 4;
    oldest = int'(config_value[3:1]) % size;
    first_segment = (oldest + hypothesis) % size;
    newer = (first_segment >= size / 2);
    return {2'b00, hypothesis == size - 1, config_value[0], newer, 1'b1, 1'b0, 2'b00, 2'b00, 3'(hypothesis), 34'h0};
  endfunction

  // Queue stream beats, optionally with ignored beats between them
  task automatic source_push(input logic [47:0] word);
    if (source_gap_percent > 0 && $urandom_range(99) < 3)
      beat_queue.push_back({1'b0, 2'b10 + 2'($urandom_range(1)), 14'($urandom), 32'($urandom)});
    beat_queue.push_back({1'b0, word});
  endtask

  // Queue RE pairs for the buffer words that no window uses
  task automatic push_unused_pairs(input int pairs);
    int index;
    bit same_word;

    // Repeat one word at times, so that an add meets the write in flight
    same_word = ($urandom_range(3) == 0);
    index = 960 + 2 * $urandom_range(31);
    for (int pair = 0; pair < pairs; pair++) begin
      if (!same_word)
        index = 960 + 2 * $urandom_range(31);
      beat_queue.push_back({1'b0, 6'b0, 10'(index), 32'($urandom)});
      beat_queue.push_back({1'b0, 6'b0, 10'(index + 1), 32'($urandom)});
    end
  endtask

  // Count the results of the next search from the expected list
  function automatic int search_size(input int first);
    int index;
    index = first;
    while (index < EXPECT_DEPTH && expect_words[index] !== EXPECT_END && !expect_words[index][45])
      index++;
    if (index >= EXPECT_DEPTH || expect_words[index] === EXPECT_END)
      fail($sformatf("%s: no result with the last flag after result %0d", case_name, first));
    return index - first + 1;
  endfunction

  // Wait for a number of results, with a timeout
  task automatic wait_results(input int target, input int timeout_cycles, input string what);
    longint deadline;
    deadline = core_cycle + timeout_cycles;
    while (result_index < target) begin
      @(negedge clk_core);
      if (core_cycle > deadline)
        fail($sformatf("%s: %0d of %0d results after %0d cycles", what, result_index, target, timeout_cycles));
    end
  endtask

  // Configure, start and check one search
  task automatic run_search(input logic [7:0] config_value, input logic [8:0] cell_id);
    int size;
    int first;
    longint search_cycles;
    longint hypothesis_cycles;
    logic [7:0] written;
    first = result_index;
    size = search_size(first);
    written = config_value;
    if (oldest_plus_four && !config_value[0] && searches_done % 2 == 1)
      written[3] = 1'b1;
    last_search_first = first;
    last_search_config = written;
    last_search_cell_id = cell_id;

    // Write the configuration and the start
    reg_write_expect(REG_CONFIG, {8'h0, written}, 1'b1, "search configuration");
    reg_write_expect(REG_CELL_ID, {7'h0, cell_id}, 1'b1, "search cell identity");
    measuring = 1'b1;
    phase_count = 0;
    foreach (result_first_valid[index])
      result_first_valid[index] = -1;
    results_allowed = 1'b1;
    reg_write_expect(REG_CTRL, 16'h0001, 1'b1, "search start");

    // Collect the results, with optional traffic into unused words
    if (beats_during_search) begin
      while (result_index < first + size) begin
        push_unused_pairs($urandom_range(8, 1));
        repeat ($urandom_range(300, 20)) @(negedge clk_core);
      end
    end
    wait_results(first + size, SEARCH_TIMEOUT_CYCLES * (ready_percent < 100 ? 4 : 1),
                 $sformatf("%s search %0d", case_name, searches_done));
    measuring = 1'b0;
    searches_done++;

    // Derive the figures of this search
    search_cycles = result_first_valid[size - 1] - phase_start[0];
    hypothesis_cycles = 0;
    for (int hypothesis = 0; hypothesis < size; hypothesis++) begin
      if (hypothesis < phase_count && result_first_valid[hypothesis] - phase_start[hypothesis] > hypothesis_cycles)
        hypothesis_cycles = result_first_valid[hypothesis] - phase_start[hypothesis];
    end
    if (verbose) begin
      for (int hypothesis = 0; hypothesis < size && hypothesis < phase_count; hypothesis++)
        note($sformatf("hypothesis %0d: sym_ready low in cycles %0d to %0d, result valid in cycle %0d", hypothesis,
                       phase_start[hypothesis], phase_end[hypothesis] - 1, result_first_valid[hypothesis]));
    end
    if (!beats_during_search && !ready_hold_low && phase_count != size)
      fail($sformatf("search gave %0d low periods of sym_ready for %0d hypotheses", phase_count, size));
    if (!beats_during_search && ready_percent == 100) begin
      if (search_cycles > worst_search_cycles)
        worst_search_cycles = search_cycles;
      if (hypothesis_cycles > worst_hypothesis_cycles)
        worst_hypothesis_cycles = hypothesis_cycles;
    end
    note($sformatf("%s search %0d (config 0x%02h, cell %0d): %0d results match, %0d search cycles, %0d worst hypothesis cycles",
                   case_name, searches_done - 1, written, cell_id, size, search_cycles, hypothesis_cycles));

    // Check that busy falls after the last result
    status_idle();
    reg_check(REG_STATUS, {14'h0, model_error, 1'b0}, "status after a search");

    // Read back the configuration, which the start write and later writes must not change
    reg_check(REG_CONFIG, {8'h0, written}, "configuration after a search");
    reg_check(REG_CELL_ID, {7'h0, cell_id}, "cell identity after a search");
  endtask

  // Play a case from its first word
  task automatic play_case(input string name);
    logic [47:0] word;
    load_case(name);
    for (int index = 0; index < stream_length + 1; index++) begin
      word = stream_words[index];
      if (word[47:36] == 12'hFFF) begin
        case (word[47:32])
          16'hFFFF: break;
          16'hFFFE: begin
            source_drain(200000);
            run_search(word[7:0], word[24:16]);
            beats_after_search = 0;
          end
          16'hFFFD: beat_queue.push_back({1'b1, 32'h0, word[15:0]});
          default: fail($sformatf("%s: unknown command %012h at word %0d", name, word, index));
        endcase
      end else begin
        source_push(word);
        beats_after_search++;
      end
      if (beat_queue.size() > 256)
        @(negedge clk_core);
    end
    source_drain(200000);
    if (result_index != expect_length)
      fail($sformatf("%s: %0d results taken, %0d expected", name, result_index, expect_length));
    results_allowed = 1'b0;
    note($sformatf("case %s passed: %0d results", name, expect_length));
  endtask

  // Search the window of the last search once more
  task automatic repeat_last_search();
    if (beats_after_search != 0)
      fail($sformatf("%s: beats follow the last search, so its window is gone", case_name));
    result_index = last_search_first;
    run_search(last_search_config, last_search_cell_id);
  endtask

  // Resets

  // Pulse one or both resets, starting now
  task automatic reset_pulse(input bit core, input bit ring, input real length_ns);
    avoid_clock_edges();
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_change_ns = $realtime;
      results_allowed = 1'b0;
      measuring = 1'b0;
    end
    if (ring) begin
      rst_ring_n = 1'b0;
      ring_expected.delete();
      ring_earliest_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    #(length_ns);
    avoid_clock_edges();

    // Update the model before the release, since other processes wait on it
    if (core) begin
      model_pending = 1'b0;
      model_busy = 1'b0;
      pending_known = 1'b0;
      busy_known = 1'b0;
    end
    if (ring) begin
      ring_earliest_cycle = ring_cycle + 4;
      model_ring_reset();
    end
    if (core) begin
      rst_core_n = 1'b1;
      core_reset_change_ns = $realtime;
    end
    if (ring) begin
      rst_ring_n = 1'b1;
    end
  endtask

  // Reset the core and drop the beats of an aborted case
  task automatic core_reset(input real length_ns);
    reset_pulse(1'b1, 1'b0, length_ns);
    source_clear();
  endtask

  // Bring the block out of reset and let it idle
  task automatic power_on();
    real core_release;
    real ring_release;
    #(RESET_MIN_NS + 20.0 + $urandom_range(40));
    core_release = $urandom_range(60);
    ring_release = $urandom_range(60);
    if (core_release < ring_release) begin
      #(core_release);
      avoid_clock_edges();
      rst_core_n = 1'b1;
      core_reset_change_ns = $realtime;
      #(ring_release - core_release);
      avoid_clock_edges();
      ring_earliest_cycle = ring_cycle + 4;
      rst_ring_n = 1'b1;
    end else begin
      #(ring_release);
      avoid_clock_edges();
      ring_earliest_cycle = ring_cycle + 4;
      rst_ring_n = 1'b1;
      #(core_release - ring_release + 0.5);
      avoid_clock_edges();
      rst_core_n = 1'b1;
      core_reset_change_ns = $realtime;
    end
    model_ring_reset();
    status_idle();
    note("resets released");
  endtask

  // Random ring and stream traffic before a reset
  task automatic random_traffic(input bit stream_control);
    logic [15:0] data;
    int count;
    count = $urandom_range(6, 2);
    for (int index = 0; index < count; index++) begin
      case ($urandom_range(3))
        0: reg_write_expect(REG_SCRATCH, 16'($urandom), 1'b1, "random traffic");
        1: reg_read(8'($urandom_range(7)), data);
        2: begin
          logic [31:0] packet;
          packet = {TYPE_WRITE, 6'h12, 8'($urandom), 16'($urandom)};
          ring_packet(packet, packet, 32'hFFFF_FFFF, data);
        end
        default: reg_write_expect(REG_CONFIG, 16'($urandom), 1'b1, "random traffic");
      endcase
    end
    push_unused_pairs($urandom_range(20, 4));
    if (stream_control) begin
      for (int index = 0; index < 6; index++)
        beat_queue.push_back({1'b0, 2'($urandom_range(3, 1)), 14'($urandom), 32'($urandom)});
    end
    source_drain(5000);
  endtask

  // Tests

  task automatic test_workload();
    play_case("workload");
    $display("FIGURE search_cycles %0d", worst_search_cycles);
    $display("FIGURE hypothesis_cycles %0d", worst_hypothesis_cycles);
    // The bench overrides no parameter, so the block has its default unit count.
    $display("FIGURE acs_units %0d", ACS_UNITS);
  endtask

  task automatic test_registers();
    logic [15:0] data;
    logic [7:0] queued_config;
    logic [7:0] unused_addresses[6] = '{8'h06, 8'h07, 8'h10, 8'h3F, 8'h80, 8'hFF};
    logic [5:0] other_stations[5] = '{6'h10, 6'h12, 6'h01, 6'h31, 6'h3F};

    // Check the reset values
    note("check group: reset values");
    reg_check(REG_ID, ID_VALUE, "reset value");
    reg_check(REG_CTRL, 16'h0, "reset value");
    reg_check(REG_CONFIG, 16'h0, "reset value");
    reg_check(REG_CELL_ID, 16'h0, "reset value");
    reg_check(REG_STATUS, 16'h0, "reset value");
    reg_check(REG_SCRATCH, 16'h0, "reset value");

    // Check unused addresses
    note("check group: unused addresses");
    foreach (unused_addresses[index]) begin
      reg_write_expect(unused_addresses[index], 16'hFFFF, 1'b1, "unused address");
      reg_check(unused_addresses[index], 16'h0, "unused address");
    end

    // Check read-only and partial fields
    note("check group: fields");
    reg_write_expect(REG_ID, 16'h1234, 1'b1, "identifier write");
    reg_write_expect(REG_CONFIG, 16'hFFFF, 1'b1, "configuration write");
    reg_write_expect(REG_CONFIG, 16'h5A3C, 1'b1, "configuration write");
    reg_write_expect(REG_CELL_ID, 16'hFFFF, 1'b1, "cell identity write");
    reg_write_expect(REG_CELL_ID, 16'hFEA5, 1'b1, "cell identity write");
    reg_write_expect(REG_SCRATCH, 16'hFFFF, 1'b1, "scratch write");
    reg_write_expect(REG_SCRATCH, 16'hA55A, 1'b1, "scratch write");
    reg_write_expect(REG_SCRATCH, 16'h5AA5, 1'b1, "scratch write");
    reg_write_expect(REG_STATUS, 16'hFFFF, 1'b1, "status write");
    reg_write_expect(REG_CTRL, 16'hFFFE, 1'b1, "control write without start");
    reg_check(REG_CONFIG, 16'h003C, "configuration read back");
    reg_check(REG_CELL_ID, 16'h00A5, "cell identity read back");
    reg_check(REG_SCRATCH, 16'h5AA5, "scratch read back");
    reg_check(REG_STATUS, 16'h0, "no error after accepted writes");

    // Write patterns to every register and read each back after writes to the others
    note("check group: register patterns");
    begin
      logic [15:0] patterns[$];
      patterns = '{16'hFFFF, 16'hAAAA, 16'h5555, 16'h0000};
      for (int position = 0; position < 16; position++) begin
        patterns.push_back(16'h0001 << position);
        patterns.push_back(~(16'h0001 << position));
      end
      foreach (patterns[index]) begin
        reg_write_expect(REG_CELL_ID, patterns[index], 1'b1, "cell identity pattern");
        reg_write_expect(REG_CONFIG, ~patterns[index], 1'b1, "configuration pattern");
        reg_write_expect(REG_SCRATCH, {patterns[index][7:0], patterns[index][15:8]}, 1'b1, "scratch pattern");
        reg_write_expect(REG_CTRL, patterns[index] & 16'hFFFE, 1'b1, "control pattern without start");
        reg_write_expect(REG_STATUS, patterns[index], 1'b1, "status pattern");
        reg_read(REG_CELL_ID, data);
        reg_read(REG_CONFIG, data);
        reg_read(REG_SCRATCH, data);
        reg_read(REG_CTRL, data);
        reg_read(REG_STATUS, data);
      end
      reg_write_expect(REG_SCRATCH, 16'h5AA5, 1'b1, "scratch write");
    end
    results_allowed = 1'b0;
    repeat (2000) @(negedge clk_core);
    reg_check(REG_STATUS, 16'h0, "no search without a start");

    // Forward packets of other stations and other types unchanged
    note("check group: forwarding");
    foreach (other_stations[index]) begin
      for (int kind = 0; kind < 4; kind++) begin
        logic [31:0] packet;
        packet = {2'(kind), other_stations[index], REG_SCRATCH, 16'($urandom)};
        ring_packet(packet, packet, 32'hFFFF_FFFF, data);
      end
    end
    for (int kind = 0; kind < 4; kind += 3) begin
      logic [31:0] packet;
      packet = {2'(kind), STATION, REG_SCRATCH, 16'h1111};
      ring_packet(packet, packet, 32'hFFFF_FFFF, data);
    end
    reg_check(REG_SCRATCH, 16'h5AA5, "scratch after foreign packets");

    // Discard short and long runs
    note("check group: short and long runs");
    for (int length = 1; length <= 9; length++) begin
      if (length != 4)
        ring_discarded({TYPE_WRITE, STATION, REG_SCRATCH, 16'h0F0F}, length, 1'b0);
    end
    reg_check(REG_SCRATCH, 16'h5AA5, "scratch after discarded runs");

    // Send packets with one idle cycle between them
    note("check group: back-to-back packets");
    begin
      longint start;
      ring_tag++;
      ring_drive({TYPE_WRITE, STATION, REG_SCRATCH, 16'h3C3C}, 4, 1'b0, start);
      ring_expected.push_back('{cycle: start + 6, beats: {TYPE_RESPONSE, STATION, REG_SCRATCH, 16'h3C3C},
                                mask: 32'hFFFF_FFFF, tag: ring_tag});
      ring_tag++;
      ring_drive({TYPE_READ, STATION, REG_SCRATCH, 16'h0}, 4, 1'b0, start);
      ring_expected.push_back('{cycle: start + 6, beats: {TYPE_RESPONSE, STATION, REG_SCRATCH, 16'h3C3C},
                                mask: 32'hFFFF_FFFF, tag: ring_tag});
      ring_tag++;
      ring_drive({TYPE_READ, 6'h22, REG_ID, 16'h7777}, 4, 1'b0, start);
      ring_expected.push_back('{cycle: start + 6, beats: {TYPE_READ, 6'h22, REG_ID, 16'h7777},
                                mask: 32'hFFFF_FFFF, tag: ring_tag});
      repeat (12) @(negedge ring_clk);
      if (ring_expected.size() != 0)
        fail("back-to-back packets were not all forwarded");
      ring_observed.delete();
      model_scratch = 16'h3C3C;
    end

    // Refuse writes while a start is pending
    note("check group: start during a search and refused writes");
    load_case("short");
    begin
      logic [47:0] word;
      push_until_search(word);
      source_drain(200000);
      reg_write_expect(REG_CONFIG, {8'h0, word[7:0]}, 1'b1, "search configuration");
      reg_write_expect(REG_CELL_ID, {7'h0, word[24:16]}, 1'b1, "search cell identity");
      results_allowed = 1'b1;
      reg_write_expect(REG_CTRL, 16'h0001, 1'b1, "first start");
      wait_results(1, SEARCH_TIMEOUT_CYCLES, "first result");
      start_acknowledged();

      // Change the configuration during the search, which must not see it
      reg_write_expect(REG_CONFIG, {8'h0, ~word[7:0]}, 1'b1, "configuration during a search");
      reg_write_expect(REG_CELL_ID, {7'h0, ~word[24:16]}, 1'b1, "cell identity during a search");

      // Queue a start whose LLR shift of 15 turns every soft bit of the window to 0.
      // The short case holds one repetition, so every sum is far below 2^15.
      if (!word[0])
        fail("short case: expected an NB-IoT search");
      queued_config = {4'hF, 3'(word[3:1] + 3'd3), 1'b1};
      reg_write_expect(REG_CONFIG, {8'h0, queued_config}, 1'b1, "configuration of the queued start");
      reg_write_expect(REG_CTRL, 16'h0001, 1'b1, "start during a search");
      for (int hypothesis = 0; hypothesis < 8; hypothesis++)
        expect_words[expect_length + hypothesis] = no_signal_result(queued_config, hypothesis);
      expect_words[expect_length + 8] = EXPECT_END;
      model_pending = 1'b1;
      pending_known = 1'b1;

      // Try writes while the start is pending
      reg_check(REG_STATUS, 16'h0009, "status with a pending start");
      reg_check(REG_CTRL, 16'h0001, "control with a pending start");
      reg_write_expect(REG_CONFIG, {8'h0, word[7:0]}, 1'b0, "configuration while a start is pending");
      reg_write_expect(REG_CELL_ID, 16'h01FF, 1'b0, "cell identity while a start is pending");
      reg_write_expect(REG_CTRL, 16'h0001, 1'b0, "start while a start is pending");
      reg_write_expect(REG_SCRATCH, 16'h6969, 1'b1, "scratch while a start is pending");
      reg_check(REG_STATUS, 16'h000B, "status after refused writes");
      reg_write_expect(REG_STATUS, 16'hFFFD, 1'b1, "status write without the error bit");
      reg_check(REG_STATUS, 16'h000B, "error bit is sticky");
      reg_write_expect(REG_STATUS, 16'h0002, 1'b1, "error bit clear");
      reg_check(REG_STATUS, 16'h0009, "error bit cleared");
      pending_known = 1'b0;

      // Collect both searches
      wait_results(expect_length, SEARCH_TIMEOUT_CYCLES, "search before the pending start");
      wait_results(expect_length + 8, SEARCH_TIMEOUT_CYCLES, "search of the pending start");
      results_allowed = 1'b0;
      status_idle();
      reg_check(REG_STATUS, 16'h0, "status after both searches");
      repeat (3000) @(negedge clk_core);
      note("start during a search: the running search kept its configuration, the queued one used its own");
    end
  endtask

  // Offset of a reset from the edge at which a start write takes effect
  task automatic start_then_reset(input bit core, input bit ring, input real offset_ns, input real length_ns);
    longint start;
    logic [15:0] data;
    ring_tag++;
    ring_drive({TYPE_WRITE, STATION, REG_CTRL, 16'h0001}, 4, 1'b0, start);

    // The write takes effect at the rising edge that ends the idle cycle
    @(posedge ring_clk);
    ring_expected.push_back('{cycle: start + 6, beats: {TYPE_RESPONSE, STATION, REG_CTRL, 16'h0},
                              mask: 32'hFFFF_FFFE, tag: ring_tag});
    #(offset_ns);
    reset_pulse(core, ring, length_ns);
    repeat (14) @(negedge ring_clk);
    if (!ring && ring_expected.size() != 0)
      fail("start write was not answered");
    ring_observed.delete();
    ring_expected.delete();
    pending_known = 1'b0;
    busy_known = 1'b0;
  endtask

  // Queue the short case's beats up to its search and return the search command
  task automatic push_until_search(output logic [47:0] command);
    int index;
    index = 0;
    while (stream_words[index][47:32] != 16'hFFFE) begin
      if (stream_words[index][47:32] == 16'hFFFD)
        beat_queue.push_back({1'b1, 32'h0, stream_words[index][15:0]});
      else if (stream_words[index][47:36] == 12'hFFF)
        fail("short case: expected only beats and gaps before its search");
      else
        source_push(stream_words[index]);
      index++;
    end
    command = stream_words[index];
    if (stream_words[index + 1][47:32] != 16'hFFFF || search_size(0) != expect_length)
      fail("short case: expected one search at the end of the stream");
    last_search_first = 0;
    last_search_config = command[7:0];
    last_search_cell_id = command[24:16];
  endtask

  // Sweep a reset over the start handshake
  task automatic handshake_sweep(input bit core, input bit ring, input int points);
    real offset;
    logic [15:0] data;
    logic [47:0] command;
    load_case("short");
    push_until_search(command);
    source_drain(200000);
    for (int point = 0; point < points; point++) begin
      offset = 1.0 + point * (SWEEP_NS / points) + ($urandom_range(99) / 100.0);
      reg_write_expect(REG_CONFIG, {8'h0, command[7:0]}, 1'b1, "sweep configuration");
      reg_write_expect(REG_CELL_ID, {7'h0, command[24:16]}, 1'b1, "sweep cell identity");
      results_allowed = 1'b0;
      start_then_reset(core, ring, offset, RESET_MIN_NS);
      #(SETTLE_NS);
      reg_read_raw(REG_STATUS, data);

      // Allow a refused start only where the core reset came before the write could take effect
      if (data[1] && (ring || offset > 45.0))
        fail($sformatf("error bit set after a reset %0.1f ns into a start", offset));
      if (data[1]) begin
        note($sformatf("sweep point %0.1f ns: start refused", offset));
        reg_write_expect(REG_STATUS, 16'h0002, 1'b1, "error clear");
      end
      if (data[3:2] != 2'b00)
        fail($sformatf("status 0x%04h after a reset %0.1f ns into a start", data, offset));
      if (core && data[0])
        fail($sformatf("busy after a core reset %0.1f ns into a start", offset));
      if (data[0]) begin
        // The core captured the start before the ring reset, so it runs the search.
        note($sformatf("sweep point %0.1f ns: start captured, the search runs", offset));
        results_allowed = 1'b1;
        result_index = 0;
        wait_results(1, SEARCH_TIMEOUT_CYCLES, "first result of a search captured before a ring reset");
        core_reset(RESET_MIN_NS);
        push_until_search(command);
        source_drain(200000);
      end else begin
        reg_check(REG_CTRL, 16'h0, "start dropped by the reset");
        repeat (200) @(negedge clk_core);
      end
      status_idle();
    end
    note($sformatf("handshake sweep of %0d points passed", points));
  endtask

  // Check that every register is back at its reset value
  task automatic check_ring_registers_reset(input string what);
    reg_check(REG_ID, ID_VALUE, what);
    reg_check(REG_CONFIG, 16'h0, what);
    reg_check(REG_CELL_ID, 16'h0, what);
    reg_check(REG_SCRATCH, 16'h0, what);
    reg_check(REG_CTRL, 16'h0, what);
  endtask

  // Play the beats of the short case up to a count, then reset the core
  task automatic reset_core_mid_stream();
    int limit;
    load_case("short");
    limit = $urandom_range(stream_length - 1, 1);
    for (int index = 0; index < limit; index++) begin
      if (stream_words[index][47:36] != 12'hFFF)
        source_push(stream_words[index]);
    end
    while (beats_taken == 0 || beat_queue.size() > limit / 2)
      @(negedge clk_core);
    note($sformatf("core reset during the stream, %0d beats left", beat_queue.size()));
    core_reset(RESET_MIN_NS);
  endtask

  // Start the short case's search and reset in the middle of it
  task automatic short_search_with_reset(input bit core, input bit ring, input bit queue_start);
    int stop;
    logic [47:0] word;
    logic [15:0] data;
    load_case("short");
    push_until_search(word);
    source_drain(200000);
    stop = $urandom_range(search_size(0) - 3, 1);
    reg_write_expect(REG_CONFIG, {8'h0, word[7:0]}, 1'b1, "search configuration");
    reg_write_expect(REG_CELL_ID, {7'h0, word[24:16]}, 1'b1, "search cell identity");
    results_allowed = 1'b1;
    reg_write_expect(REG_CTRL, 16'h0001, 1'b1, "search start");
    wait_results(stop, SEARCH_TIMEOUT_CYCLES, "results before the reset");
    start_acknowledged();
    if (queue_start)
      reg_write_expect(REG_CTRL, 16'h0001, 1'b1, "start during a search");
    repeat ($urandom_range(400)) @(negedge clk_core);

    // Cut a ring packet with a ring reset
    if (ring) begin
      fork
        begin
          longint start;
          ring_drive({TYPE_WRITE, STATION, REG_SCRATCH, 16'hBEEF}, 4, 1'b0, start);
        end
        begin
          wait (ring_in_valid === 1'b1);
          repeat (1 + $urandom_range(2)) @(posedge ring_clk);
          #(5.0 + $urandom_range(30));
          note($sformatf("%s reset in mid-search after %0d results", core ? "both" : "ring", result_index));
          reset_pulse(core, 1'b1, RESET_MIN_NS);
        end
      join
    end else begin
      note($sformatf("core reset in mid-search after %0d results", result_index));
      core_reset(RESET_MIN_NS);
    end
    if (core) begin
      source_clear();
      repeat (3000) @(negedge clk_core);
      status_idle();
      reg_check(REG_STATUS, 16'h0, "status after a core reset in mid-search");
      if (queue_start)
        reg_check(REG_CTRL, 16'h0, "pending start dropped by the core reset");
    end else begin
      // The search goes on and its remaining results must still arrive.
      reg_check(REG_STATUS, 16'h0001, "status after a ring reset in mid-search");
      check_ring_registers_reset("registers after a ring reset in mid-search");
      wait_results(expect_length, SEARCH_TIMEOUT_CYCLES, "results after a ring reset");
      results_allowed = 1'b0;
      repeat (3000) @(negedge clk_core);
      status_idle();
      reg_check(REG_STATUS, 16'h0, "no search from a start dropped by the ring reset");
    end
  endtask

  // Hold the first beat at the port across a reset, write as early as allowed, then search
  task automatic first_access(input bit core, input bit ring);
    logic [47:0] command;
    bit accepted;
    load_case("short");
    note("reset with the first beat offered and a write at the release");
    fork
      reset_pulse(core, ring, RESET_MIN_NS);
      begin
        #(1.0);
        source_clear();
        push_until_search(command);
      end
      begin
        if (ring) begin
          wait (rst_ring_n === 1'b0);
          wait (rst_ring_n === 1'b1);
        end else begin
          #(RESET_MIN_NS - 150.0);
        end
        reg_write(REG_CONFIG, {8'h0, ~model_config}, accepted);
        note($sformatf("configuration write at the release was %s", accepted ? "accepted" : "refused"));
      end
    join
    status_idle();
    if (model_error)
      reg_write_expect(REG_STATUS, 16'h0002, 1'b1, "error clear");
    source_drain(200000);
    run_search(command[7:0], command[24:16]);
    results_allowed = 1'b0;
  endtask

  // Sweep a configuration write over a core reset, from its assertion past its release
  task automatic release_write_sweep(input int points);
    real offset;
    bit accepted;
    int refused;
    logic [15:0] data;
    refused = 0;
    for (int point = 0; point < points; point++) begin
      offset = -200.0 + point * ((SWEEP_NS + 200.0) / points) + ($urandom_range(99) / 10.0);
      fork
        begin
          #(offset < 0.0 ? -offset : 0.0);
          reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
        end
        begin
          #(offset > 0.0 ? offset : 0.0);
          outcome_open = 1'b1;
          reg_write(REG_CONFIG, {8'h0, ~model_config}, accepted);
          outcome_open = 1'b0;
        end
      join
      status_idle();
      if (!accepted) begin
        refused++;
        reg_read(REG_STATUS, data);
        reg_write_expect(REG_STATUS, 16'h0002, 1'b1, "error clear");
      end
    end
    note($sformatf("write sweep over the core reset: %0d of %0d writes refused", refused, points));
  endtask

  task automatic core_reset_long();
    longint taken;
    note("long core reset: refused writes and status");
    results_allowed = 1'b0;
    avoid_clock_edges();
    rst_core_n = 1'b0;
    core_reset_change_ns = $realtime;
    source_clear();
    beat_queue.push_back({1'b0, 16'h0, 32'h1234_5678});
    taken = beats_taken;
    #(SETTLE_NS);
    model_pending = 1'b0;
    model_busy = 1'b0;
    pending_known = 1'b1;
    busy_known = 1'b1;
    reg_check(REG_STATUS, 16'h0004, "status in core reset");
    reg_write_expect(REG_CONFIG, 16'h0013, 1'b0, "configuration in core reset");
    reg_write_expect(REG_CELL_ID, 16'h0013, 1'b0, "cell identity in core reset");
    reg_write_expect(REG_CTRL, 16'h0001, 1'b0, "start in core reset");
    reg_write_expect(REG_CTRL, 16'h0000, 1'b1, "control write without start in core reset");
    reg_write_expect(REG_SCRATCH, 16'h1357, 1'b1, "scratch in core reset");
    reg_check(REG_STATUS, 16'h0006, "status after refused writes in core reset");
    reg_write_expect(REG_STATUS, 16'h0002, 1'b1, "error clear in core reset");
    reg_check(REG_STATUS, 16'h0004, "error cleared in core reset");
    if (beats_taken != taken)
      fail("a beat was taken during the core reset");
    avoid_clock_edges();
    rst_core_n = 1'b1;
    core_reset_change_ns = $realtime;
    source_clear();
    status_idle();
    reg_check(REG_STATUS, 16'h0, "status after the core reset");
    repeat (3000) @(negedge clk_core);
    reg_check(REG_STATUS, 16'h0, "no search after a start refused in reset");
  endtask

  task automatic test_reset_core();
    note("check group: random start state");
    random_traffic(1'b1);
    core_reset(RESET_MIN_NS);
    status_idle();
    core_reset_long();
    note("check group: core reset during the stream");
    reset_core_mid_stream();
    status_idle();
    note("check group: core reset in mid-search");
    short_search_with_reset(1'b1, 1'b0, 1'b0);
    note("check group: core reset drops a pending start");
    short_search_with_reset(1'b1, 1'b0, 1'b1);
    note("check group: access in the first cycles after a core reset");
    release_write_sweep(40);
    first_access(1'b1, 1'b0);
    note("check group: core reset over the start handshake");
    handshake_sweep(1'b1, 1'b0, 80);
    note("check group: fresh search after the core resets");
    random_traffic(1'b1);
    core_reset(RESET_MIN_NS);
    status_idle();
    play_case("short");
  endtask

  // Packets near a ring reset release
  task automatic ring_release_packets();
    logic [15:0] data;
    longint start;
    note("ring reset with a run across the release");

    // Send a run of beats that covers the whole reset
    fork
      ring_drive({TYPE_WRITE, STATION, REG_SCRATCH, 16'hDEAD}, 12, 1'b1, start);
      begin
        repeat (3) @(posedge ring_clk);
        #(7.0);
        reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
      end
    join
    repeat (12) @(negedge ring_clk);
    reg_check(REG_SCRATCH, 16'h0, "run across a ring reset release");

    // Send packets in the first cycles after the release
    for (int delay = 0; delay < 2; delay++) begin
      note($sformatf("packet %0d cycles after the ring reset release", delay));

      // Release early in a ring cycle, so that the first beat meets the first or second edge
      @(posedge ring_clk);
      #(7.0);
      reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
      repeat (delay) @(negedge ring_clk);
      ring_discarded({TYPE_WRITE, STATION, REG_SCRATCH, 16'hDEAD}, 4, 1'b1);
      reg_check(REG_SCRATCH, 16'h0, "packet before the ring master's wait ended");
    end

    // Send a packet as early as allowed
    note("packet as early as allowed after the ring reset release");
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    reg_write_expect(REG_SCRATCH, 16'hC0DE, 1'b1, "first packet after the ring reset");
    reg_check(REG_SCRATCH, 16'hC0DE, "first packet after the ring reset");

    // Complete a packet inside a long reset
    note("complete packet while the station is in reset");
    fork
      begin
        repeat (2) @(posedge ring_clk);
        reset_pulse(1'b0, 1'b1, 400.0);
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_drive({TYPE_WRITE, STATION, REG_SCRATCH, 16'hF00D}, 4, 1'b1, start);
      end
    join
    reg_check(REG_SCRATCH, 16'h0, "packet during the ring reset");

    // Cut a forwarded packet
    note("ring reset while a packet is forwarded");
    reg_write_expect(REG_SCRATCH, 16'h4321, 1'b1, "scratch");
    ring_cut_runs = 0;
    ring_drive({TYPE_READ, STATION, REG_SCRATCH, 16'h0}, 4, 1'b0, start);
    while (ring_cycle < start + 7)
      @(negedge ring_clk);
    #(3.0);
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    repeat (12) @(negedge ring_clk);
    if (ring_cut_runs != 1)
      fail("the forwarded packet was not cut by the ring reset");
    reg_check(REG_SCRATCH, 16'h0, "scratch after the ring reset");
  endtask

  task automatic test_reset_ring();
    note("check group: random start state");
    random_traffic(1'b0);
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    check_ring_registers_reset("registers after a ring reset");
    note("check group: ring reset near the release");
    ring_release_packets();
    note("check group: ring reset in mid-search and mid-packet");
    random_traffic(1'b0);
    short_search_with_reset(1'b0, 1'b1, 1'b0);
    note("check group: ring reset drops a pending start");
    short_search_with_reset(1'b0, 1'b1, 1'b1);
    note("check group: ring reset over the start handshake");
    handshake_sweep(1'b0, 1'b1, 64);
    note("check group: fresh search after the ring resets");
    core_reset(RESET_MIN_NS);
    status_idle();
    play_case("short");
  endtask

  task automatic test_reset_both();
    logic [15:0] data;
    note("check group: both resets from random states");
    for (int round = 0; round < 4; round++) begin
      random_traffic(1'b1);
      reset_pulse(1'b1, 1'b1, RESET_MIN_NS);
      source_clear();
      status_idle();
      reg_check(REG_STATUS, 16'h0, "status after both resets");
      check_ring_registers_reset("registers after both resets");
    end
    note("check group: both resets with offsets");
    for (int round = 0; round < 4; round++) begin
      real lead;
      lead = $urandom_range(120);
      fork
        reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
        begin
          #(lead);
          reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
        end
      join
      source_clear();
      status_idle();
      reg_check(REG_STATUS, 16'h0, "status after overlapping resets");
    end
    note("check group: both resets in mid-search and mid-packet");
    short_search_with_reset(1'b1, 1'b1, 1'b1);
    note("check group: both resets over the start handshake");
    handshake_sweep(1'b1, 1'b1, 40);
    note("check group: access in the first cycles after both resets and a fresh search");
    random_traffic(1'b1);
    first_access(1'b1, 1'b1);
  endtask

  // Stream bursts of RE pairs, each after one disturbance, and measure the rate
  // The pairs cycle through the 32 words that no window uses, so no odd beat addresses a word still
  // being written. The stream must then run at one beat a cycle, apart from a few cycles that the
  // disturbance may cost, since the unit reads at most one word every second cycle.
  task automatic check_stream_rate(input int bursts, input int pairs, input int allowed);
    int index;
    int kind;
    int position;
    int worst;
    index = 960;
    worst = 0;
    beat_queue.push_back({1'b0, 16'h7000, 32'($urandom)});
    source_drain(100);
    for (int burst = 0; burst < bursts; burst++) begin
      kind = $urandom_range(3);
      position = $urandom_range(5);
      for (int pair = 0; pair < pairs; pair++) begin
        for (int half = 0; half < 2; half++) begin
          // Insert the disturbance: idle cycles, an ignored beat or a subframe start
          if (2 * pair + half == position) begin
            case (kind)
              0: beat_queue.push_back({1'b1, 32'h0, 16'($urandom_range(3, 1))});
              1: beat_queue.push_back({1'b0, 2'b10 + 2'($urandom_range(1)), 14'($urandom), 32'($urandom)});
              default: beat_queue.push_back({1'b0, 16'h4000, 16'h0, 16'($urandom)});
            endcase
          end
          beat_queue.push_back({1'b0, 6'b0, 10'(index + half), 32'($urandom)});
        end
        index = (index == 1022) ? 960 : index + 2;
      end
      stream_wait_cycles = 0;
      stream_counting = 1'b1;
      source_drain(4 * pairs + 100);
      stream_counting = 1'b0;
      if (stream_wait_cycles > worst)
        worst = stream_wait_cycles;
      if (stream_wait_cycles > allowed)
        fail($sformatf("stream rate: burst %0d of %0d RE pairs after disturbance %0d waited %0d cycles for sym_ready, more than %0d",
                       burst, pairs, kind, stream_wait_cycles, allowed));
    end
    note($sformatf("stream rate: %0d bursts of %0d RE pairs, at most %0d cycles of wait each", bursts, pairs, worst));
  endtask

  task automatic test_backpressure();
    // Leave the block idle after reset so that every clock gate closes
    note("check group: idle after reset");
    repeat (3000) @(negedge clk_core);
    note("check group: RE stream rate");

    // Allow four cycles of wait in each burst of 200 beats, a rate of 98%
    // A disturbance moves the odd beats against the buffer writes, which can cost a stall or two.
    check_stream_rate(16, 100, 4);
    source_gap_percent = 30;
    ready_percent = 40;
    beats_during_search = 1'b1;
    note("check group: symbol gaps, random res_ready and traffic into unused words");
    play_case("masks");
    note("check group: results held for a long time");
    ready_hold_low = 1'b1;
    fork
      repeat_last_search();
      begin
        repeat (12000) @(negedge clk_core);
        ready_hold_low = 1'b0;
      end
    join
    results_allowed = 1'b0;
    play_case("equal_split");
  endtask

  // Main

  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    ring_offset_ns = 3.1 + 2.3 * (seed % 7) + 0.37 * (seed % 5);
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns, ring_clk offset %0.2f ns", test_name, seed,
                   period_ns, ring_offset_ns));

    // Start the clocks
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(ring_offset_ns);
        forever begin
          #(RING_PERIOD_NS / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    // Arm the watchdog at about four times the run's simulated length
    case (test_name)
      "reset_core", "reset_ring", "reset_both", "backpressure": limit_ns = 4.0e6;
      default: limit_ns = 2.0e6;
    endcase
    fork
      begin
        #(limit_ns);
        fail("watchdog expired");
      end
    join_none

    power_on();
    case (test_name)
      "workload": test_workload();
      "nbiot_offsets": play_case("nbiot_offsets");
      "ltem_offsets": begin
        oldest_plus_four = 1'b1;
        play_case("ltem_offsets");
      end
      "fullscale": play_case("fullscale");
      "second_best": begin
        play_case("second_best");
        play_case("mutant_hunt");
      end
      "masks": begin
        play_case("masks");
        core_reset(RESET_MIN_NS);
        status_idle();
        play_case("nosignal");
        core_reset(RESET_MIN_NS);
        status_idle();
        play_case("equal_split");
      end
      "registers": test_registers();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("test %s done: %0d results checked, %0d searches", test_name, results_checked, searches_done));
    $display("BENCH PASS");
    $finish;
  end

endmodule
