// Hypothesis sequencer

module hypothesis_sequencer
  import axinite_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        reset,

  // CU start
  input  logic                        start_valid,
  output logic                        start_ready,
  input  logic [TAG_BITS-1:0]         start_tag,
  input  logic                        start_two,
  input  logic                        start_no_window,
  input  logic                        start_buffer,
  input  logic [1:0]                  start_original_slot,
  input  logic [LAMBDA_BITS-1:0]      start_lambda,
  input  logic [7:0]                  start_direction_enable,
  input  logic [3:0]                  start_distance_enable,
  input  logic [4*DISTANCE_BITS-1:0]  start_distance,
  input  logic [7:0]                  start_window_dx,
  input  logic [7:0]                  start_window_dy,
  input  logic [1:0]                  start_model,
  input  logic [191:0]                start_mv,

  // candidate setup
  output logic [1:0]                  setup_model,
  output logic [191:0]                setup_mv,
  output logic [7:0]                  setup_window_dx,
  output logic [7:0]                  setup_window_dy,
  output logic [1:0]                  setup_entry,
  output logic                        setup_write,
  output logic [1:0]                  setup_write_entry,

  // subblock steps
  output logic                        step_running,
  output logic [3:0]                  step_phase,
  output logic [3:0]                  step_subblock,
  output logic                        step_candidate,
  output logic                        issue,
  output logic                        issue_cu_first,
  output logic                        issue_cu_last,

  // hypotheses of the round
  output logic [LANES*11-1:0]         offset_x,
  output logic [LANES*11-1:0]         offset_y,
  output logic [LANES-1:0]            lane_enable,
  output logic [LANES*ID_BITS-1:0]    lane_id,

  // running CU
  output logic                        cu_parity,
  output logic                        cu_buffer,
  output logic [1:0]                  cu_original_slot,
  output logic [TAG_BITS-1:0]         cu_tag,
  output logic                        cu_no_window,

  // lambda of a starting CU
  output logic [1:0]                  lambda_load,
  output logic [LAMBDA_BITS-1:0]      lambda_value
);

  // The setup count runs from 1 to SETUP_LAST after the start decision. The four
  // setup entries (x and y of candidate 0, then of candidate 1) enter the six
  // setup registers of the motion field one a cycle from SETUP_PICK, which is the
  // count of the start decision. The first entry loads with the CU's own
  // registers at CU_BEGIN, which is the earliest edge at which the running CU no
  // longer reads them; the others follow on the next three edges. Candidate 0's
  // y entry, loaded one edge after the begin, reaches the vector register
  // FIELD_STAGES edges later, which is the edge before the first issue.
  localparam logic [3:0] SETUP_PICK = 4'd0;
  localparam logic [3:0] SETUP_STAGES = 4'd6;
  localparam logic [3:0] CU_BEGIN = 4'd6;
  localparam logic [3:0] SETUP_LAST = 4'd9;
  localparam int FIELD_STAGES = 4;

  // A new CU may begin on the last issue edge of the running CU or later, so it
  // is decided at most CU_BEGIN edges before that issue: from this phase of the
  // last round's subblock 14 on.
  localparam logic [3:0] ISSUE_PHASE = 4'(SUBBLOCK_CYCLES - 1);
  localparam logic [3:0] BEGIN_PHASE = 4'(2 * SUBBLOCK_CYCLES - 1) - CU_BEGIN;

  // A start that finds the engine idle waits START_WAIT cycles before its
  // decision, so that its first issue comes START_CYCLES edges after the
  // transfer, the engine's share of the start latency.
  localparam int START_CYCLES = 16;
  localparam logic [1:0] START_WAIT = 2'(START_CYCLES - 1 - int'(CU_BEGIN) - SUBBLOCK_CYCLES);

  // pending start
  logic                       pending_valid;
  logic [TAG_BITS-1:0]        pending_tag;
  logic                       pending_two;
  logic                       pending_no_window;
  logic                       pending_buffer;
  logic [1:0]                 pending_original_slot;
  logic [LAMBDA_BITS-1:0]     pending_lambda;
  logic [7:0]                 pending_direction_enable;
  logic [3:0]                 pending_distance_enable;
  logic [4*DISTANCE_BITS-1:0] pending_distance;
  logic [7:0]                 pending_window_dx;
  logic [7:0]                 pending_window_dy;
  logic [1:0]                 pending_model;
  logic [191:0]               pending_mv;

  // setup and step control
  logic [3:0]                 setup_count;
  logic [3:0]                 setup_count_next;
  logic [1:0]                 start_wait;
  logic                       closing;
  logic                       setup_begin;
  logic                       cu_begin;
  logic                       setup_done;
  logic                       issue_next;
  logic [3:0]                 round;
  logic [3:0]                 last_round;
  logic                       last_step;

  // running CU
  logic                       cu_two;
  logic [7:0]                 cu_direction_enable;
  logic [3:0]                 cu_distance_enable;
  logic [4*DISTANCE_BITS-1:0] cu_distance;
  logic [LANES-1:0][10:0]     cu_minus_distance;

  // direction of the round
  logic [2:0]                 direction;
  logic                       x_plus;
  logic                       x_minus;
  logic                       y_plus;
  logic                       y_minus;

  assign start_ready = !pending_valid && !reset;

  // The start registers follow the start fields while no start is held, so
  // their enable is a register and they hold from the transfer on.
  always_ff @(posedge core_clk) begin
    if (!pending_valid) begin
      pending_tag <= start_tag;
      pending_two <= start_two;
      pending_no_window <= start_no_window;
      pending_buffer <= start_buffer;
      pending_original_slot <= start_original_slot;
      pending_lambda <= start_lambda;
      pending_direction_enable <= start_direction_enable;
      pending_distance_enable <= start_distance_enable;
      pending_distance <= start_distance;
      pending_window_dx <= start_window_dx;
      pending_window_dy <= start_window_dy;
      pending_model <= start_model;
      pending_mv <= start_mv;
    end
  end

  // hold the start until its setup ends
  always_ff @(posedge core_clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else if (start_valid && start_ready)
      pending_valid <= 1'b1;
    else if (setup_done)
      pending_valid <= 1'b0;
  end

  // count the cycles since the transfer
  always_ff @(posedge core_clk) begin
    if (reset || (start_valid && start_ready))
      start_wait <= 2'd0;
    else if (start_wait != START_WAIT)
      start_wait <= start_wait + 2'd1;
  end

  // decide the start
  assign last_round = cu_no_window ? 4'd0 : (cu_two ? 4'd15 : 4'd7);
  assign last_step = (round == last_round) && (step_subblock == 4'd15);
  assign closing = (round == last_round)
                   && ((step_subblock == 4'd15) || ((step_subblock == 4'd14) && (step_phase >= BEGIN_PHASE)));
  assign setup_begin = pending_valid
                       && (setup_count == 4'd0)
                       && (start_wait == START_WAIT)
                       && (!step_running || closing);

  // count the setup
  always_comb begin
    if (setup_begin)
      setup_count_next = 4'd1;
    else if (setup_count == SETUP_LAST)
      setup_count_next = 4'd0;
    else if (setup_count != 4'd0)
      setup_count_next = setup_count + 4'd1;
    else
      setup_count_next = 4'd0;
  end

  always_ff @(posedge core_clk) begin
    if (reset)
      setup_count <= 4'd0;
    else
      setup_count <= setup_count_next;
  end

  // The CU begins on the edge that ends count CU_BEGIN. Its flag is decoded a
  // count early into a register, because it enables every register of the CU.
  // The rate table of cost select has a flag of its own for each parity. The
  // starting CU takes the parity that the running CU does not have, which
  // changes only on the edge that begins a CU.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      cu_begin <= 1'b0;
      lambda_load <= '0;
    end else begin
      cu_begin <= (setup_count == CU_BEGIN - 4'd1);
      lambda_load[0] <= (setup_count == CU_BEGIN - 4'd1) && cu_parity;
      lambda_load[1] <= (setup_count == CU_BEGIN - 4'd1) && !cu_parity;
    end
  end

  assign setup_done = (setup_count == SETUP_LAST);

  // The entry picked at a count is the count, taken into a register a cycle
  // ahead for the wide pick.
  always_ff @(posedge core_clk) begin
    setup_entry <= 2'(setup_count_next - SETUP_PICK);
  end
  assign setup_write = (setup_count >= CU_BEGIN) && (setup_count <= SETUP_LAST);
  assign setup_write_entry = 2'(setup_count - CU_BEGIN);
  assign setup_model = pending_model;
  assign setup_mv = pending_mv;
  assign setup_window_dx = pending_window_dx;
  assign setup_window_dy = pending_window_dy;

  // load the CU
  always_ff @(posedge core_clk) begin
    if (cu_begin) begin
      cu_tag <= pending_tag;
      cu_two <= pending_two;
      cu_buffer <= pending_buffer;
      cu_original_slot <= pending_original_slot;
      cu_direction_enable <= pending_direction_enable;
      cu_distance_enable <= pending_distance_enable;
      cu_distance <= pending_distance;
      for (int lane = 0; lane < LANES; lane++)
        cu_minus_distance[lane] <= -{1'b0, pending_distance[DISTANCE_BITS*lane +: DISTANCE_BITS]};
    end
  end

  // The parity labels the costs of a CU, and the CU kind sets the last round,
  // so both are reset.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      cu_parity <= 1'b0;
      cu_no_window <= 1'b0;
    end else if (cu_begin) begin
      cu_parity <= !cu_parity;
      cu_no_window <= pending_no_window;
    end
  end

  // Step through phases, subblocks and rounds. The candidate of the round has a
  // register of its own, because it selects the candidate registers of the
  // motion field.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      step_running <= 1'b0;
      step_phase <= 4'd0;
      step_subblock <= 4'd0;
      round <= 4'd0;
      step_candidate <= 1'b0;
    end else if (cu_begin) begin
      step_running <= 1'b1;
      step_phase <= 4'd0;
      step_subblock <= 4'd0;
      round <= 4'd0;
      step_candidate <= 1'b0;
    end else if (step_running) begin
      if (step_phase == ISSUE_PHASE) begin
        step_phase <= 4'd0;
        step_subblock <= step_subblock + 4'd1;
        if (step_subblock == 4'd15) begin
          round <= round + 4'd1;
          step_candidate <= 1'((round + 4'd1) >> 3);
        end
        if (last_step)
          step_running <= 1'b0;
      end else begin
        step_phase <= step_phase + 4'd1;
      end
    end
  end

  // The issue flags are decoded a phase early into registers, because they
  // enable the issue register, the closing CU and the best-cost copies. The round
  // and subblock do not change on the edge before an issue, and a CU never begins
  // on it.
  assign issue_next = !cu_begin && step_running && (step_phase == ISSUE_PHASE - 4'd1);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      issue <= 1'b0;
      issue_cu_first <= 1'b0;
      issue_cu_last <= 1'b0;
    end else begin
      issue <= issue_next;
      issue_cu_first <= issue_next && (round == 4'd0) && (step_subblock == 4'd0);
      issue_cu_last <= issue_next && last_step;
    end
  end


  // decode the direction
  assign direction = round[2:0];
  always_ff @(posedge core_clk) begin
    x_plus <= (direction == 3'd0) || (direction == 3'd4) || (direction == 3'd5);
    x_minus <= (direction == 3'd1) || (direction == 3'd6) || (direction == 3'd7);
    y_plus <= (direction == 3'd2) || (direction == 3'd4) || (direction == 3'd6);
    y_minus <= (direction == 3'd3) || (direction == 3'd5) || (direction == 3'd7);
  end

  // offsets and labels of the four hypotheses
  for (genvar lane = 0; lane < LANES; lane++) begin : hypothesis
    logic [10:0] distance;
    logic [10:0] step_x;
    logic [10:0] step_y;

    assign distance = {1'b0, cu_distance[DISTANCE_BITS*lane +: DISTANCE_BITS]};

    // The direction flags and the offsets are registered, so that the motion
    // field adds the offsets from registers. They lag the round by two edges,
    // which the step covers. The negated distances are taken with the CU.
    always_ff @(posedge core_clk) begin
      step_x <= x_plus ? distance : (x_minus ? cu_minus_distance[lane] : 11'd0);
      step_y <= y_plus ? distance : (y_minus ? cu_minus_distance[lane] : 11'd0);
    end

    assign offset_x[11*lane +: 11] = step_x;
    assign offset_y[11*lane +: 11] = step_y;
    assign lane_enable[lane] = !cu_no_window
                               && cu_direction_enable[direction]
                               && cu_distance_enable[lane];
    assign lane_id[ID_BITS*lane +: ID_BITS] = {cu_parity, round == last_round, round, 2'(lane)};
  end

  assign lambda_value = pending_lambda;

  // The start decision, the start wait and the first vector of a CU are
  // scheduled for this step length only.
  if (int'(CU_BEGIN) <= int'(ISSUE_PHASE) || int'(CU_BEGIN) > int'(ISSUE_PHASE) + SUBBLOCK_CYCLES
      || START_CYCLES - 1 - int'(CU_BEGIN) - SUBBLOCK_CYCLES < 0
      || START_CYCLES - 1 - int'(CU_BEGIN) - SUBBLOCK_CYCLES > 3
      || FIELD_STAGES + 2 > SUBBLOCK_CYCLES) begin : g_step_check
    $fatal(1, "the CU begin is not scheduled for %0d cycles a subblock", SUBBLOCK_CYCLES);
  end

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge core_clk) if (reset) reset_seen <= 1'b1;

  // start fields are held until the transfer
  start_held: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    start_valid && !start_ready |=> start_valid
                                    && $stable({start_tag, start_two, start_no_window,
                                                start_buffer, start_original_slot, start_lambda,
                                                start_direction_enable, start_distance_enable,
                                                start_distance, start_window_dx, start_window_dy,
                                                start_model, start_mv}));

  // a CU begins only on or after the last issue of the one before
  begin_after_last: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    cu_begin |-> !step_running || issue_cu_last);

  // issues are exactly one step apart within a CU
  logic [SUBBLOCK_CYCLES-2:0] issue_history;
  logic [SUBBLOCK_CYCLES-1:0] open_history;

  always @(posedge core_clk) begin
    if (reset) begin
      issue_history <= '0;
      open_history <= '0;
    end else begin
      issue_history <= {issue_history[SUBBLOCK_CYCLES-3:0], issue};
      open_history <= {open_history[SUBBLOCK_CYCLES-2:0], issue && !issue_cu_last};
    end
  end

  issue_spacing: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    open_history[SUBBLOCK_CYCLES-1] |-> issue);

  issue_alone: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    issue |-> !(|issue_history));

  // the decoded flags match the count and the step
  begin_decoded: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    cu_begin == (setup_count == CU_BEGIN) && (|lambda_load) == cu_begin);

  load_parity: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    cu_begin |-> lambda_load == (cu_parity ? 2'b01 : 2'b10));

  entry_decoded: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    setup_count >= SETUP_PICK && setup_count < SETUP_PICK + 4'd4 |-> setup_entry == 2'(setup_count - SETUP_PICK));

  candidate_of_round: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    step_candidate == round[3]);

  issue_decoded: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    issue == (step_running && step_phase == ISSUE_PHASE)
    && issue_cu_first == (issue && round == 4'd0 && step_subblock == 4'd0)
    && issue_cu_last == (issue && last_step));

  // the count leaves room for the setup stages of the motion field
  setup_schedule: assert property (@(posedge core_clk)
    SETUP_PICK + SETUP_STAGES == CU_BEGIN && CU_BEGIN + 4'd3 == SETUP_LAST);
`endif

endmodule
