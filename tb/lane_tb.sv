// Axinite-ME lane testbench

`timescale 1ns/1ps

module lane_tb;

  import axinite_model::*;
  import axinite_stimulus::*;

  localparam real CORE_PERIOD = 0.84175;
  localparam int MAX_ERRORS = 20;

  // Lane protocol
  localparam int SUBBLOCKS = 16;
  localparam int STEP = 6;
  localparam int COMPARE_DELAY = 23;
  localparam int COST_DELAY = 24;
  localparam int SYNC_EDGES = 2;
  localparam logic [23:0] ALL_ONES = 24'hFFFFFF;

  // Bench margins between fills and reads of one buffer. The specification gives the read
  // edges of a subblock but no fill latency, so both gaps are kept generous.
  localparam int READ_TO_FILL = 12;
  localparam int FILL_TO_READ = 10;

  // Planned abort subblock that means no abort
  localparam int NEVER = 16;

  // How best_cost moves during a hypothesis
  localparam int HOLD_HYPOTHESIS = 0;
  localparam int HOLD_SUBBLOCK = 1;
  localparam int EVERY_CYCLE = 2;
  localparam int ZERO = 3;
  localparam int ONES = 4;

  // Original blocks
  localparam int ORIGINAL_RANDOM = 0;
  localparam int ORIGINAL_NEAR = 1;
  localparam int ORIGINAL_EXACT = 2;
  localparam int ORIGINAL_EXTREME = 3;
  localparam int ORIGINAL_MIXED = 4;

  // Patch origins and phases
  localparam int POSITION_RANDOM = 0;
  localparam int POSITION_EDGES = 1;
  localparam int POSITION_OFFSETS = 2;
  localparam int POSITION_CORNERS = 3;
  localparam int PHASE_RANDOM = 0;
  localparam int PHASE_SWEEP = 1;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic fill_valid;
  logic fill_buffer;
  logic [7:0] fill_word;
  logic [119:0] fill_data;
  logic subblock_valid;
  logic subblock_first;
  logic subblock_last;
  logic subblock_buffer;
  logic [5:0] subblock_x;
  logic [5:0] subblock_y;
  logic [3:0] subblock_phase_x;
  logic [3:0] subblock_phase_y;
  logic [7:0] subblock_id;
  logic [159:0] original_block;
  logic [23:0] best_cost;
  logic cost_valid;
  logic cost_abort;
  logic [23:0] cost_satd;
  logic [7:0] cost_id;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Design
  axinite_lane dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fill_valid       (fill_valid),
    .fill_buffer      (fill_buffer),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .subblock_valid   (subblock_valid),
    .subblock_first   (subblock_first),
    .subblock_last    (subblock_last),
    .subblock_buffer  (subblock_buffer),
    .subblock_x       (subblock_x),
    .subblock_y       (subblock_y),
    .subblock_phase_x (subblock_phase_x),
    .subblock_phase_y (subblock_phase_y),
    .subblock_id      (subblock_id),
    .original_block   (original_block),
    .best_cost        (best_cost),
    .cost_valid       (cost_valid),
    .cost_abort       (cost_abort),
    .cost_satd        (cost_satd),
    .cost_id          (cost_id),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // One hypothesis as driven
  class lane_hypothesis;
    int serial;
    bit [7:0] id;
    bit buffer;
    int target;
    int mode;
    longint first_edge;
    int px [SUBBLOCKS];
    int py [SUBBLOCKS];
    int fx [SUBBLOCKS];
    int fy [SUBBLOCKS];
    logic [159:0] original [SUBBLOCKS];
    int satd [SUBBLOCKS];
    int partial [SUBBLOCKS];
  endclass

  // What a phase asks of the next hypothesis
  class recipe;
    int target;
    int mode;
    int gap;
    int switch_buffer;
    int original_style;
    int position_style;
    int phase_style;
    int first_row_offset;
    int first_column_offset;

    function new();
      target = -1;
      mode = -1;
      gap = -1;
      switch_buffer = 0;
      original_style = -1;
      position_style = POSITION_RANDOM;
      phase_style = PHASE_RANDOM;
      first_row_offset = -1;
      first_column_offset = -1;
    endfunction
  endclass

  // Offset orders and window-edge origins
  int column_cycle [9] = '{0, 0, 1, 0, 2, 1, 1, 2, 2};
  int row_cycle [16] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3};
  int corner_x [6] = '{0, 39, 1, 38, 2, 37};
  int corner_y [8] = '{0, 39, 1, 38, 2, 37, 3, 36};

  // Run settings
  string test_name;
  int seed;
  real core_period;
  random_stream random;
  random_stream noise;

  // Bench state
  longint edge_count;
  realtime edge_time;
  int errors;
  bit running;
  bit checks_on;
  bit x_checks_on;
  longint watchdog_limit;
  longint resume_edge;
  int resets;
  bit keep_windows;

  // Hypotheses
  recipe recipes [$];
  lane_hypothesis active;
  lane_hypothesis expected [longint];
  longint last_end_edge;
  int serial_count;
  int issued;
  int checked;
  int aborts_at [SUBBLOCKS + 1];
  int equal_aborts;
  int first_cycle_subblocks;
  int first_cycle_fills;
  int dropped_by_reset;
  int driven_subblock;
  longint driven_edge;

  // best_cost plan
  logic [23:0] best_plan [longint];
  logic [23:0] best_driven [longint];
  longint plan_end;
  int idle_best_mode;
  logic [23:0] best_last;

  // Window buffers
  window_data buffer_window [2];
  bit buffer_ready [2];
  longint ready_edge [2];
  longint busy_until [2];
  longint last_fill_edge [2];
  int read_buffer;
  int filling;
  int fill_rate;
  int fill_rate_forced;
  int refill_chance;
  int earliest_refills;
  int fills_taken;
  int windows_filled;
  bit fill_queue_buffer [$];
  int fill_queue_word [$];
  logic [119:0] fill_queue_data [$];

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

  // Count edges and watch the run length
  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    edge_time = $realtime;
    if (edge_count > watchdog_limit) begin
      report_error($sformatf("watchdog: run longer than %0d cycles", watchdog_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Report an error
  function automatic void report_error(string text);
    errors++;
    $display("ERROR [edge %0d, %0.3f ns] %s", edge_count, $realtime, text);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Random values
  function automatic logic [119:0] noise_samples();
    logic [127:0] word;
    word = scene::noise_word(noise);
    return word[119:0];
  endfunction

  function automatic logic [23:0] random_cost(random_stream source);
    case (source.below(4))
      0: return '0;
      1: return ALL_ONES;
      default: return 24'(source.next());
    endcase
  endfunction

  function automatic int clip(int value);
    if (value < 0)
      return 0;
    if (value > 1023)
      return 1023;
    return value;
  endfunction

  // Make a window of one of several kinds
  function automatic window_data new_window();
    window_data window;
    int kind;
    int level;
    window = new();
    kind = random.below(5);
    case (kind)
      0, 1: scene::smooth_texture(random, window, random.between(0, 40));
      2: begin
        for (int y = 0; y < WINDOW_SIZE; y++)
          for (int x = 0; x < WINDOW_SIZE; x++)
            window.sample[y][x] = 10'(random.below(1024));
      end
      3: begin
        for (int y = 0; y < WINDOW_SIZE; y++)
          for (int x = 0; x < WINDOW_SIZE; x++)
            window.sample[y][x] = random.percent(50) ? 10'd1023 : 10'd0;
      end
      default: begin
        level = random.between(0, 1);
        for (int y = 0; y < WINDOW_SIZE; y++)
          for (int x = 0; x < WINDOW_SIZE; x++)
            window.sample[y][x] = (((x + y * level) % 2) == 0) ? 10'd1023 : 10'd0;
      end
    endcase
    return window;
  endfunction

  // Queue a whole window for one buffer
  function automatic void start_refill(int b);
    window_data window;
    int order [192];
    int kind;
    window = new_window();
    buffer_ready[b] = 0;
    filling = b;
    windows_filled++;
    for (int n = 0; n < 192; n++)
      order[n] = n;
    kind = random.below(10);
    if (kind >= 5) begin
      // shuffle the word order
      for (int n = 191; n > 0; n--) begin
        int m;
        int held;
        m = random.below(n + 1);
        held = order[n];
        order[n] = order[m];
        order[m] = held;
      end
    end
    for (int n = 0; n < 192; n++) begin
      // write some words twice, first with other data
      if (kind >= 8 && random.percent(15)) begin
        fill_queue_buffer.push_back(1'(b));
        fill_queue_word.push_back(order[n]);
        fill_queue_data.push_back(noise_samples());
      end
      fill_queue_buffer.push_back(1'(b));
      fill_queue_word.push_back(order[n]);
      fill_queue_data.push_back(window.get_word(order[n]));
    end
    case (random.below(4))
      0: fill_rate = 100;
      1: fill_rate = random.between(60, 99);
      2: fill_rate = random.between(20, 60);
      default: fill_rate = random.between(20, 40);
    endcase
    if (fill_rate_forced > 0)
      fill_rate = fill_rate_forced;
  endfunction

  function automatic void clear_fill_queue();
    fill_queue_buffer.delete();
    fill_queue_word.delete();
    fill_queue_data.delete();
  endfunction

  // A buffer may be written only well clear of the reads of it
  function automatic bit buffer_busy(int b, longint next);
    if (active != null && active.buffer == 1'(b))
      return 1;
    return next < busy_until[b] + READ_TO_FILL;
  endfunction

  function automatic bit buffer_usable(int b, longint next);
    return buffer_ready[b] && next >= ready_edge[b];
  endfunction

  // Choose the buffer of a new hypothesis, or -1 to wait
  function automatic int pick_buffer(recipe r, longint next);
    int other;
    other = 1 - read_buffer;
    if (r.switch_buffer == 2)
      return buffer_usable(other, next) ? other : -1;
    if (r.switch_buffer == 1 && buffer_usable(other, next))
      return other;
    if (buffer_usable(read_buffer, next))
      return read_buffer;
    if (buffer_usable(other, next))
      return other;
    return -1;
  endfunction

  // Best cost at each compare edge of a hypothesis
  function automatic void plan_best(lane_hypothesis h);
    logic [23:0] value [SUBBLOCKS];
    logic [23:0] constant;
    longint start;
    int t;
    t = h.target;
    for (int s = 0; s < SUBBLOCKS; s++) begin
      if (s < t) begin
        if (random.percent(40))
          value[s] = 24'(h.partial[s] + 1);
        else if (random.percent(60))
          value[s] = 24'(h.partial[s] + 1 + random.below(2000));
        else
          value[s] = 24'(h.partial[s] + 1 + random.below(ALL_ONES - h.partial[s]));
      end else if (s == t) begin
        if (random.percent(40))
          value[s] = 24'(h.partial[s]);
        else
          value[s] = 24'(random.below(h.partial[s] + 1));
      end else begin
        value[s] = random_cost(random);
      end
    end

    // One value through the hypothesis, between the sums before and at the target
    if (t == NEVER) begin
      case (random.below(3))
        0: constant = 24'(h.partial[SUBBLOCKS - 1] + 1);
        1: constant = ALL_ONES;
        default: constant = 24'(h.partial[SUBBLOCKS - 1] + 1 + random.below(5000));
      endcase
    end else begin
      int low;
      int high;
      low = (t == 0) ? 0 : h.partial[t - 1] + 1;
      high = h.partial[t];
      if (low > high)
        constant = 24'(high);
      else if (random.percent(40))
        constant = 24'(high);
      else if (random.percent(50))
        constant = 24'(low);
      else
        constant = 24'(random.between(low, high));
    end
    if (h.mode == ZERO)
      constant = '0;
    if (h.mode == ONES)
      constant = ALL_ONES;

    start = h.first_edge + 1;
    if (start <= plan_end)
      start = plan_end + 1;
    for (longint e = start; e <= h.first_edge + STEP * (SUBBLOCKS - 1) + COMPARE_DELAY; e++) begin
      int s;
      longint offset;
      offset = e - h.first_edge - COMPARE_DELAY;
      if (offset < 0)
        s = 0;
      else
        s = int'((offset + STEP - 1) / STEP);
      case (h.mode)
        HOLD_SUBBLOCK: best_plan[e] = value[s];
        EVERY_CYCLE: begin
          if (offset >= 0 && offset % STEP == 0)
            best_plan[e] = value[s];
          else
            best_plan[e] = random_cost(random);
        end
        default: best_plan[e] = constant;
      endcase
    end
    plan_end = h.first_edge + STEP * (SUBBLOCKS - 1) + COMPARE_DELAY;
  endfunction

  // Build a hypothesis on a buffer from a recipe
  function automatic lane_hypothesis make_hypothesis(recipe r, int b, longint first);
    lane_hypothesis h;
    int original_style;
    int total;
    h = new();
    h.serial = serial_count;
    serial_count++;
    h.id = 8'(h.serial * 37 + seed);
    h.buffer = 1'(b);
    h.first_edge = first;

    // Pick the target and the best_cost movement
    h.target = r.target;
    if (h.target < 0) begin
      case (random.below(10))
        0: h.target = 0;
        1: h.target = random.between(1, 12);
        2: h.target = random.between(7, 8);
        3: h.target = 13;
        4: h.target = 14;
        5: h.target = 15;
        default: h.target = NEVER;
      endcase
    end
    h.mode = r.mode;
    if (h.mode < 0)
      h.mode = random.below(3);
    original_style = r.original_style;
    if (original_style < 0)
      original_style = random.below(5);

    // Subblock patches and original blocks
    total = 0;
    for (int s = 0; s < SUBBLOCKS; s++) begin
      int prediction [4][4];
      int source [4][4];
      int style;
      int spread;
      if (r.position_style == POSITION_EDGES) begin
        h.px[s] = random.percent(50) ? 39 - random.below(2) : random.below(2);
        h.py[s] = random.percent(50) ? 39 - random.below(2) : random.below(2);
      end else if (r.position_style == POSITION_OFFSETS) begin
        // Column and row offsets in de Bruijn order, so that every pair of offsets
        // follows one another within the hypotheses of a run
        h.px[s] = column_cycle[(s + 2 * h.serial) % 9];
        h.px[s] += 3 * random.below((h.px[s] == 0) ? 14 : 13);
        h.py[s] = row_cycle[(s + h.serial) % 16];
        h.py[s] += 4 * random.below(10);
      end else if (r.position_style == POSITION_CORNERS) begin
        h.px[s] = corner_x[(16 * h.serial + s) % 48 % 6];
        h.py[s] = corner_y[(16 * h.serial + s) % 48 / 6];
      end else begin
        h.px[s] = random.percent(15) ? 39 * random.below(2) : random.below(40);
        h.py[s] = random.percent(15) ? 39 * random.below(2) : random.below(40);
      end
      if (s == 0 && r.first_column_offset >= 0)
        h.px[s] = 3 * random.below((r.first_column_offset == 0) ? 14 : 13) + r.first_column_offset;
      if (s == 0 && r.first_row_offset >= 0)
        h.py[s] = 4 * random.below(10) + r.first_row_offset;
      if (r.phase_style == PHASE_SWEEP) begin
        h.fx[s] = (s + h.serial) % 16;
        h.fy[s] = (7 * s + 3 * h.serial) % 16;
      end else begin
        h.fx[s] = random.percent(15) ? 0 : random.below(16);
        h.fy[s] = random.percent(15) ? 8 : random.below(16);
      end
      arithmetic::predict_subblock(buffer_window[b], h.px[s], h.py[s], h.fx[s], h.fy[s], prediction);
      style = original_style;
      if (style == ORIGINAL_MIXED)
        style = random.below(4);
      spread = random.between(1, 12);
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          case (style)
            ORIGINAL_NEAR: source[row][column] = clip(prediction[row][column] + random.between(-spread, spread));
            ORIGINAL_EXACT: source[row][column] = prediction[row][column];
            ORIGINAL_EXTREME: source[row][column] = random.percent(50) ? 1023 : 0;
            default: source[row][column] = random.below(1024);
          endcase
          h.original[s][10 * (4 * row + column) +: 10] = 10'(source[row][column]);
        end
      end
      h.satd[s] = arithmetic::subblock_satd(source, prediction);
      total += h.satd[s];
      h.partial[s] = total;
    end
    plan_best(h);
    return h;
  endfunction

  // Expected result of a hypothesis from the best_cost values that the lane saw
  function automatic void check_cost(lane_hypothesis h, longint k);
    int sum;
    int stop;
    bit abort;
    longint compare;
    sum = 0;
    stop = NEVER;
    abort = 0;
    for (int s = 0; s < SUBBLOCKS && !abort; s++) begin
      sum += h.satd[s];
      compare = h.first_edge + STEP * s + COMPARE_DELAY;
      if (!best_driven.exists(compare)) begin
        report_error($sformatf("no best_cost recorded for edge %0d", compare));
        return;
      end
      if (sum >= int'(best_driven[compare])) begin
        abort = 1;
        stop = s;
        if (sum == int'(best_driven[compare]))
          equal_aborts++;
      end
    end
    checked++;
    aborts_at[stop]++;
    if (cost_valid !== 1'b1) begin
      report_error($sformatf("hypothesis %0d (id %02h): cost_valid %b at edge %0d, %0d edges after its last subblock",
                             h.serial, h.id, cost_valid, k, COST_DELAY));
      return;
    end
    if ($isunknown({cost_abort, cost_satd, cost_id}) || cost_id !== h.id || cost_abort !== abort ||
        cost_satd !== 24'(sum)) begin
      report_error($sformatf("hypothesis %0d: cost id %02h abort %b satd %0d, expected id %02h abort %b satd %0d (stop at subblock %0d, target %0d, mode %0d, buffer %0d)",
                             h.serial, cost_id, cost_abort, cost_satd, h.id, abort, sum, stop, h.target, h.mode,
                             h.buffer));
      for (int s = 0; s < SUBBLOCKS; s++)
        $display("  subblock %2d: px %2d py %2d fx %2d fy %2d satd %6d partial %7d best %0d", s, h.px[s], h.py[s],
                 h.fx[s], h.fy[s], h.satd[s], h.partial[s], best_driven[h.first_edge + STEP * s + COMPARE_DELAY]);
    end
  endfunction

  // Check the outputs that the edge k registered
  function automatic void check_outputs(longint k);
    if (!checks_on)
      return;
    if (!core_rst_n || k < resume_edge) begin
      if (cost_valid !== 1'b0)
        report_error($sformatf("cost_valid %b during reset", cost_valid));
      if (expected.exists(k))
        expected.delete(k);
      return;
    end
    if (x_checks_on && $isunknown({cost_valid, cost_abort}))
      report_error($sformatf("unknown control output after reset: cost_valid %b cost_abort %b", cost_valid,
                             cost_abort));
    if (expected.exists(k)) begin
      check_cost(expected[k], k);
      expected.delete(k);
    end else if (cost_valid !== 1'b0) begin
      report_error($sformatf("cost_valid %b with no hypothesis due (cost_id %02h cost_satd %0d)", cost_valid,
                             cost_id, cost_satd));
    end
  endfunction

  // Drive idle subblock fields
  function automatic void idle_subblock();
    logic [127:0] word;
    word = scene::noise_word(noise);
    subblock_valid = 1'b0;
    subblock_first = word[0];
    subblock_last = word[1];
    subblock_buffer = word[2];
    subblock_x = word[8:3];
    subblock_y = word[14:9];
    subblock_phase_x = word[18:15];
    subblock_phase_y = word[22:19];
    subblock_id = word[30:23];
    original_block = {scene::noise_word(noise), word[31:0]};
  endfunction

  // Drive the subblock port for edge next
  function automatic void drive_subblock(longint next);
    lane_hypothesis h;
    longint offset;
    int s;
    idle_subblock();
    if (active == null && recipes.size() > 0) begin
      int gap;
      int b;
      gap = recipes[0].gap;
      if (gap < 0) begin
        gap = 0;
        if (random.percent(25))
          gap = random.between(1, 20);
        else if (random.percent(8))
          gap = random.between(30, 200);
        recipes[0].gap = gap;
      end
      if (next >= last_end_edge + STEP + gap) begin
        b = pick_buffer(recipes[0], next);
        if (b >= 0) begin
          active = make_hypothesis(recipes.pop_front(), b, next);
          read_buffer = b;
          busy_until[b] = next + STEP * (SUBBLOCKS - 1);
          issued++;
          if (next == resume_edge)
            first_cycle_subblocks++;
        end
      end
    end
    if (active == null)
      return;
    h = active;
    offset = next - h.first_edge;
    if (offset % STEP != 0)
      return;
    s = int'(offset / STEP);
    subblock_valid = 1'b1;
    subblock_first = (s == 0);
    subblock_last = (s == SUBBLOCKS - 1);
    subblock_buffer = h.buffer;
    subblock_x = 6'(h.px[s]);
    subblock_y = 6'(h.py[s]);
    subblock_phase_x = 4'(h.fx[s]);
    subblock_phase_y = 4'(h.fy[s]);
    subblock_id = h.id;
    original_block = h.original[s];
    driven_subblock = s;
    driven_edge = next;
    if (s == SUBBLOCKS - 1) begin
      expected[next + COST_DELAY] = h;
      last_end_edge = next;
      active = null;
    end
  endfunction

  // Keep a ready buffer for a hypothesis that asks for a switch
  function automatic bit switch_waiting();
    return recipes.size() > 0 && recipes[0].switch_buffer != 0;
  endfunction

  // Drive the fill port for edge next
  function automatic void drive_fill(longint next);
    int b;
    fill_valid = 1'b0;
    fill_buffer = noise.next() % 2;
    fill_word = 8'(noise.next());
    fill_data = noise_samples();
    if (filling < 0) begin
      if (!buffer_ready[read_buffer] && !buffer_busy(read_buffer, next))
        start_refill(read_buffer);
      else if (!buffer_ready[1 - read_buffer] && !buffer_busy(1 - read_buffer, next))
        start_refill(1 - read_buffer);
      else if (random.percent(refill_chance) && !buffer_busy(1 - read_buffer, next) && !switch_waiting())
        start_refill(1 - read_buffer);
    end
    if (filling < 0 || fill_queue_word.size() == 0)
      return;
    b = filling;
    if (buffer_busy(b, next) || !random.percent(fill_rate))
      return;
    if (next == busy_until[b] + READ_TO_FILL && fill_queue_word.size() >= 192)
      earliest_refills++;
    fill_valid = 1'b1;
    fill_buffer = fill_queue_buffer.pop_front();
    fill_word = 8'(fill_queue_word.pop_front());
    fill_data = fill_queue_data.pop_front();
    buffer_window[b].set_word(int'(fill_word), fill_data);
    last_fill_edge[b] = next;
    fills_taken++;
    if (next == resume_edge)
      first_cycle_fills++;
    if (fill_queue_word.size() == 0) begin
      buffer_ready[b] = 1;
      ready_edge[b] = next + FILL_TO_READ;
      filling = -1;
    end
  endfunction

  // Drive best_cost for edge next
  function automatic void drive_best(longint next);
    logic [23:0] value;
    if (best_plan.exists(next)) begin
      value = best_plan[next];
      best_plan.delete(next);
    end else if (idle_best_mode == 0) begin
      value = best_last;
    end else begin
      value = random_cost(noise);
    end
    best_cost = value;
    best_last = value;
    best_driven[next] = value;
    if (best_driven.exists(next - 400))
      best_driven.delete(next - 400);
  endfunction

  // Drive transfers while the lane is in reset, with every field in its range
  function automatic void drive_reset_noise(longint next);
    idle_subblock();
    subblock_valid = noise.percent(50);
    if (subblock_valid) begin
      subblock_x = 6'(noise.below(40));
      subblock_y = 6'(noise.below(40));
    end
    fill_valid = 1'b0;
    fill_buffer = noise.next() % 2;
    fill_word = 8'(noise.next());
    fill_data = noise_samples();
    for (int b = 0; b < 2; b++) begin
      if (!buffer_ready[b] && noise.percent(50)) begin
        fill_valid = 1'b1;
        fill_buffer = 1'(b);
        fill_word = 8'(noise.below(192));
      end
    end
    best_cost = random_cost(noise);
    best_driven[next] = best_cost;
  endfunction

  // Check and drive at every falling edge
  always @(negedge core_clk) begin
    if (running) begin
      check_outputs(edge_count);
      if (!core_rst_n || edge_count + 1 < resume_edge) begin
        drive_reset_noise(edge_count + 1);
      end else begin
        drive_subblock(edge_count + 1);
        drive_fill(edge_count + 1);
        drive_best(edge_count + 1);
      end
      if (idle_best_mode >= 0 && noise.percent(1))
        idle_best_mode = noise.below(2);
    end
  end

  // Wait for clock edges
  task automatic step(int count);
    repeat (count)
      @(posedge core_clk);
    #0.05;
  endtask

  // Forget everything in flight, as a reset does
  function automatic void reset_state();
    if (active != null)
      dropped_by_reset++;
    dropped_by_reset += expected.num();
    active = null;
    expected.delete();
    best_plan.delete();
    plan_end = 0;
    last_end_edge = -1000;
    if (filling >= 0) begin
      buffer_ready[filling] = 0;
      filling = -1;
    end
    clear_fill_queue();
    for (int b = 0; b < 2; b++) begin
      busy_until[b] = -1000;
      if (!keep_windows || last_fill_edge[b] >= edge_count - 8)
        buffer_ready[b] = 0;
      else
        ready_edge[b] = 0;
    end
  endfunction

  // Keep reset edges clear of both clock edges
  task automatic avoid_edges();
    real phase;
    phase = ($realtime - edge_time) / core_period;
    while (phase < 0.05 || (phase > 0.45 && phase < 0.55) || phase > 0.95) begin
      #(core_period * 0.05);
      phase = ($realtime - edge_time) / core_period;
    end
  endtask

  // Apply core_rst_n after the next edge; length in core_clk periods
  task automatic pulse_reset(real length, real phase);
    @(posedge core_clk);
    #(core_period * phase);
    avoid_edges();
    core_rst_n = 1'b0;
    resets++;
    $display("[edge %0d] core_rst_n asserted for %0.2f cycles (%0d hypotheses in flight)", edge_count, length,
             expected.num() + ((active != null) ? 1 : 0));
    reset_state();
    #0.01;
    if (checks_on && cost_valid !== 1'b0)
      report_error("cost_valid not low in the cycle that core_rst_n asserts");
    #(core_period * length - 0.01);
    avoid_edges();
    core_rst_n = 1'b1;
    resume_edge = edge_count + SYNC_EDGES + 1;
    x_checks_on = 1;
    $display("[edge %0d] core_rst_n released, first access at edge %0d", edge_count, resume_edge);
  endtask

  // Wait until every queued hypothesis has returned its cost
  task automatic drain(longint limit);
    longint start;
    start = edge_count;
    while (recipes.size() > 0 || active != null || expected.num() > 0) begin
      @(posedge core_clk);
      if (edge_count - start > limit) begin
        report_error($sformatf("not drained after %0d cycles: %0d recipes, %0d costs due", limit, recipes.size(),
                               expected.num()));
        return;
      end
    end
    step(4);
  endtask

  // Wait until the edge that takes a subblock of the given index
  task automatic wait_subblock(int s, longint limit);
    longint start;
    start = edge_count;
    driven_subblock = -1;
    while (driven_subblock != s || edge_count < driven_edge) begin
      @(posedge core_clk);
      if (edge_count - start > limit) begin
        report_error($sformatf("no hypothesis reached subblock %0d in %0d cycles", s, limit));
        return;
      end
    end
  endtask

  // Queue hypotheses
  function automatic void add_recipe(int target, int mode, int gap, int switch_buffer, int original_style);
    recipe r;
    r = new();
    r.target = target;
    r.mode = mode;
    r.gap = gap;
    r.switch_buffer = switch_buffer;
    r.original_style = original_style;
    recipes.push_back(r);
  endfunction

  function automatic void add_random(int count);
    for (int n = 0; n < count; n++) begin
      recipe r;
      r = new();
      r.switch_buffer = random.percent(20) ? 1 : 0;
      if (random.percent(10))
        r.position_style = POSITION_EDGES;
      if (random.percent(10))
        r.phase_style = PHASE_SWEEP;
      if (random.percent(5))
        r.mode = ZERO + random.below(2);
      recipes.push_back(r);
    end
  endfunction

  function automatic void progress(string what);
    $display("[edge %0d] %s: %0d hypotheses issued, %0d checked, %0d windows, %0d fill words, %0d errors",
             edge_count, what, issued, checked, windows_filled, fills_taken, errors);
  endfunction

  // Abort targets under every movement of best_cost
  task automatic run_directed();
    int targets [8];
    watchdog_limit = 60000;
    refill_chance = 3;
    targets = '{0, 1, 7, 8, 13, 14, 15, NEVER};

    $display("phase: hypotheses back to back, aborts on subblocks 0, 1, 7, 8, 13, 14, 15 and never");
    for (int round = 0; round < 3; round++)
      for (int mode = HOLD_HYPOTHESIS; mode <= EVERY_CYCLE; mode++)
        for (int n = 0; n < 8; n++)
          add_recipe(targets[n], mode, 0, (n % 3 == round) ? 2 : 0, (round == 1) ? ORIGINAL_MIXED : ORIGINAL_RANDOM);
    drain(20000);
    progress("back to back");

    $display("phase: gaps between hypotheses");
    for (int n = 0; n < 24; n++)
      add_recipe(targets[n % 8], n % 3, (n % 2 == 0) ? random.between(1, 30) : random.between(100, 180), n % 2,
                 ORIGINAL_MIXED);
    drain(12000);
    progress("gaps");

    $display("phase: best_cost at zero and all ones, exact and near originals");
    add_recipe(0, ZERO, 0, 0, ORIGINAL_EXACT);
    add_recipe(NEVER, ONES, 0, 0, ORIGINAL_EXTREME);
    add_recipe(0, ZERO, 0, 2, ORIGINAL_NEAR);
    add_recipe(NEVER, HOLD_HYPOTHESIS, 0, 0, ORIGINAL_EXACT);
    add_recipe(15, HOLD_SUBBLOCK, 0, 0, ORIGINAL_NEAR);
    add_recipe(NEVER, ONES, 0, 2, ORIGINAL_RANDOM);
    add_recipe(14, EVERY_CYCLE, 0, 0, ORIGINAL_NEAR);
    add_recipe(13, HOLD_HYPOTHESIS, 0, 0, ORIGINAL_EXTREME);
    drain(4000);
    progress("extremes");

    $display("phase: origins at the window edges, every phase");
    for (int n = 0; n < 32; n++) begin
      recipe r;
      r = new();
      r.position_style = (n % 2 == 0) ? POSITION_EDGES : POSITION_RANDOM;
      r.phase_style = PHASE_SWEEP;
      r.switch_buffer = (n % 8 == 4) ? 2 : 0;
      r.target = (n % 3 == 0) ? NEVER : -1;
      recipes.push_back(r);
    end
    drain(8000);
    progress("edges");

    $display("phase: every subblock's partial sum, against its own original block");
    for (int n = 0; n < 32; n++)
      add_recipe(n % 16, (n < 16) ? HOLD_SUBBLOCK : EVERY_CYCLE, 0, 0, (n % 2 == 0) ? ORIGINAL_EXACT : ORIGINAL_NEAR);
    drain(8000);
    progress("partial sums");

    $display("phase: buffer switches back to back, each refill from the earliest edge at one word a cycle");
    refill_chance = 100;
    fill_rate_forced = 100;
    for (int n = 0; n < 16; n++)
      add_recipe(targets[7 - n % 8], n % 3, 0, 2, ORIGINAL_MIXED);
    drain(12000);
    refill_chance = 3;
    fill_rate_forced = 0;
    progress("switches");
    if (earliest_refills == 0)
      report_error("no refill started at the earliest edge after the last read of its buffer");
    else
      $display("%0d refills started %0d edges after the last subblock that read the buffer", earliest_refills,
               READ_TO_FILL);

    $display("phase: core_rst_n in mid-hypothesis at the minimum length, then an access in the first cycle");
    add_random(3);
    wait_subblock(9, 3000);
    add_random(4);
    pulse_reset(4.0, 0.3);
    drain(6000);
    progress("reset");
    if (first_cycle_subblocks == 0 || first_cycle_fills == 0)
      report_error($sformatf("no access in the first cycle after reset (subblocks %0d, fills %0d)",
                             first_cycle_subblocks, first_cycle_fills));
  endtask

  // Every column and row offset of a patch, and origins at the window edges
  task automatic run_offsets();
    watchdog_limit = 40000;
    refill_chance = 5;

    $display("phase: column offsets 0 to 2 and row offsets 0 to 3, every pair in turn, back to back");
    for (int n = 0; n < 18; n++) begin
      recipe r;
      r = new();
      r.position_style = POSITION_OFFSETS;
      r.phase_style = (n % 2 == 0) ? PHASE_SWEEP : PHASE_RANDOM;
      r.switch_buffer = (n % 6 == 5) ? 2 : 0;
      r.gap = 0;
      r.target = (n % 3 == 0) ? NEVER : -1;
      recipes.push_back(r);
    end
    drain(8000);
    progress("offsets");

    $display("phase: origins 0 to 2 and 36 to 39 on both axes, every phase");
    for (int n = 0; n < 12; n++) begin
      recipe r;
      r = new();
      r.position_style = POSITION_CORNERS;
      r.phase_style = (n % 3 == 2) ? PHASE_RANDOM : PHASE_SWEEP;
      r.switch_buffer = (n % 4 == 3) ? 2 : 0;
      r.gap = (n % 5 == 4) ? random.between(1, 12) : 0;
      r.target = (n % 2 == 0) ? NEVER : -1;
      r.original_style = (n % 4 == 1) ? ORIGINAL_EXACT : ORIGINAL_MIXED;
      recipes.push_back(r);
    end
    drain(6000);
    progress("corners");

    $display("phase: a first subblock at each column and row offset after a hypothesis on the other buffer");
    for (int m = 0; m < 4; m++) begin
      for (int o = 0; o < 3; o++) begin
        recipe r;
        r = new();
        r.first_row_offset = m;
        r.first_column_offset = o;
        r.switch_buffer = 1;
        r.gap = 0;
        recipes.push_back(r);
      end
    end
    drain(6000);
    progress("first offsets");
  endtask

  // Aborts on subblocks 13 to 15 followed at once by a hypothesis whose first
  // patch starts at each row offset; the second one's cost is checked whole
  task automatic run_abort_offsets();
    int modes [3];
    watchdog_limit = 60000;
    refill_chance = 3;
    modes = '{HOLD_HYPOTHESIS, HOLD_SUBBLOCK, EVERY_CYCLE};
    for (int parity = 0; parity < 2; parity++) begin
      $display("phase: aborted hypotheses of parity %0d, then row offsets 0 to 3 at once", parity);
      if (parity == 1)
        add_random(1);
      for (int t = 13; t <= 15; t++) begin
        for (int m = 0; m < 4; m++) begin
          for (int o = 0; o < 3; o++) begin
            recipe r;
            add_recipe(t, modes[(t + m + o + parity) % 3], 0, 0, ORIGINAL_MIXED);
            r = new();
            r.target = ((m + o) % 2 == 0) ? NEVER : -1;
            r.mode = modes[(m + 2 * o) % 3];
            r.gap = 0;
            r.first_row_offset = m;
            r.first_column_offset = o;
            r.original_style = ORIGINAL_MIXED;
            recipes.push_back(r);
          end
        end
      end
      drain(12000);
      progress("aborts before each offset");
    end

    $display("phase: aborts on every subblock, then a hypothesis at row offset 3");
    for (int t = 0; t < 16; t++) begin
      recipe r;
      add_recipe(t, HOLD_SUBBLOCK, 0, 0, ORIGINAL_NEAR);
      r = new();
      r.target = NEVER;
      r.gap = 0;
      r.first_row_offset = 3;
      recipes.push_back(r);
    end
    drain(6000);
    progress("aborts on every subblock");
  endtask

  // Random traffic with resets
  task automatic run_random();
    int count;
    real length;
    real phase;
    watchdog_limit = 150000;
    refill_chance = random.between(1, 20);
    count = 400;
    $display("phase: %0d random hypotheses with 4 resets, refill chance %0d%%", count, refill_chance);
    for (int part = 0; part < 4; part++) begin
      add_random(count / 4);
      step(random.between(1000, 12000));
      if (random.percent(50))
        wait_subblock(random.between(0, 15), 20000);
      progress("random traffic");
      length = 4.0 + real'(random.below(12));
      length += 0.1 * real'(random.below(9));
      phase = 0.1 + 0.1 * real'(random.below(8));
      pulse_reset(length, phase);
    end
    drain(60000);
    progress("random traffic");
  endtask

  // Resets at chosen points
  task automatic run_reset();
    real length;
    real phase;
    watchdog_limit = 60000;
    refill_chance = 10;

    $display("phase: core_rst_n at the minimum length in each part of a hypothesis");
    for (int n = 0; n < 4; n++) begin
      add_random(3);
      wait_subblock(4 * n + 1, 4000);
      pulse_reset(4.0, 0.2 + 0.2 * real'(n));
      drain(4000);
      progress("reset in a hypothesis");
    end

    $display("phase: core_rst_n in the cycle before a cost is registered");
    add_random(2);
    wait_subblock(15, 4000);
    step(COST_DELAY - 2);
    pulse_reset(5.0, 0.3);
    drain(4000);

    $display("phase: core_rst_n while a window is filled");
    refill_chance = 100;
    add_random(3);
    for (int n = 0; n < 4000 && (filling < 0 || fill_queue_word.size() > 150); n++)
      step(1);
    if (filling < 0)
      report_error("no window fill started");
    pulse_reset(6.3, 0.4);
    refill_chance = 10;
    drain(4000);

    $display("phase: core_rst_n again while the lane's reset synchronizer releases");
    add_random(2);
    wait_subblock(6, 4000);
    pulse_reset(4.0, 0.7);
    step(1);
    pulse_reset(4.0, 0.3);
    drain(4000);

    $display("phase: core_rst_n at random points of random traffic");
    for (int n = 0; n < 16; n++) begin
      add_random(random.between(1, 4));
      if (random.percent(70))
        wait_subblock(random.between(0, 15), 4000);
      else
        step(random.between(1, 600));
      length = 4.0 + real'(random.below(4));
      length += 0.1 * real'(random.below(9));
      phase = 0.1 + 0.1 * real'(random.below(8));
      pulse_reset(length, phase);
      if (random.percent(50))
        drain(4000);
    end
    drain(8000);
    progress("random resets");

    $display("phase: core_rst_n with every buffer refilled afterwards");
    keep_windows = 0;
    add_random(2);
    wait_subblock(3, 4000);
    pulse_reset(8.0, 0.55);
    keep_windows = 1;
    drain(4000);
    progress("resets");
  endtask

  // Run the selected test
  initial begin
    core_rst_n = 1'b1;
    fill_valid = 1'b0;
    fill_buffer = 1'b0;
    fill_word = '0;
    fill_data = '0;
    subblock_valid = 1'b0;
    subblock_first = 1'b0;
    subblock_last = 1'b0;
    subblock_buffer = 1'b0;
    subblock_x = '0;
    subblock_y = '0;
    subblock_phase_x = '0;
    subblock_phase_y = '0;
    subblock_id = '0;
    original_block = '0;
    best_cost = '0;
    edge_count = 0;
    edge_time = 0;
    errors = 0;
    running = 0;
    checks_on = 0;
    x_checks_on = 0;
    watchdog_limit = 100000;
    resume_edge = 0;
    resets = 0;
    keep_windows = 1;
    active = null;
    last_end_edge = -1000;
    serial_count = 0;
    issued = 0;
    checked = 0;
    for (int s = 0; s <= SUBBLOCKS; s++)
      aborts_at[s] = 0;
    equal_aborts = 0;
    first_cycle_subblocks = 0;
    first_cycle_fills = 0;
    dropped_by_reset = 0;
    plan_end = 0;
    idle_best_mode = 0;
    best_last = '0;
    read_buffer = 0;
    filling = -1;
    fill_rate = 100;
    fill_rate_forced = 0;
    refill_chance = 5;
    earliest_refills = 0;
    fills_taken = 0;
    windows_filled = 0;
    for (int b = 0; b < 2; b++) begin
      buffer_window[b] = new();
      buffer_ready[b] = 0;
      ready_edge[b] = 0;
      busy_until[b] = -1000;
      last_fill_edge[b] = -1000;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("test %s seed %0d", test_name, seed);
    random = new(longint'(seed) * 1000 + 71);
    noise = new(longint'(seed) * 1000 + 83);

    // Reset from the start, then release away from an edge
    #0.1;
    core_rst_n = 1'b0;
    checks_on = 1;
    running = 1;
    resume_edge = 1000000;
    step(10);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    resume_edge = edge_count + SYNC_EDGES + 1;
    x_checks_on = 1;
    $display("[edge %0d] core_rst_n released", edge_count);

    case (test_name)
      "directed": run_directed();
      "offsets": run_offsets();
      "abort_offsets": run_abort_offsets();
      "random": run_random();
      "reset": run_reset();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    // Check that nothing more comes out
    drain(20000);
    step(200);
    $display("aborts by subblock: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, never %0d; %0d on an equal best_cost",
             aborts_at[0], aborts_at[1], aborts_at[2], aborts_at[3], aborts_at[4], aborts_at[5], aborts_at[6],
             aborts_at[7], aborts_at[8], aborts_at[9], aborts_at[10], aborts_at[11], aborts_at[12], aborts_at[13],
             aborts_at[14], aborts_at[15], aborts_at[NEVER], equal_aborts);
    $display("summary: %0d cycles, %0d hypotheses issued, %0d costs checked, %0d dropped by %0d resets, %0d windows, %0d fill words, %0d errors",
             edge_count, issued, checked, dropped_by_reset, resets, windows_filled, fills_taken, errors);
    if (checked == 0)
      report_error("no cost was checked");
    if (test_name == "directed") begin
      if (aborts_at[0] == 0 || aborts_at[7] + aborts_at[8] == 0 || aborts_at[13] == 0 || aborts_at[14] == 0 ||
          aborts_at[15] == 0 || aborts_at[NEVER] == 0 || equal_aborts == 0)
        report_error("an abort case was not reached");
    end
    if (test_name == "abort_offsets") begin
      if (aborts_at[13] < 8 || aborts_at[14] < 8 || aborts_at[15] < 8 || aborts_at[NEVER] == 0)
        report_error("too few aborts on subblocks 13 to 15");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
