// Axinite-ME top-level testbench

`timescale 1ns/1ps

module axinite_tb;

  import axinite_model::*;
  import axinite_stimulus::*;

  localparam real CORE_PERIOD = 0.84175;
  localparam real REF_PERIOD = 1.25;
  localparam real REF_RESET_MINIMUM = 5.0;
  localparam int MAX_ERRORS = 20;
  localparam int SUBBLOCK_STEP = 6;
  localparam int ROUND_CYCLES = 16 * SUBBLOCK_STEP;
  localparam int START_LATENCY = 24;
  localparam int RESULT_LATENCY = 32;
  localparam int COST_RETURN_LIMIT = 30;
  localparam int COST_SELECT_TO_RESULT = 4;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic ref_clk;
  logic ref_rst_n;
  logic candidate_valid;
  logic candidate_ready;
  logic [127:0] candidate_data;
  logic reference_valid;
  logic reference_ready;
  logic [127:0] reference_data;
  logic original_valid;
  logic original_ready;
  logic [159:0] original_data;
  logic result_valid;
  logic result_ready;
  logic [63:0] result_data;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Design
  axinite_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ref_clk         (ref_clk),
    .ref_rst_n       (ref_rst_n),
    .candidate_valid (candidate_valid),
    .candidate_ready (candidate_ready),
    .candidate_data  (candidate_data),
    .reference_valid (reference_valid),
    .reference_ready (reference_ready),
    .reference_data  (reference_data),
    .original_valid  (original_valid),
    .original_ready  (original_ready),
    .original_data   (original_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real core_period;
  real ref_start;

  // Bench state
  unit_model model;
  random_stream random;
  random_stream core_random;
  random_stream ref_random;
  longint core_edge;
  longint ref_edge;
  realtime core_edge_time;
  realtime ref_edge_time;
  int errors;
  bit monitors_on;
  longint watchdog_limit;
  longint quiet_edges;
  bit [7:0] next_tag;
  int core_resets;
  int ref_resets;

  // Streams
  logic [127:0] candidate_beats [$];
  logic [159:0] original_beats [$];
  window_data source_windows [$];
  int source_index;
  int source_limit;
  bit source_restart;
  window_data presented_window;
  int presented_index;
  int candidate_stall;
  int original_stall;
  int reference_stall;
  int result_stall;
  bit candidate_pause;
  bit original_pause;
  bit reference_pause;
  bit candidate_hold;
  bit original_hold;
  bit reference_hold;
  bit result_force_low;
  bit result_force_high;
  bit scramble;
  int rows_to_skip;
  bit ref_taken_last;

  // Results
  longint result_start_edge;
  bit result_valid_previous;
  bit result_taken_previous;
  bit result_waiting;
  logic [63:0] result_waiting_data;
  int results_checked;
  int results_seen;
  longint result_edges [$];
  longint result_input_edges [$];
  longint result_transfer_edges [$];
  logic [63:0] result_values [$];
  int result_rounds [$];

  // Reset watches
  bit core_release_watch;
  int core_release_edges;
  bit candidate_ready_seen;
  bit original_ready_seen;
  bit reference_release_watch;
  int reference_release_edges;
  int ref_edges_in_core_reset;

  // Counters
  longint reference_words_taken;
  longint reference_discarded;
  int windows_done;
  longint window_complete_ref_edge;
  int words_after_complete;
  int candidates_taken;
  int rows_taken;
  int reference_blocked_run;
  int reference_long_stalls;

  // Hold test ports in functional mode
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  // Drive core_clk, period from +period_ns
  initial begin
    realtime next_edge;
    core_period = CORE_PERIOD;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.5f ns", core_period);
    core_clk = 1'b0;
    next_edge = core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge = next_edge + core_period / 2.0;
    end
  end

  // Drive ref_clk, phase from the seed
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    ref_start = 0.2 + 0.0371 * real'(phase_seed % 29);
    ref_clk = 1'b0;
    #(ref_start);
    forever begin
      ref_clk = 1'b1;
      #(REF_PERIOD / 2.0);
      ref_clk = 1'b0;
      #(REF_PERIOD / 2.0);
    end
  end

  // Minimum core_rst_n length
  function automatic real core_reset_minimum();
    return (4.0 * core_period > 4.0 * REF_PERIOD) ? 4.0 * core_period : 4.0 * REF_PERIOD;
  endfunction

  // Report an error
  function automatic void report_error(string text);
    errors++;
    $display("ERROR [core %0d, %0.3f ns] %s", core_edge, $realtime, text);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Check a result
  function automatic void take_result();
    string note;
    coding_unit unit;
    longint valid_edge;
    longint earliest;
    bit matched;
    string verdict;
    if (!core_rst_n) begin
      report_error("result transferred during core_rst_n");
      return;
    end
    valid_edge = result_start_edge;
    model.last_unit = null;
    matched = model.check_result(result_data, note);
    unit = model.last_unit;
    results_seen++;
    verdict = "";
    if (!matched)
      verdict = "  MISMATCH";
    $display("[core %0d] result %0d tag %02h valid %b no_window %b hypothesis %0d cost %0d satd %0d%s",
             core_edge, results_seen, result_data[61:54], result_data[63], result_data[62],
             result_data[53:48], result_data[47:24], result_data[23:0], verdict);
    if (!matched)
      report_error($sformatf("result %016h: %s", result_data, note));
    if (unit == null)
      return;
    if (matched)
      results_checked++;
    result_edges.push_back(valid_edge);
    result_input_edges.push_back(unit.last_input_edge);
    result_transfer_edges.push_back(core_edge);
    result_values.push_back(result_data);
    result_rounds.push_back(unit.rounds());
    if (!result_data[62]) begin
      earliest = unit.last_input_edge + START_LATENCY + unit.rounds() * ROUND_CYCLES - SUBBLOCK_STEP + RESULT_LATENCY;
      if (valid_edge < earliest)
        report_error($sformatf("result of tag %02h valid at edge %0d, before the earliest edge %0d its inputs allow",
                               result_data[61:54], valid_edge, earliest));
    end
  endfunction

  bit configuration_waiting;

  function automatic void take_candidate();
    if (!core_rst_n) begin
      report_error("candidate beat accepted during core_rst_n");
      return;
    end
    // A configuration that finds four held may wait in the one-packet input
    // register, and nothing more may be accepted until one is released.
    if (configuration_waiting) begin
      if (model.configurations_held() >= 4)
        report_error($sformatf("packet accepted behind a configuration that waits for a free version (CU:version%s)",
                               model.held_summary()));
      configuration_waiting = 0;
    end
    if (candidate_data[127] && model.configurations_held() >= 4)
      configuration_waiting = 1;
    model.take_candidate(candidate_data, core_edge);
    candidates_taken++;
  endfunction

  function automatic void take_original();
    if (!core_rst_n) begin
      report_error("original row accepted during core_rst_n");
      return;
    end
    // Rows may leave the store when their CU finishes, before its result transfers. At most two
    // finished results wait, so rows of six CUs without a transferred result mean an overflow.
    if (model.rows_held() >= 96)
      report_error("original row accepted while the rows of six CUs without a transferred result are held");
    model.take_original(original_data, core_edge);
    rows_taken++;
  endfunction

  // Monitor, score and drive the core side
  always @(posedge core_clk) begin
    bit candidate_taken;
    bit original_taken;
    bit result_taken;
    bit stall;
    core_edge = core_edge + 1;
    core_edge_time = $realtime;
    candidate_taken = candidate_valid && candidate_ready;
    original_taken = original_valid && original_ready;
    result_taken = result_valid && result_ready;

    if (monitors_on) begin
      if ($isunknown({candidate_ready, original_ready, result_valid}))
        report_error($sformatf("unknown handshake output: candidate_ready %b original_ready %b result_valid %b",
                               candidate_ready, original_ready, result_valid));
      if (!core_rst_n && (candidate_ready || original_ready || result_valid))
        report_error($sformatf("core port open during core_rst_n: candidate_ready %b original_ready %b result_valid %b",
                               candidate_ready, original_ready, result_valid));
      if (result_valid && $isunknown(result_data))
        report_error("unknown result_data while result_valid");
      if (result_waiting && core_rst_n) begin
        if (!result_valid)
          report_error("result_valid fell before its transfer");
        else if (result_data !== result_waiting_data)
          report_error($sformatf("result_data changed before its transfer: %016h to %016h",
                                 result_waiting_data, result_data));
      end
      if (core_release_watch) begin
        core_release_edges++;
        if (candidate_ready)
          candidate_ready_seen = 1;
        if (original_ready)
          original_ready_seen = 1;
        if (candidate_ready_seen && original_ready_seen) begin
          core_release_watch = 0;
        end else if (core_release_edges >= 5) begin
          report_error("candidate_ready or original_ready still low 4 cycles after core_rst_n rose");
          core_release_watch = 0;
        end
      end
    end

    // A result is valid at the first edge that samples result_valid high, the edge counting of
    // the start and result latencies of the interface.
    if (result_valid && (!result_valid_previous || result_taken_previous))
      result_start_edge = core_edge;

    if (result_taken)
      take_result();
    if (candidate_taken)
      take_candidate();
    if (original_taken)
      take_original();

    // Check watchdogs
    if (candidate_taken || original_taken || result_taken || ref_taken_last)
      quiet_edges = 0;
    else
      quiet_edges++;
    if (quiet_edges > 12000) begin
      report_error("no transfer on any port for 12000 cycles");
      $display("BENCH FAIL");
      $finish;
    end
    if (core_edge > watchdog_limit) begin
      report_error($sformatf("watchdog: run longer than %0d cycles", watchdog_limit));
      $display("BENCH FAIL");
      $finish;
    end

    result_valid_previous = result_valid && core_rst_n;
    result_taken_previous = result_taken;
    result_waiting = monitors_on && core_rst_n && result_valid && !result_ready;
    result_waiting_data = result_data;

    // Drive candidates
    stall = core_random.percent(candidate_stall);
    if (!candidate_valid || candidate_taken) begin
      if (candidate_beats.size() > 0 && !candidate_pause && (candidate_hold || !stall)) begin
        candidate_valid <= 1'b1;
        candidate_data <= candidate_beats.pop_front();
      end else begin
        candidate_valid <= 1'b0;
        candidate_data <= scene::noise_word(core_random);
      end
    end

    // Drive original rows
    stall = core_random.percent(original_stall);
    if (!original_valid || original_taken) begin
      if (original_beats.size() > 0 && !original_pause && (original_hold || !stall)) begin
        original_valid <= 1'b1;
        original_data <= original_beats.pop_front();
      end else begin
        original_valid <= 1'b0;
        original_data <= {scene::noise_word(core_random), 32'h0};
      end
    end

    // Drive result_ready
    if (result_force_low)
      result_ready <= 1'b0;
    else if (result_force_high)
      result_ready <= 1'b1;
    else
      result_ready <= !core_random.percent(result_stall);
  end

  // Monitor and drive the reference side
  always @(posedge ref_clk) begin
    bit reference_taken;
    bit stall;
    ref_edge = ref_edge + 1;
    ref_edge_time = $realtime;
    reference_taken = reference_valid && reference_ready;
    ref_taken_last = reference_taken;

    // Count words that waited behind a full crossing buffer and two taken windows
    if (reference_valid && !reference_ready && ref_rst_n && core_rst_n)
      reference_blocked_run++;
    if (reference_taken) begin
      if (reference_blocked_run >= 200)
        reference_long_stalls++;
      reference_blocked_run = 0;
    end

    if (monitors_on) begin
      if ($isunknown(reference_ready))
        report_error("unknown reference_ready");
      if (!ref_rst_n && reference_ready)
        report_error("reference_ready high during ref_rst_n");
      if (!core_rst_n)
        ref_edges_in_core_reset++;
      else
        ref_edges_in_core_reset = 0;
      if (ref_edges_in_core_reset >= 4 && reference_ready)
        report_error("reference_ready still high three ref_clk edges after core_rst_n fell");
      if (reference_release_watch) begin
        reference_release_edges++;
        if (reference_ready) begin
          reference_release_watch = 0;
        end else if (reference_release_edges >= 13) begin
          report_error("reference_ready still low 12 ref_clk cycles after the resets ended");
          reference_release_watch = 0;
        end
      end
    end

    if (reference_taken) begin
      if (!ref_rst_n) begin
        report_error("reference word accepted during ref_rst_n");
      end else if (!core_rst_n) begin
        reference_discarded++;
      end else begin
        reference_words_taken++;
        if (model.take_reference(reference_data)) begin
          windows_done++;
          window_complete_ref_edge = ref_edge;
          words_after_complete = 0;
        end else begin
          words_after_complete++;
        end
      end
      if (!source_restart && source_windows.size() > 0 && source_windows[0] == presented_window) begin
        source_index = presented_index + 1;
        if (source_index == 192) begin
          void'(source_windows.pop_front());
          source_index = 0;
        end
      end
    end

    // Send window words
    stall = ref_random.percent(reference_stall);
    if (!reference_valid || reference_taken) begin
      if (source_restart) begin
        source_index = 0;
        source_restart = 0;
      end
      if (source_windows.size() > 0 && !reference_pause && (source_limit < 0 || source_index < source_limit) &&
          (reference_hold || !stall)) begin
        logic [127:0] word;
        word = arithmetic::reference_word(source_windows[0], source_index);
        if (source_index != 0)
          word[126:120] = 7'(ref_random.next());
        presented_window = source_windows[0];
        presented_index = source_index;
        reference_valid <= 1'b1;
        reference_data <= word;
      end else begin
        reference_valid <= 1'b0;
        reference_data <= scene::noise_word(ref_random);
      end
    end
  end

  // Queue stream beats
  function automatic void push_candidate(logic [127:0] beat);
    if (scramble)
      candidate_beats.push_back(scene::scramble_reserved(random, beat));
    else
      candidate_beats.push_back(beat);
  endfunction

  function automatic void submit_candidates(cu_plan plan);
    foreach (plan.leading[n])
      push_candidate(plan.leading[n]);
    push_candidate(plan.candidate_beat(0));
    if (plan.two) begin
      foreach (plan.between[n])
        push_candidate(plan.between[n]);
      push_candidate(plan.candidate_beat(1));
    end
  endfunction

  function automatic void submit_rows(cu_plan plan);
    for (int r = 0; r < 16; r++) begin
      if (rows_to_skip > 0)
        rows_to_skip--;
      else
        original_beats.push_back(plan.original_row(r));
    end
  endfunction

  function automatic void submit_window(cu_plan plan);
    source_windows.push_back(plan.window);
  endfunction

  function automatic void submit(cu_plan plan);
    submit_candidates(plan);
    submit_rows(plan);
    submit_window(plan);
  endfunction

  function automatic cu_plan new_plan(bit two);
    cu_plan plan;
    plan = scene::natural_plan(random, next_tag, two, 6, random.between(0, 20), 6);
    next_tag++;
    return plan;
  endfunction

  function automatic logic [127:0] settings_packet(int lambda, bit [7:0] direction_enable, bit [3:0] distance_enable,
                                                   int d0, int d1, int d2, int d3);
    int distance [4];
    distance[0] = d0;
    distance[1] = d1;
    distance[2] = d2;
    distance[3] = d3;
    return arithmetic::configuration_packet(lambda, direction_enable, distance_enable, distance);
  endfunction

  function automatic configuration settings_of(logic [127:0] packet);
    configuration settings;
    settings = new();
    settings.load(packet);
    return settings;
  endfunction

  // Complete the CU that a candidate beat held through a core reset opens
  function automatic void adopt_held_candidate();
    cu_plan plan;
    if (!candidate_valid || candidate_data[127])
      return;
    plan = new();
    plan.tag = candidate_data[123:116];
    plan.two = candidate_data[125];
    plan.window_dx = int'($signed(candidate_data[115:108]));
    plan.window_dy = int'($signed(candidate_data[107:100]));
    plan.candidate_list[0] = new();
    plan.candidate_list[0].load(candidate_data);
    plan.candidate_list[1] = scene::affine_near(random, plan.candidate_list[0].mv[0], plan.candidate_list[0].mv[1], 12);
    plan.window = new();
    plan.window.tag = plan.tag[6:0];
    scene::smooth_texture(random, plan.window, 10);
    scene::motion_original(random, plan, plan.candidate_list[0], 0, 0, 8);
    if (plan.two)
      push_candidate(plan.candidate_beat(1));
    submit_rows(plan);
    submit_window(plan);
    next_tag = plan.tag + 1;
    $display("[core %0d] beat held through the reset opens CU %02h", core_edge, plan.tag);
  endfunction

  // Wait for clock edges
  task automatic core_step(int count);
    repeat (count)
      @(posedge core_clk);
    #0.1;
  endtask

  task automatic ref_step(int count);
    repeat (count)
      @(posedge ref_clk);
    #0.1;
  endtask

  // Keep reset edges clear of clock edges
  task automatic avoid_edges();
    bit near;
    near = 1;
    while (near) begin
      realtime now;
      now = $realtime;
      near = (now - core_edge_time < 0.02) || (core_edge_time + core_period - now < 0.02) ||
             (now - ref_edge_time < 0.02) || (ref_edge_time + REF_PERIOD - now < 0.02);
      if (near)
        #0.017;
    end
  endtask

  // Wait for an accepted word, then the offset
  task automatic after_word(real offset);
    do begin
      @(posedge ref_clk);
      #0.001;
    end while (!ref_taken_last);
    #(offset - 0.001);
  endtask

  // Assert and release resets
  task automatic assert_core_reset();
    avoid_edges();
    core_rst_n = 1'b0;
    core_resets++;
    $display("[core %0d] core_rst_n asserted (valid held: candidate %b original %b reference %b)",
             core_edge, candidate_valid, original_valid, reference_valid);
    model.reset_core();
    configuration_waiting = 0;
    candidate_beats.delete();
    original_beats.delete();
    source_windows.delete();
    source_restart = 1;
    source_limit = -1;
    rows_to_skip = original_valid ? 1 : 0;
    result_waiting = 0;
    core_release_watch = 0;
    reference_release_watch = 0;
    adopt_held_candidate();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    $display("[core %0d] core_rst_n released", core_edge);
    core_release_watch = 1;
    core_release_edges = 0;
    candidate_ready_seen = 0;
    original_ready_seen = 0;
    if (ref_rst_n) begin
      reference_release_watch = 1;
      reference_release_edges = 0;
    end
  endtask

  task automatic assert_reference_reset(bit restart);
    bit uncertain;
    avoid_edges();
    // The newest window's last words may still sit in the crossing buffer, where the reset drops
    // them, so its CU may get either its window or a no-window result.
    uncertain = (windows_done > 0) && (ref_edge - window_complete_ref_edge < 32) && (words_after_complete < 9);
    ref_rst_n = 1'b0;
    ref_resets++;
    if (restart)
      $display("[core %0d] ref_rst_n asserted (reference_valid %b, the source restarts its window)", core_edge,
               reference_valid);
    else
      $display("[core %0d] ref_rst_n asserted (reference_valid %b, the source resumes)", core_edge, reference_valid);
    if (core_rst_n)
      model.reset_reference(uncertain);
    if (uncertain)
      $display("[core %0d] the newest complete window may be dropped", core_edge);
    if (restart)
      source_restart = 1;
    reference_release_watch = 0;
  endtask

  task automatic release_reference_reset();
    ref_rst_n = 1'b1;
    $display("[core %0d] ref_rst_n released", core_edge);
    if (core_rst_n) begin
      reference_release_watch = 1;
      reference_release_edges = 0;
    end
  endtask

  task automatic pulse_core_reset(real length);
    assert_core_reset();
    #(length);
    release_core_reset();
  endtask

  task automatic pulse_reference_reset(real length, bit restart);
    assert_reference_reset(restart);
    #(length);
    release_reference_reset();
  endtask

  task automatic pulse_both_resets(real length);
    avoid_edges();
    ref_rst_n = 1'b0;
    ref_resets++;
    assert_core_reset();
    #(length);
    ref_rst_n = 1'b1;
    release_core_reset();
  endtask

  task automatic initial_reset(real length);
    #0.1;
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    monitors_on = 1;
    $display("resets asserted for %0.3f ns", length);
    #(length);
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    core_release_watch = 1;
    core_release_edges = 0;
    candidate_ready_seen = 0;
    original_ready_seen = 0;
    reference_release_watch = 1;
    reference_release_edges = 0;
  endtask

  // Hold valid high on the core streams
  task automatic hold_core_streams(cu_plan plan);
    candidate_pause = 1;
    original_pause = 1;
    candidate_hold = 1;
    original_hold = 1;
    reference_hold = 1;
    core_step(2);
    if (candidate_beats.size() == 0)
      submit_candidates(plan);
    if (original_beats.size() == 0)
      submit_rows(plan);
    candidate_pause = 0;
    original_pause = 0;
    core_step(1);
  endtask

  task automatic release_holds();
    candidate_hold = 0;
    original_hold = 0;
    reference_hold = 0;
  endtask

  // Wait for progress
  task automatic wait_results(int count, longint limit);
    longint start;
    start = core_edge;
    while (results_seen < count) begin
      @(posedge core_clk);
      if (core_edge - start > limit) begin
        report_error($sformatf("waited %0d cycles for result %0d", limit, count));
        return;
      end
    end
    #0.1;
  endtask

  task automatic wait_windows(int count, longint limit);
    longint start;
    start = core_edge;
    while (windows_done < count) begin
      @(posedge core_clk);
      if (core_edge - start > limit) begin
        report_error($sformatf("waited %0d cycles for window %0d", limit, count));
        return;
      end
    end
    #0.1;
  endtask

  task automatic wait_source(window_data window, int index);
    while (source_windows.size() > 0 && (source_windows[0] != window || source_index < index))
      @(posedge ref_clk);
  endtask

  task automatic wait_idle(longint limit);
    longint start;
    start = core_edge;
    while (candidate_beats.size() > 0 || original_beats.size() > 0 || source_windows.size() > 0 ||
           candidate_valid || original_valid || model.pending.size() > 0) begin
      @(posedge core_clk);
      if (core_edge - start > limit) begin
        report_error($sformatf("not idle after %0d cycles: %0d CUs without a result, %0d candidate beats, %0d rows, %0d windows left",
                               limit, model.pending.size(), candidate_beats.size(), original_beats.size(),
                               source_windows.size()));
        return;
      end
    end
    #0.1;
  endtask

  // Check timing from an idle start
  function automatic void check_idle_start(int n, string what);
    longint expected;
    expected = result_input_edges[n] + START_LATENCY + result_rounds[n] * ROUND_CYCLES - SUBBLOCK_STEP + RESULT_LATENCY;
    if (result_edges[n] != expected)
      report_error($sformatf("%s: result valid at edge %0d, expected %0d (last input at %0d, %0d rounds)",
                             what, result_edges[n], expected, result_input_edges[n], result_rounds[n]));
    else
      $display("%s: result valid exactly %0d cycles after its last input", what, expected - result_input_edges[n]);
  endfunction

  function automatic int find_result(bit [7:0] tag);
    for (int n = result_values.size() - 1; n >= 0; n--)
      if (result_values[n][61:54] == tag)
        return n;
    return -1;
  endfunction

  function automatic void expect_no_window(bit [7:0] tag, bit wanted);
    int n;
    n = find_result(tag);
    if (n < 0)
      report_error($sformatf("no result for tag %02h", tag));
    else if (result_values[n][62] != wanted)
      report_error($sformatf("tag %02h: no_window %b, expected %b", tag, result_values[n][62], wanted));
  endfunction

  // Run sustained two-candidate CUs
  task automatic run_workload();
    cu_plan plans [$];
    int count;
    longint interval;
    longint longest;
    longint cost_return;
    count = 5;
    watchdog_limit = 16000;
    result_force_high = 1;
    initial_reset(20.0);
    core_step(4);
    for (int n = 0; n < count; n++)
      plans.push_back(new_plan(1));

    // Send the first window ahead
    submit_window(plans[0]);
    wait_windows(1, 2000);
    core_step(40);
    push_candidate(settings_packet(24, 8'hFF, 4'hF, 4, 8, 16, 32));
    submit_candidates(plans[0]);
    submit_rows(plans[0]);
    for (int n = 1; n < count; n++)
      submit(plans[n]);
    wait_results(count, count * 2400 + 2000);
    if (result_edges.size() < count)
      return;

    // Check the first CU's latency
    check_idle_start(0, "first CU from idle");
    cost_return = result_edges[0] - (result_input_edges[0] + START_LATENCY + result_rounds[0] * ROUND_CYCLES - SUBBLOCK_STEP)
                  - COST_SELECT_TO_RESULT;

    // Check steady state
    longest = 0;
    for (int n = 1; n < count; n++) begin
      interval = result_edges[n] - result_edges[n - 1];
      $display("interval between results %0d and %0d: %0d cycles", n - 1, n, interval);
      if (interval != 16 * ROUND_CYCLES)
        report_error($sformatf("CUs %0d and %0d not back to back: %0d cycles between results, expected %0d",
                               n - 1, n, interval, 16 * ROUND_CYCLES));
      if (interval > longest)
        longest = interval;
    end
    $display("FIGURE cu_cycles %0d", longest);
    $display("FIGURE cost_return_cycles %0d", cost_return);
    if (longest > 2400)
      report_error($sformatf("interval of %0d cycles exceeds 2400", longest));
    if (cost_return > COST_RETURN_LIMIT)
      report_error($sformatf("cost return of %0d cycles exceeds %0d", cost_return, COST_RETURN_LIMIT));
  endtask

  // Run random traffic
  random_stream burst_random;
  bit bursts_on;

  task automatic random_bursts();
    while (bursts_on) begin
      int length;
      core_step(burst_random.between(100, 1500));
      length = burst_random.between(50, 2000);
      case (burst_random.below(5))
        0: begin
          result_force_low = 1;
          core_step(length);
          result_force_low = 0;
        end
        1: begin
          candidate_pause = 1;
          core_step(length);
          candidate_pause = 0;
        end
        2: begin
          original_pause = 1;
          core_step(length);
          original_pause = 0;
        end
        3: begin
          reference_pause = 1;
          core_step(length);
          reference_pause = 0;
        end
        default: core_step(1);
      endcase
    end
  endtask

  task automatic run_random();
    int count;
    watchdog_limit = 70000;
    scramble = 1;
    burst_random = new(longint'(seed) * 1000 + 61);
    candidate_stall = random.between(0, 40);
    original_stall = random.between(0, 40);
    reference_stall = random.between(0, 40);
    result_stall = random.between(0, 50);
    $display("stalls: candidate %0d%% original %0d%% reference %0d%% result %0d%%", candidate_stall,
             original_stall, reference_stall, result_stall);
    initial_reset(5.0 + real'(random.between(0, 30)));
    bursts_on = 1;
    fork
      random_bursts();
    join_none
    count = 8;
    for (int n = 0; n < count; n++) begin
      cu_plan plan;
      bit two;
      int kind;
      two = random.percent(50);
      kind = random.below(10);
      if (kind < 6) begin
        plan = scene::natural_plan(random, next_tag, two, 6, random.between(0, 30), 6);
      end else if (kind < 8) begin
        plan = scene::natural_plan(random, next_tag, two, 6, random.between(0, 30), 110);
      end else if (kind == 8) begin
        plan = scene::natural_plan(random, next_tag, two, 26, random.between(0, 30), 6);
      end else begin
        plan = scene::natural_plan(random, next_tag, two, 6, random.between(0, 30), 6);
        for (int m = 0; m < 6; m++) begin
          int c;
          c = random.below(2);
          plan.candidate_list[c].mv[m] = random.between(-32768, 32767);
        end
      end
      next_tag = next_tag + 8'(random.between(1, 2));
      if (random.percent(35))
        plan.leading.push_back(scene::random_configuration(random, 1));
      if (random.percent(10))
        plan.leading.push_back(scene::random_configuration(random, 1));
      if (random.percent(30) && two)
        plan.between.push_back(scene::random_configuration(random, 1));
      $display("CU %02h: %0d candidates, window displacement %0d %0d, %0d configuration packets", plan.tag,
               two ? 2 : 1, plan.window_dx, plan.window_dy, plan.leading.size() + plan.between.size());
      submit(plan);
      if (random.percent(30))
        core_step(random.between(10, 1500));
    end
    wait_idle(60000);
    bursts_on = 0;
    result_force_low = 0;
    candidate_pause = 0;
    original_pause = 0;
    reference_pause = 0;
  endtask

  // Apply each reset alone in mid-traffic
  task automatic run_reset_alone();
    cu_plan plans [$];
    cu_plan victim;
    cu_plan after;
    cu_plan resent;
    watchdog_limit = 40000;
    candidate_stall = 10;
    original_stall = 10;
    reference_stall = 10;
    result_stall = 10;
    initial_reset(20.0);

    $display("phase: core_rst_n alone in mid-traffic, valid held on every stream");
    for (int n = 0; n < 4; n++)
      plans.push_back(new_plan(n == 1));
    foreach (plans[n])
      submit(plans[n]);
    wait_results(1, 4000);
    core_step(300);
    hold_core_streams(new_plan(0));
    pulse_core_reset(12.3);
    release_holds();
    plans.delete();
    plans.push_back(new_plan(1));
    plans.push_back(new_plan(0));
    foreach (plans[n])
      submit(plans[n]);
    wait_idle(12000);

    // Word 0 is taken before the reset, word 191 is offered and held through it
    for (int position = 0; position < 3; position++) begin
      int taken [3];
      taken = '{1, 100, 191};
      $display("phase: ref_rst_n alone after %0d words of a window, the source resumes without a resend",
               taken[position]);
      plans.delete();
      for (int n = 0; n < 4; n++)
        plans.push_back(new_plan(n == 3 - position));
      foreach (plans[n])
        submit(plans[n]);
      victim = plans[1];
      after = plans[2];
      wait_source(victim.window, taken[position]);
      reference_hold = 1;
      pulse_reference_reset((position == 1) ? 7.7 : REF_RESET_MINIMUM, 0);
      reference_hold = 0;
      wait_idle(12000);
      expect_no_window(victim.tag, 1);
      expect_no_window(after.tag, 0);
      expect_no_window(plans[3].tag, 0);
    end

    $display("phase: ref_rst_n alone in mid-window with the crossing buffer drained, the source resumes");
    plans.delete();
    for (int n = 0; n < 3; n++)
      plans.push_back(new_plan(0));
    foreach (plans[n])
      submit(plans[n]);
    victim = plans[1];
    wait_source(victim.window, 130);
    reference_pause = 1;
    ref_step(30);
    pulse_reference_reset(6.4, 0);
    ref_step(20);
    reference_pause = 0;
    wait_idle(12000);
    expect_no_window(victim.tag, 1);
    expect_no_window(plans[2].tag, 0);

    $display("phase: ref_rst_n alone in mid-window, the source sends the window again");
    plans.delete();
    plans.push_back(new_plan(0));
    plans.push_back(new_plan(0));
    foreach (plans[n])
      submit(plans[n]);
    resent = plans[1];
    wait_source(resent.window, 60);
    reference_hold = 1;
    pulse_reference_reset(9.1, 1);
    reference_hold = 0;
    wait_idle(12000);
    expect_no_window(resent.tag, 0);

    $display("phase: windows of earlier CUs ahead of a CU's own window");
    plans.delete();
    plans.push_back(new_plan(0));
    plans.push_back(new_plan(0));
    submit(plans[0]);
    submit_window(plans[0]);
    for (int n = 0; n < 2; n++) begin
      window_data stale;
      stale = new();
      stale.tag = (n == 0) ? plans[1].tag[6:0] + 7'd64 : plans[1].tag[6:0] - 7'd9;
      scene::smooth_texture(random, stale, 4);
      source_windows.push_back(stale);
    end
    submit(plans[1]);
    wait_idle(8000);
    expect_no_window(plans[1].tag, 0);
  endtask

  // Sweep resets over a word crossing and fill levels
  task automatic run_reset_sweep();
    cu_plan running;
    cu_plan kept [$];
    cu_plan waiting;
    cu_plan streamed;
    int fill [3];
    int earlier_count;
    watchdog_limit = 40000;
    result_force_high = 1;
    reference_hold = 1;
    initial_reset(20.0);

    $display("phase: ref_rst_n at 16 positions of a streaming word, a CU running");
    running = new_plan(0);
    kept.push_back(new_plan(0));
    submit(running);
    wait_windows(1, 2000);
    submit_window(kept[0]);
    for (int i = 0; i < 16; i++) begin
      wait_source(kept[0].window, 8 + 11 * i);
      after_word(0.05 + 0.3125 * i);
      pulse_reference_reset(REF_RESET_MINIMUM, 1);
      ref_step(3);
    end
    wait_windows(2, 3000);
    wait_results(1, 3000);

    $display("phase: ref_rst_n with both window buffers taken and words in the crossing buffer");
    kept.push_back(new_plan(0));
    submit_window(kept[1]);
    wait_windows(3, 2000);
    core_step(60);
    waiting = new_plan(0);
    submit_window(waiting);
    fill = '{1, 4, 8};
    for (int f = 0; f < 3; f++) begin
      for (int j = 0; j < 4; j++) begin
        earlier_count = reference_words_taken;
        source_limit = fill[f];
        source_restart = 1;
        ref_step(fill[f] + 16);
        $display("[core %0d] %0d words waiting behind two complete windows", core_edge,
                 reference_words_taken - earlier_count);
        @(posedge ref_clk);
        #(0.05 + 0.3125 * j);
        pulse_reference_reset(REF_RESET_MINIMUM, 1);
        ref_step(3);
      end
    end
    source_limit = -1;
    foreach (kept[n]) begin
      submit_candidates(kept[n]);
      submit_rows(kept[n]);
    end
    submit_candidates(waiting);
    submit_rows(waiting);
    wait_idle(8000);

    $display("phase: core_rst_n at 8 positions of a streaming word");
    streamed = new_plan(0);
    for (int i = 0; i < 8; i++) begin
      submit_window(streamed);
      wait_source(streamed.window, 20 + 13 * i);
      after_word(0.05 + 0.55 * i);
      pulse_core_reset(core_reset_minimum());
      core_step(8);
    end
    streamed = new_plan(0);
    submit(streamed);
    wait_idle(4000);

    $display("phase: core_rst_n with both window buffers taken and a full crossing buffer");
    for (int j = 0; j < 3; j++) begin
      earlier_count = windows_done;
      submit_window(new_plan(0));
      submit_window(new_plan(0));
      wait_windows(earlier_count + 2, 2000);
      core_step(40);
      submit_window(new_plan(0));
      source_limit = 8;
      ref_step(24);
      @(posedge ref_clk);
      #(0.05 + 0.4 * j);
      pulse_core_reset(core_reset_minimum());
      core_step(8);
    end

    $display("phase: ref_rst_n just after a window's last word");
    for (int j = 0; j < 3; j++) begin
      cu_plan closing;
      closing = new_plan(0);
      earlier_count = windows_done;
      submit(closing);
      do begin
        @(posedge ref_clk);
        #0.001;
      end while (windows_done == earlier_count);
      #(0.05 + 1.25 * j - 0.001);
      pulse_reference_reset(REF_RESET_MINIMUM, 0);
      ref_step(3);
    end
    submit(new_plan(0));
    wait_idle(8000);

    $display("phase: both resets together at 3 positions of a streaming word");
    streamed = new_plan(0);
    for (int j = 0; j < 3; j++) begin
      submit_window(streamed);
      wait_source(streamed.window, 30 + 20 * j);
      after_word(0.05 + 0.6 * j);
      pulse_both_resets(core_reset_minimum());
      core_step(8);
    end
    streamed = new_plan(0);
    submit(streamed);
    wait_idle(4000);
  endtask

  // Apply resets at their minimum lengths
  task automatic run_reset_length();
    cu_plan plans [$];
    watchdog_limit = 40000;
    candidate_stall = 5;
    original_stall = 5;
    reference_stall = 5;
    result_stall = 5;
    $display("phase: both resets together at the minimum length from the start");
    initial_reset(core_reset_minimum());
    submit(new_plan(0));
    wait_idle(4000);

    $display("phase: core_rst_n alone at the minimum length, valid held");
    submit(new_plan(1));
    core_step(600);
    hold_core_streams(new_plan(0));
    pulse_core_reset(core_reset_minimum());
    release_holds();
    submit(new_plan(0));
    wait_idle(6000);

    $display("phase: ref_rst_n alone at the minimum length in mid-window, valid held");
    plans.delete();
    for (int n = 0; n < 3; n++)
      plans.push_back(new_plan(0));
    foreach (plans[n])
      submit(plans[n]);
    wait_source(plans[1].window, 90);
    reference_hold = 1;
    pulse_reference_reset(REF_RESET_MINIMUM, 0);
    reference_hold = 0;
    wait_idle(8000);
    expect_no_window(plans[1].tag, 1);
    expect_no_window(plans[2].tag, 0);

    $display("phase: both resets together at the minimum length in mid-traffic");
    submit(new_plan(0));
    core_step(500);
    hold_core_streams(new_plan(0));
    pulse_both_resets(core_reset_minimum());
    release_holds();
    submit(new_plan(0));
    wait_idle(6000);

    $display("phase: overlapping resets at the minimum lengths, ref_rst_n first");
    submit(new_plan(0));
    core_step(500);
    hold_core_streams(new_plan(0));
    assert_reference_reset(1);
    #1.7;
    assert_core_reset();
    #(REF_RESET_MINIMUM - 1.7);
    release_reference_reset();
    #(core_reset_minimum() - REF_RESET_MINIMUM + 1.7);
    release_core_reset();
    release_holds();
    submit(new_plan(0));
    wait_idle(6000);

    $display("phase: overlapping resets at the minimum lengths, core_rst_n first");
    submit(new_plan(0));
    core_step(500);
    hold_core_streams(new_plan(0));
    assert_core_reset();
    #2.3;
    assert_reference_reset(1);
    #(core_reset_minimum() - 2.3);
    release_core_reset();
    #2.3;
    release_reference_reset();
    release_holds();
    submit(new_plan(0));
    wait_idle(6000);
  endtask

  // Check configuration versions
  task automatic run_config();
    cu_plan plans [6];
    logic [127:0] packets [7];
    configuration settings;
    logic [63:0] result;
    int attempts;
    watchdog_limit = 40000;
    candidate_stall = 10;
    original_stall = 10;
    reference_stall = 10;
    initial_reset(20.0);
    packets[0] = settings_packet(0, 8'hFF, 4'hF, 4, 8, 16, 32);
    packets[1] = settings_packet(4095, 8'hFF, 4'hF, 26, 12, 20, 28);
    packets[2] = settings_packet(0, 8'hFF, 4'hF, 5, 9, 17, 33);
    packets[3] = settings_packet(300, 8'b1011_0111, 4'b1011, 40, 20, 10, 5);
    packets[4] = settings_packet(1000, 8'hFF, 4'b0111, 64, 3, 100, 700);
    packets[5] = settings_packet(77, 8'h0F, 4'hF, 1, 2, 3, 4);
    packets[6] = settings_packet(12, 8'hFF, 4'hF, 24, 0, 48, 16);

    // Make CU 0 win in its last round only with lambda 0
    attempts = 0;
    do begin
      plans[0] = new_plan(1);
      attempts++;
    end while (attempts < 50 && !scene::hypothesis_original(plans[0], settings_of(packets[0]), 63, 0, random));
    result = arithmetic::evaluate(scene::plan_unit(plans[0], settings_of(packets[0])), plans[0].window);
    $display("CU %02h: lambda 0 picks hypothesis %0d", plans[0].tag, result[53:48]);

    // Make CU 1 pick rate 4 only with lambda 4095
    attempts = 0;
    do begin
      plans[1] = new_plan(0);
      attempts++;
    end while (attempts < 50 && !scene::hypothesis_original(plans[1], settings_of(packets[1]), 31, 0, random));
    result = arithmetic::evaluate(scene::plan_unit(plans[1], settings_of(packets[1])), plans[1].window);
    $display("CU %02h: lambda 4095 picks hypothesis %0d", plans[1].tag, result[53:48]);
    if (result[53:48] == 6'd31)
      $display("note: CU %02h does not tell the lambdas apart", plans[1].tag);
    for (int n = 2; n < 6; n++)
      plans[n] = new_plan(n == 5);

    // Place configuration packets
    plans[0].leading.push_back(packets[0]);
    plans[0].between.push_back(packets[1]);
    plans[2].leading.push_back(packets[2]);
    plans[3].leading.push_back(packets[3]);
    plans[4].leading.push_back(packets[4]);
    plans[5].leading.push_back(packets[5]);
    plans[5].leading.push_back(packets[6]);
    plans[5].between.push_back(packets[0]);

    $display("phase: results held, so a fifth configuration must wait");
    result_force_low = 1;
    foreach (plans[n])
      submit(plans[n]);
    core_step(4500);
    $display("[core %0d] result_valid %b, %0d configurations held, configuration packet waiting: %b",
             core_edge, result_valid, model.configurations_held(),
             candidate_valid && !candidate_ready && candidate_data[127]);
    result_force_low = 0;
    result_stall = 20;
    wait_idle(14000);
    if (find_result(plans[0].tag) >= 0 && result_values[find_result(plans[0].tag)][53:48] != 6'd63)
      $display("note: CU %02h did not pick hypothesis 63", plans[0].tag);
    run_config_defaults();
  endtask

  // Fill every configuration slot with partial enables, reset, and check that CUs without a
  // configuration packet use the defaults of the interface
  task automatic run_config_defaults();
    logic [127:0] partial [5];
    configuration defaults;
    cu_plan plan;
    int winners [2];
    longint start;
    $display("phase: partial enables in every configuration slot, core_rst_n, then CUs without configuration packets");
    for (int n = 0; n < 5; n++) begin
      partial[n] = settings_packet(2000 + 300 * n, 8'h01 << n, 4'b0001 << (n % 2), 40 + n, 3, 7, 100);
      push_candidate(partial[n]);
    end
    start = core_edge;
    while ((candidate_beats.size() > 0 || candidate_valid) && core_edge - start < 200)
      core_step(1);
    if (candidate_beats.size() > 0 || candidate_valid)
      report_error("configuration packets not accepted");
    core_step(10);
    pulse_core_reset(core_reset_minimum());
    core_step(2);

    // Winners use a direction and a distance that every slot had disabled
    defaults = new();
    winners = '{4 * 6 + 3, 32 + 4 * 7 + 2};
    for (int n = 0; n < 2; n++) begin
      logic [63:0] expected;
      bit distinct;
      int attempts;
      attempts = 0;
      do begin
        plan = new_plan(n == 1);
        attempts++;
        distinct = scene::hypothesis_original(plan, defaults, winners[n], 0, random);
        expected = arithmetic::evaluate(scene::plan_unit(plan, defaults), plan.window);
        distinct = distinct && (expected[53:48] == 6'(winners[n]));
        // the result must change if any slot kept its partial distance enables
        for (int m = 0; m < 5; m++) begin
          configuration stale;
          stale = new();
          stale.distance_enable = partial[m][103:100];
          if (arithmetic::evaluate(scene::plan_unit(plan, stale), plan.window) == expected)
            distinct = 0;
        end
      end while (!distinct && attempts < 40);
      if (!distinct)
        report_error($sformatf("no scene picks hypothesis %0d only under the default configuration", winners[n]));
      $display("CU %02h: defaults pick hypothesis %0d (rate %0d, lambda 0)", plan.tag, expected[53:48],
               arithmetic::rate(winners[n]));
      submit(plan);
    end
    wait_idle(6000);

    // Each packet takes the next slot, so four of them use every slot once
    $display("phase: in each slot, a configuration that disables the distance of the best hypothesis");
    for (int n = 0; n < 4; n++) begin
      bit [3:0] enables [4];
      logic [127:0] packet;
      configuration chosen;
      configuration ignoring;
      logic [63:0] expected;
      logic [63:0] wrong;
      bit distinct;
      int attempts;
      int winner;
      int lambda;
      enables = '{4'b0101, 4'b1010, 4'b0110, 4'b1001};
      lambda = random.between(0, 20);
      packet = settings_packet(lambda, 8'hFF, enables[n], 4, 8, 16, 32);
      chosen = settings_of(packet);
      ignoring = settings_of(packet);
      ignoring.distance_enable = 4'hF;
      attempts = 0;
      do begin
        int k;
        k = random.below(4);
        while (enables[n][k])
          k = (k + 1) % 4;
        winner = 4 * random.below(8) + k;
        plan = new_plan(0);
        attempts++;
        distinct = scene::hypothesis_original(plan, ignoring, winner, 0, random);
        expected = arithmetic::evaluate(scene::plan_unit(plan, chosen), plan.window);
        wrong = arithmetic::evaluate(scene::plan_unit(plan, ignoring), plan.window);
        distinct = distinct && (wrong[53:48] == 6'(winner)) && (expected != wrong);
      end while (!distinct && attempts < 40);
      if (!distinct)
        report_error($sformatf("no scene in which distance enables %b change the result", enables[n]));
      $display("CU %02h: distance enables %b, hypothesis %0d would win if they were ignored, %0d wins", plan.tag,
               enables[n], winner, expected[53:48]);
      plan.leading.push_back(packet);
      submit(plan);
    end
    wait_idle(8000);
  endtask

  // Stop hypotheses late before the winner. After three CUs with a winner left to chance,
  // each lane gets a winner in rounds of both parities from 2 on, after the hypothesis
  // before it in the lane stops on subblock 13, 14 or 15, with the winner's patches at each
  // row offset 0 to 3 of their tile rows.
  task automatic run_abort();
    watchdog_limit = 40000;
    result_force_high = 1;
    initial_reset(20.0);
    for (int variant = 0; variant < 15; variant++) begin
      configuration settings;
      cu_plan plan;
      int winner;
      int wanted;
      int wanted_winner;
      int wanted_row;
      int lane;
      int round;
      wanted = (variant == 0) ? 14 : 15;
      wanted_winner = -1;
      wanted_row = -1;
      settings = new();
      settings.lambda = 0;
      if (variant == 2)
        settings.lambda = random.between(1, 3);
      if (variant >= 3) begin
        int n;
        n = variant - 3;
        lane = (n + n / 4) % 4;
        round = 2 * random.between(1, 3) + (n / 4) % 2;
        wanted_winner = 4 * round + lane;
        wanted = 13 + n / 4;
        wanted_row = n % 4;
      end
      plan = scene::abort_plan(random, next_tag, wanted, settings, wanted_winner, wanted_row, winner);

      // Other rounds of the same parity first, then other subblocks
      for (int other = 1; other <= 2 && plan == null && wanted_winner >= 4; other++) begin
        wanted_winner = 4 * ((round / 2 + other - 1) % 3 * 2 + 2 + round % 2) + lane;
        plan = scene::abort_plan(random, next_tag, wanted, settings, wanted_winner, wanted_row, winner);
      end
      for (int other = 13; other <= 15 && plan == null && wanted_winner >= 4; other++) begin
        if (other != wanted) begin
          $display("note: no scene stops on subblock %0d before hypothesis %0d, trying %0d", wanted, wanted_winner,
                   other);
          wanted = other;
          plan = scene::abort_plan(random, next_tag, wanted, settings, wanted_winner, wanted_row, winner);
        end
      end
      if (plan == null) begin
        report_error($sformatf("no scene stops on subblock %0d before hypothesis %0d", wanted, wanted_winner));
      end else begin
        int row_offset;
        int px;
        int py;
        int fx;
        int fy;
        int offset_x;
        int offset_y;
        next_tag++;
        arithmetic::hypothesis_offset(scene::plan_unit(plan, settings), winner, offset_x, offset_y);
        void'(arithmetic::subblock_patch(plan.candidate_list[0], offset_x, offset_y, plan.window_dx, plan.window_dy,
                                         0, 0, px, py, fx, fy));
        row_offset = py % 4;
        if (wanted_row >= 0 && row_offset != wanted_row)
          report_error($sformatf("winner's first patch at row offset %0d, wanted %0d", row_offset, wanted_row));
        plan.leading.push_back(arithmetic::configuration_packet(settings.lambda, settings.direction_enable,
                                                                settings.distance_enable, settings.distance));
        $display("CU %02h: hypothesis %0d reaches the best cost on subblock %0d, hypothesis %0d wins in the next round (lane %0d, round %0d, first patch at row offset %0d)",
                 plan.tag, winner - 4, wanted, winner, winner % 4, winner / 4, row_offset);
        submit(plan);
      end
    end
    submit(new_plan(1));
    wait_idle(24000);
  endtask

  // Starve streams in mid-CU
  task automatic run_starve();
    cu_plan plan;
    watchdog_limit = 20000;
    result_force_high = 1;
    initial_reset(20.0);

    $display("phase: original stream starved after 8 rows");
    plan = new_plan(0);
    submit_candidates(plan);
    submit_window(plan);
    for (int r = 0; r < 8; r++)
      original_beats.push_back(plan.original_row(r));
    core_step(900);
    for (int r = 8; r < 16; r++)
      original_beats.push_back(plan.original_row(r));
    wait_results(1, 3000);
    check_idle_start(0, "CU after starved rows");

    $display("phase: reference stream starved in mid-window");
    plan = new_plan(0);
    source_limit = 100;
    submit(plan);
    core_step(900);
    source_limit = -1;
    wait_results(2, 3000);

    $display("phase: candidate 1 late");
    plan = new_plan(1);
    submit_rows(plan);
    submit_window(plan);
    push_candidate(plan.candidate_beat(0));
    core_step(700);
    push_candidate(plan.candidate_beat(1));
    wait_results(3, 4000);
    check_idle_start(2, "CU after its late candidate 1");

    $display("phase: one-candidate CU, then an idle candidate stream");
    plan = new_plan(0);
    submit_rows(plan);
    submit_window(plan);
    core_step(500);
    submit_candidates(plan);
    wait_results(4, 3000);
    check_idle_start(3, "one-candidate CU");

    $display("phase: original and reference streams starved together");
    plan = new_plan(1);
    submit_candidates(plan);
    for (int r = 0; r < 5; r++)
      original_beats.push_back(plan.original_row(r));
    source_limit = 40;
    submit_window(plan);
    core_step(600);
    source_limit = -1;
    core_step(200);
    for (int r = 5; r < 16; r++)
      original_beats.push_back(plan.original_row(r));
    wait_idle(5000);
  endtask

  // Hold off the result port
  task automatic run_backpressure();
    cu_plan plans [$];
    longint earliest;
    watchdog_limit = 30000;
    candidate_stall = 5;
    original_stall = 5;
    reference_stall = 5;
    initial_reset(20.0);

    $display("phase: result_ready low from the start");
    result_force_low = 1;
    for (int n = 0; n < 5; n++)
      plans.push_back(new_plan(n == 2));
    foreach (plans[n])
      submit(plans[n]);
    core_step(5000);
    result_force_low = 0;
    result_force_high = 1;
    wait_idle(12000);
    if (result_edges.size() >= 3) begin
      earliest = result_transfer_edges[0] + result_rounds[2] * ROUND_CYCLES - SUBBLOCK_STEP + RESULT_LATENCY + 1;
      if (result_edges[2] < earliest)
        report_error($sformatf("third CU's result valid at edge %0d, so it started before a result entry was free (earliest %0d)",
                               result_edges[2], earliest));
      else
        $display("third CU started after the first result transferred");
    end

    $display("phase: result_ready mostly low, single-cycle pulses");
    result_force_high = 0;
    result_stall = 85;
    for (int n = 0; n < 3; n++)
      submit(new_plan(0));
    wait_idle(12000);
  endtask

  // Check displacement and validity limits
  task automatic run_displacement();
    cu_plan plan;
    configuration settings;
    logic [63:0] result;
    watchdog_limit = 45000;
    candidate_stall = 5;
    original_stall = 5;
    reference_stall = 5;
    result_stall = 5;
    initial_reset(20.0);

    $display("phase: translations of 40 samples, inside only through the displacement");
    settings = new();
    plan = new_plan(1);
    plan.window_dx = 24;
    plan.window_dy = -16;
    plan.candidate_list[0] = scene::translation(16 * 40 + 5, 3);
    plan.candidate_list[1] = scene::affine_near(random, 16 * 38 + 9, -20, 10);
    void'(scene::hypothesis_original(plan, settings, 41, 6, random));
    submit(plan);
    plan = new_plan(0);
    plan.window_dx = -16;
    plan.window_dy = -56;
    plan.candidate_list[0] = scene::affine_near(random, 7, -16 * 40, 6);
    void'(scene::hypothesis_original(plan, settings, 2, 6, random));
    submit(plan);

    $display("phase: patch origins at 0, 39 and just outside");
    settings = settings_of(settings_packet(5, 8'hFF, 4'hF, 1, 15, 16, 40));
    plan = new_plan(0);
    plan.window_dx = -16;
    plan.window_dy = -16;
    plan.candidate_list[0] = scene::translation(16 * 13, -16 * 14);
    void'(scene::hypothesis_original(plan, settings, 1, 4, random));
    plan.leading.push_back(settings_packet(5, 8'hFF, 4'hF, 1, 15, 16, 40));
    submit(plan);

    $display("phase: no hypothesis inside the window");
    plan = new_plan(0);
    plan.candidate_list[0] = scene::translation(16 * 60, 0);
    submit(plan);

    $display("phase: every direction disabled");
    plan = new_plan(0);
    plan.leading.push_back(settings_packet(9, 8'h00, 4'hF, 4, 8, 16, 32));
    submit(plan);

    $display("phase: extreme displacements and control points");
    plan = new_plan(1);
    plan.leading.push_back(settings_packet(3, 8'hFF, 4'hF, 4, 8, 16, 32));
    plan.window_dx = 127;
    plan.window_dy = -128;
    plan.candidate_list[0] = scene::affine_near(random, 16 * (127 + 16) + 3, 16 * (-128 + 16) + 11, 8);
    plan.candidate_list[1] = scene::affine_near(random, 32767, -32768, 0);
    plan.candidate_list[1].six_parameter = 1;
    plan.candidate_list[1].mv[2] = -32768;
    plan.candidate_list[1].mv[5] = 32767;
    void'(scene::hypothesis_original(plan, settings_of(settings_packet(3, 8'hFF, 4'hF, 4, 8, 16, 32)), 6, 4, random));
    submit(plan);
    wait_idle(12000);
    run_spread_edges();
  endtask

  // Candidates whose subblock vectors spread widely, with an extreme patch origin at a window
  // edge. On a flat window every evaluated hypothesis has the same SATD, so the result names
  // the first valid hypothesis. Candidate 0 of each CU is invalid in every hypothesis, so that
  // a hypothesis wrongly taken as valid either wins or clears the result's valid bit.
  task automatic run_spread_edges();
    int shape [12][5];
    int place [11][6];
    int distances [11][4];
    bit has_valid [11];
    $display("phase: wide control-point spreads at the window edges, both models");
    // model, ax, ay, bx, by (1/16 sample)
    shape = '{'{1, 1100, 40, 60, -30}, '{1, -1400, 20, -40, 30}, '{1, 30, -50, 100, 1150}, '{0, 1000, 0, 0, 0},
              '{0, 0, 1200, 0, 0}, '{0, 250, -300, 0, 0}, '{1, 560, 20, -20, 560}, '{1, 2000, 0, 0, 0},
              '{0, -700, 100, 0, 0}, '{1, 0, 0, 0, -1900}, '{0, -200, -420, 0, 0}, '{1, 300, -380, 380, 300}};
    // shape and place in x and y of candidate 0, then of candidate 1 (-1 for a one-candidate CU)
    place = '{'{0, 0, 4, 5, 1, 4}, '{0, 1, 4, 6, 0, 0}, '{7, 0, 4, 6, 1, 1}, '{2, 4, 0, 5, 4, 1},
              '{9, 4, 1, 5, 3, 4}, '{3, 0, 0, 8, 2, 0}, '{4, 1, 1, 10, 1, 1}, '{1, 0, 4, 8, 1, 2},
              '{3, 1, 1, -1, 0, 0}, '{7, 1, 4, -1, 0, 0}, '{11, 0, 0, 9, 4, 0}};
    distances = '{'{1, 15, 16, 17}, '{16, 1, 32, 2}, '{0, 16, 8, 3}, '{1, 16, 31, 33}, '{16, 32, 4, 48},
                  '{1, 16, 2, 17}, '{4, 8, 16, 32}, '{16, 15, 17, 1}, '{0, 1, 2, 3}, '{16, 32, 48, 64},
                  '{1, 2, 4, 8}};
    has_valid = '{1, 1, 1, 1, 0, 0, 1, 0, 0, 0, 0};
    for (int n = 0; n < 11; n++) begin
      cu_plan plan;
      coding_unit unit;
      logic [127:0] packet;
      int level;
      int valid_count [2];
      plan = new_plan(place[n][3] >= 0);
      plan.window_dx = -16;
      plan.window_dy = -16;
      level = random.between(900, 1023);
      scene::flat_window(plan.window, level);
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < 16; c++)
          plan.original[r][c] = 10'(random.between(0, 8));
      for (int c = 0; c < 2; c++) begin
        int k;
        k = place[n][3 * c];
        if (k < 0) begin
          plan.candidate_list[c] = plan.candidate_list[0];
        end else begin
          // fixed sub-sample offsets, the same in every simulator
          plan.candidate_list[c] = scene::spread_candidate(shape[k][0], (7 * n + 3 * c) % 31 - 15,
                                                           (11 * n + 5 * c) % 31 - 15, shape[k][1], shape[k][2],
                                                           shape[k][3], shape[k][4]);
          scene::place_extreme(plan.candidate_list[c], plan.window_dx, plan.window_dy, place[n][3 * c + 1],
                               place[n][3 * c + 2]);
        end
      end
      packet = settings_packet(0, 8'hFF, 4'hF, distances[n][0], distances[n][1], distances[n][2], distances[n][3]);
      plan.leading.push_back(packet);
      unit = scene::plan_unit(plan, settings_of(packet));
      valid_count = '{0, 0};
      for (int h = 0; h < unit.hypotheses(); h++)
        if (arithmetic::hypothesis_valid(unit, h))
          valid_count[h / 32]++;
      $display("CU %02h: candidate 0 shape %0d place %0d %0d, candidate 1 shape %0d place %0d %0d: %0d and %0d valid hypotheses",
               plan.tag, place[n][0], place[n][1], place[n][2], place[n][3], place[n][4], place[n][5],
               valid_count[0], valid_count[1]);
      if (valid_count[0] != 0)
        report_error($sformatf("CU %02h: candidate 0 was meant to leave the window in every hypothesis", plan.tag));
      if (has_valid[n] && valid_count[1] == 0)
        report_error($sformatf("CU %02h: candidate 1 was meant to have a valid hypothesis", plan.tag));
      submit(plan);
    end
    wait_idle(30000);
  endtask

  // One-candidate plan on a textured window whose original is the prediction of hypothesis h
  function automatic cu_plan exact_plan(candidate cand, configuration settings, int h, int detail);
    cu_plan plan;
    plan = new_plan(0);
    plan.window_dx = -16;
    plan.window_dy = -16;
    scene::smooth_texture(random, plan.window, detail);
    plan.candidate_list[0] = cand;
    plan.candidate_list[1] = cand;
    void'(scene::hypothesis_original(plan, settings, h, 0, random));
    plan.leading.push_back(arithmetic::configuration_packet(settings.lambda, settings.direction_enable,
                                                            settings.distance_enable, settings.distance));
    return plan;
  endfunction

  // Check that a plan's designed hypothesis wins with a SATD of 0
  function automatic void expect_exact(cu_plan plan, configuration settings, int h, string what);
    logic [63:0] expected;
    expected = arithmetic::evaluate(scene::plan_unit(plan, settings), plan.window);
    $display("CU %02h: %s, hypothesis %0d expected with SATD %0d", plan.tag, what, expected[53:48], expected[23:0]);
    if (!expected[63] || expected[23:0] != 0)
      report_error($sformatf("CU %02h: %s does not give an exact match", plan.tag, what));
  endfunction

  // Patches at every column and row offset, at the window's edges, corner subblocks just
  // outside the window, and back-to-back CUs whose windows wait in a full crossing buffer
  task automatic run_edges();
    configuration settings;
    int origins [12][2];
    int first_results;
    watchdog_limit = 80000;
    result_force_high = 1;
    initial_reset(20.0);
    settings = settings_of(settings_packet(0, 8'hFF, 4'hF, 0, 4, 8, 16));

    $display("phase: translations with subblock origins at column offsets 0 to 2, row offsets 0 to 3 and 0 and 39");
    origins = '{'{0, 0}, '{27, 27}, '{0, 27}, '{27, 0}, '{0, 0}, '{27, 27}, '{0, 27}, '{27, 0}, '{13, 5}, '{20, 10},
                '{5, 23}, '{1, 25}};
    for (int n = 0; n < 12; n++) begin
      cu_plan plan;
      plan = exact_plan(scene::translation_at(-16, -16, origins[n][0], origins[n][1], (n < 4) ? 0 : random.below(16),
                                              (n < 4) ? 0 : random.below(16)), settings, 0, 40);
      expect_exact(plan, settings, 0, $sformatf("origin %0d %0d", origins[n][0], origins[n][1]));
      submit(plan);
    end
    wait_idle(12000);

    $display("phase: spread vectors with the least origin at 0 or the greatest at 39");
    for (int n = 0; n < 6; n++) begin
      cu_plan plan;
      candidate cand;
      int place_x;
      int place_y;
      int slopes [6][4];
      // samples per subblock step of px in i and j and of py in i and j
      slopes = '{'{13, 0, 0, 4}, '{13, 0, 0, 4}, '{0, 0, 0, 13}, '{0, 0, 0, 13}, '{8, 3, 2, 8}, '{-5, 2, 3, -5}};
      place_x = (n < 2) ? n : ((n < 4) ? 4 : n - 4);
      place_y = (n < 2) ? 4 : ((n < 4) ? n - 2 : n - 4);
      cand = scene::sloped_candidate(random, slopes[n][0], slopes[n][1], slopes[n][2], slopes[n][3]);
      scene::place_extreme(cand, -16, -16, place_x, place_y);
      plan = exact_plan(cand, settings, 0, 40);
      expect_exact(plan, settings, 0, $sformatf("spread %0d placed %0d %0d", n, place_x, place_y));
      submit(plan);
    end
    wait_idle(12000);

    $display("phase: each corner subblock alone one sample outside the window, both axes, both edges");
    for (int n = 0; n < 16; n++) begin
      cu_plan plan;
      candidate cand;
      coding_unit unit;
      bit [15:0] outside;
      int corner_i;
      int corner_j;
      int axis;
      int high;
      int sign_i;
      int sign_j;
      logic [63:0] expected;
      corner_i = 3 * (n % 2);
      corner_j = 3 * ((n / 2) % 2);
      axis = (n / 4) % 2;
      high = n / 8;
      // the corner is the least origin on its axis, or the greatest
      sign_i = ((corner_i == 0) != (high == 1)) ? 1 : -1;
      sign_j = ((corner_j == 0) != (high == 1)) ? 1 : -1;
      if (axis == 0)
        cand = scene::sloped_candidate(random, 3 * sign_i, 3 * sign_j, 0, 4);
      else
        cand = scene::sloped_candidate(random, 4, 0, 3 * sign_i, 3 * sign_j);
      scene::place_extreme(cand, -16, -16, (axis == 0) ? 2 + high : 4, (axis == 1) ? 2 + high : 4);
      plan = exact_plan(cand, settings_of(settings_packet(0, 8'hFF, 4'hF, 0, 16, 4, 8)), 0, 120);
      unit = scene::plan_unit(plan, settings_of(settings_packet(0, 8'hFF, 4'hF, 0, 16, 4, 8)));
      outside = scene::outside_mask(unit, 0);
      expected = arithmetic::evaluate(unit, plan.window);
      $display("CU %02h: subblock (%0d, %0d) alone at %s %0d, outside mask %04h, hypothesis %0d expected with SATD %0d",
               plan.tag, corner_i, corner_j, (axis == 0) ? "px" : "py", high ? 40 : -1, outside, expected[53:48],
               expected[23:0]);
      if (outside != 16'(1 << (4 * corner_j + corner_i)))
        report_error($sformatf("CU %02h: the corner subblock is not the only one outside the window", plan.tag));
      submit(plan);
    end
    wait_idle(20000);

    $display("phase: back-to-back CUs, windows waiting in a full crossing buffer, winners reading tile (0, 0) in the last round");
    first_results = result_edges.size();
    reference_long_stalls = 0;
    for (int n = 0; n < 5; n++) begin
      cu_plan plan;
      configuration swap_settings;
      int lane;
      int fx;
      int fy;
      lane = n % 4;
      swap_settings = settings_of(settings_packet(0, 8'hFF, 4'hF, 16, 32, 48, 64));
      fx = random.below(16);
      fy = random.below(16);
      // the winner 28 + lane moves by (-1, -1) times its distance to the origin (0, 0)
      plan = exact_plan(scene::translation_at(-16, -16, lane + 1, lane + 1, fx, fy), swap_settings, 28 + lane, 40);
      expect_exact(plan, swap_settings, 28 + lane, $sformatf("winner %0d at origin (0, 0)", 28 + lane));
      submit(plan);
    end
    wait_idle(12000);
    for (int n = first_results + 1; n < result_edges.size(); n++)
      if (result_edges[n] - result_edges[n - 1] != 8 * ROUND_CYCLES)
        report_error($sformatf("results %0d and %0d are %0d cycles apart, not back to back", n - 1, n,
                               result_edges[n] - result_edges[n - 1]));
    $display("%0d windows waited behind a full crossing buffer", reference_long_stalls);
    if (reference_long_stalls < 3)
      report_error("fewer than 3 windows waited behind a full crossing buffer at a buffer swap");
  endtask

  // Run the selected test
  initial begin
    int failures;
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    candidate_valid = 1'b0;
    candidate_data = '0;
    reference_valid = 1'b0;
    reference_data = '0;
    original_valid = 1'b0;
    original_data = '0;
    result_ready = 1'b0;
    core_edge = 0;
    ref_edge = 0;
    core_edge_time = 0;
    ref_edge_time = 0;
    errors = 0;
    monitors_on = 0;
    watchdog_limit = 40000;
    quiet_edges = 0;
    core_resets = 0;
    ref_resets = 0;
    source_index = 0;
    source_limit = -1;
    source_restart = 0;
    presented_index = 0;
    candidate_stall = 0;
    original_stall = 0;
    reference_stall = 0;
    result_stall = 0;
    candidate_pause = 0;
    original_pause = 0;
    reference_pause = 0;
    candidate_hold = 0;
    original_hold = 0;
    reference_hold = 0;
    result_force_low = 0;
    result_force_high = 0;
    scramble = 0;
    rows_to_skip = 0;
    ref_taken_last = 0;
    result_start_edge = 0;
    result_valid_previous = 0;
    result_taken_previous = 0;
    result_waiting = 0;
    result_waiting_data = '0;
    results_checked = 0;
    results_seen = 0;
    core_release_watch = 0;
    core_release_edges = 0;
    candidate_ready_seen = 0;
    original_ready_seen = 0;
    reference_release_watch = 0;
    reference_release_edges = 0;
    ref_edges_in_core_reset = 0;
    reference_words_taken = 0;
    reference_discarded = 0;
    windows_done = 0;
    window_complete_ref_edge = 0;
    words_after_complete = 0;
    candidates_taken = 0;
    rows_taken = 0;
    reference_blocked_run = 0;
    reference_long_stalls = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("test %s seed %0d", test_name, seed);
    random = new(longint'(seed) * 1000 + 17);
    core_random = new(longint'(seed) * 1000 + 29);
    ref_random = new(longint'(seed) * 1000 + 43);
    model = new();
    next_tag = 8'(random.next());

    // Check the model first
    failures = axinite_model_check::model_self_check::run();
    if (failures > 0)
      report_error($sformatf("model self-check failed %0d cases", failures));

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "reset_alone": run_reset_alone();
      "reset_sweep": run_reset_sweep();
      "reset_length": run_reset_length();
      "config": run_config();
      "abort": run_abort();
      "starve": run_starve();
      "backpressure": run_backpressure();
      "displacement": run_displacement();
      "edges": run_edges();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    // Check that nothing more comes out
    wait_idle(20000);
    result_force_high = 1;
    core_step(300);
    $display("summary: %0d core cycles, %0d results checked (%0d with two possible outcomes), %0d core resets, %0d reference resets, %0d candidate beats, %0d rows, %0d words taken, %0d discarded, %0d errors",
             core_edge, results_checked, model.ambiguous_results, core_resets, ref_resets, candidates_taken,
             rows_taken, reference_words_taken, reference_discarded, errors);
    if (results_checked == 0)
      report_error("no result was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
