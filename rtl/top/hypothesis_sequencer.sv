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
  output logic                        lambda_load,
  output logic                        lambda_parity,
  output logic [LAMBDA_BITS-1:0]      lambda_value
);

  // The setup count runs from 1 to SETUP_LAST after the start decision. The four
  // setup entries (x and y of candidate 0, then of candidate 1) enter the three
  // setup stages of the motion field one a cycle from SETUP_SUM. The first entry
  // loads with the CU's own registers at CU_BEGIN, which is the earliest edge at
  // which the running CU no longer reads them; the others follow on the next three
  // edges, still well before the first issue reads them.
  localparam logic [3:0] SETUP_SUM = 4'd4;
  localparam logic [3:0] CU_BEGIN = 4'd6;
  localparam logic [3:0] SETUP_LAST = 4'd9;

  // A new CU may begin once the last step of the running CU has reached this
  // phase, so that its first step starts on the last issue edge or later.
  localparam logic [3:0] BEGIN_PHASE = 4'(SUBBLOCK_CYCLES) - CU_BEGIN - 4'd1;
  localparam logic [3:0] ISSUE_PHASE = 4'(SUBBLOCK_CYCLES - 1);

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
  logic                       setup_begin;
  logic                       cu_begin;
  logic                       setup_done;
  logic [3:0]                 round;
  logic [3:0]                 last_round;
  logic                       last_step;

  // running CU
  logic                       cu_two;
  logic [7:0]                 cu_direction_enable;
  logic [3:0]                 cu_distance_enable;
  logic [4*DISTANCE_BITS-1:0] cu_distance;

  // direction of the round
  logic [2:0]                 direction;
  logic                       x_plus;
  logic                       x_minus;
  logic                       y_plus;
  logic                       y_minus;

  assign start_ready = !pending_valid && !reset;

  // take a start
  always_ff @(posedge core_clk) begin
    if (start_valid && start_ready) begin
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

  // decide the start
  assign last_round = cu_no_window ? 4'd0 : (cu_two ? 4'd15 : 4'd7);
  assign last_step = (round == last_round) && (step_subblock == 4'd15);
  assign setup_begin = pending_valid
                       && (setup_count == 4'd0)
                       && (!step_running || (last_step && (step_phase >= BEGIN_PHASE)));

  // count the setup
  always_ff @(posedge core_clk) begin
    if (reset)
      setup_count <= 4'd0;
    else if (setup_begin)
      setup_count <= 4'd1;
    else if (setup_count == SETUP_LAST)
      setup_count <= 4'd0;
    else if (setup_count != 4'd0)
      setup_count <= setup_count + 4'd1;
  end

  assign cu_begin = (setup_count == CU_BEGIN);
  assign setup_done = (setup_count == SETUP_LAST);
  assign setup_entry = 2'(setup_count - SETUP_SUM);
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

  // step through phases, subblocks and rounds
  always_ff @(posedge core_clk) begin
    if (reset) begin
      step_running <= 1'b0;
      step_phase <= 4'd0;
      step_subblock <= 4'd0;
      round <= 4'd0;
    end else if (cu_begin) begin
      step_running <= 1'b1;
      step_phase <= 4'd0;
      step_subblock <= 4'd0;
      round <= 4'd0;
    end else if (step_running) begin
      if (step_phase == ISSUE_PHASE) begin
        step_phase <= 4'd0;
        step_subblock <= step_subblock + 4'd1;
        if (step_subblock == 4'd15)
          round <= round + 4'd1;
        if (last_step)
          step_running <= 1'b0;
      end else begin
        step_phase <= step_phase + 4'd1;
      end
    end
  end

  assign issue = step_running && (step_phase == ISSUE_PHASE);
  assign issue_cu_first = issue && (round == 4'd0) && (step_subblock == 4'd0);
  assign issue_cu_last = issue && last_step;
  assign step_candidate = round[3];

  // decode the direction
  assign direction = round[2:0];
  assign x_plus = (direction == 3'd0) || (direction == 3'd4) || (direction == 3'd5);
  assign x_minus = (direction == 3'd1) || (direction == 3'd6) || (direction == 3'd7);
  assign y_plus = (direction == 3'd2) || (direction == 3'd4) || (direction == 3'd6);
  assign y_minus = (direction == 3'd3) || (direction == 3'd5) || (direction == 3'd7);

  // offsets and labels of the four hypotheses
  for (genvar lane = 0; lane < LANES; lane++) begin : hypothesis
    logic [10:0] distance;

    assign distance = {1'b0, cu_distance[DISTANCE_BITS*lane +: DISTANCE_BITS]};
    assign offset_x[11*lane +: 11] = x_plus ? distance : (x_minus ? -distance : 11'd0);
    assign offset_y[11*lane +: 11] = y_plus ? distance : (y_minus ? -distance : 11'd0);
    assign lane_enable[lane] = !cu_no_window
                               && cu_direction_enable[direction]
                               && cu_distance_enable[lane];
    assign lane_id[ID_BITS*lane +: ID_BITS] = {cu_parity, round == last_round, round, 2'(lane)};
  end

  // lambda of the starting CU
  assign lambda_load = cu_begin;
  assign lambda_parity = !cu_parity;
  assign lambda_value = pending_lambda;

  // start fields are held until the transfer
  start_held: assert property (@(posedge core_clk) disable iff (reset)
    start_valid && !start_ready |=> start_valid
                                    && $stable({start_tag, start_two, start_no_window,
                                                start_buffer, start_original_slot, start_lambda,
                                                start_direction_enable, start_distance_enable,
                                                start_distance, start_window_dx, start_window_dy,
                                                start_model, start_mv}));

  // a CU begins only on or after the last issue of the one before
  begin_after_last: assert property (@(posedge core_clk) disable iff (reset)
    cu_begin |-> !step_running || issue_cu_last);

  // the count leaves room for the setup stages
  setup_schedule: assert property (@(posedge core_clk)
    SETUP_SUM + 4'd2 == CU_BEGIN && CU_BEGIN + 4'd3 == SETUP_LAST);

endmodule
