// Search engine

module search_engine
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

  // original read
  output logic                        original_read,
  output logic [1:0]                  original_read_slot,
  output logic [3:0]                  original_read_row,
  input  logic [16*SAMPLE_BITS-1:0]   original_read_data,

  // CU done
  output logic                        done_valid,
  output logic [63:0]                 done_result,
  output logic                        done_buffer,
  output logic [1:0]                  done_original_slot,

  // lane buses
  output logic [LANES-1:0]            subblock_valid,
  output logic                        subblock_first,
  output logic                        subblock_last,
  output logic                        subblock_buffer,
  output logic [LANES*6-1:0]          subblock_x,
  output logic [LANES*6-1:0]          subblock_y,
  output logic [LANES*4-1:0]          subblock_phase_x,
  output logic [LANES*4-1:0]          subblock_phase_y,
  output logic [LANES*ID_BITS-1:0]    subblock_id,
  output logic [16*SAMPLE_BITS-1:0]   original_block,
  output logic [LANES*COST_BITS-1:0]  best_cost,
  input  logic [LANES-1:0]            cost_valid,
  input  logic [LANES-1:0]            cost_abort,
  input  logic [LANES*COST_BITS-1:0]  cost_satd,
  input  logic [LANES*ID_BITS-1:0]    cost_id
);

  // candidate setup
  logic [1:0]                 setup_model;
  logic [191:0]               setup_mv;
  logic [7:0]                 setup_window_dx;
  logic [7:0]                 setup_window_dy;
  logic [1:0]                 setup_entry;
  logic                       setup_write;
  logic [1:0]                 setup_write_entry;

  // subblock steps
  logic                       step_running;
  logic [3:0]                 step_phase;
  logic [3:0]                 step_subblock;
  logic                       step_candidate;
  logic                       issue;
  logic                       issue_cu_first;
  logic                       issue_cu_last;

  // hypotheses and patches
  logic [LANES*11-1:0]        offset_x;
  logic [LANES*11-1:0]        offset_y;
  logic [LANES-1:0]           lane_enable;
  logic [LANES*ID_BITS-1:0]   lane_id;
  logic [LANES*6-1:0]         lane_x;
  logic [LANES*6-1:0]         lane_y;
  logic [LANES*4-1:0]         lane_phase_x;
  logic [LANES*4-1:0]         lane_phase_y;
  logic [LANES-1:0]           lane_in_window;

  // running CU
  logic                       cu_parity;
  logic                       cu_buffer;
  logic [1:0]                 cu_original_slot;
  logic [TAG_BITS-1:0]        cu_tag;
  logic                       cu_no_window;
  logic [1:0]                 lambda_load;
  logic [LAMBDA_BITS-1:0]     lambda_value;

  hypothesis_sequencer u_sequencer (
    .core_clk               (core_clk),
    .reset                  (reset),
    .start_valid            (start_valid),
    .start_ready            (start_ready),
    .start_tag              (start_tag),
    .start_two              (start_two),
    .start_no_window        (start_no_window),
    .start_buffer           (start_buffer),
    .start_original_slot    (start_original_slot),
    .start_lambda           (start_lambda),
    .start_direction_enable (start_direction_enable),
    .start_distance_enable  (start_distance_enable),
    .start_distance         (start_distance),
    .start_window_dx        (start_window_dx),
    .start_window_dy        (start_window_dy),
    .start_model            (start_model),
    .start_mv               (start_mv),
    .setup_model            (setup_model),
    .setup_mv               (setup_mv),
    .setup_window_dx        (setup_window_dx),
    .setup_window_dy        (setup_window_dy),
    .setup_entry            (setup_entry),
    .setup_write            (setup_write),
    .setup_write_entry      (setup_write_entry),
    .step_running           (step_running),
    .step_phase             (step_phase),
    .step_subblock          (step_subblock),
    .step_candidate         (step_candidate),
    .issue                  (issue),
    .issue_cu_first         (issue_cu_first),
    .issue_cu_last          (issue_cu_last),
    .offset_x               (offset_x),
    .offset_y               (offset_y),
    .lane_enable            (lane_enable),
    .lane_id                (lane_id),
    .cu_parity              (cu_parity),
    .cu_buffer              (cu_buffer),
    .cu_original_slot       (cu_original_slot),
    .cu_tag                 (cu_tag),
    .cu_no_window           (cu_no_window),
    .lambda_load            (lambda_load),
    .lambda_value           (lambda_value)
  );

  motion_field u_motion_field (
    .core_clk        (core_clk),
    .setup_model     (setup_model),
    .setup_mv        (setup_mv),
    .setup_window_dx (setup_window_dx),
    .setup_window_dy (setup_window_dy),
    .setup_entry       (setup_entry),
    .setup_write       (setup_write),
    .setup_write_entry (setup_write_entry),
    .candidate       (step_candidate),
    .subblock        (step_subblock),
    .offset_x        (offset_x),
    .offset_y        (offset_y),
    .lane_x          (lane_x),
    .lane_y          (lane_y),
    .lane_phase_x    (lane_phase_x),
    .lane_phase_y    (lane_phase_y),
    .lane_in_window  (lane_in_window)
  );

  subblock_issue u_issue (
    .core_clk           (core_clk),
    .reset              (reset),
    .step_running       (step_running),
    .step_phase         (step_phase),
    .step_subblock      (step_subblock),
    .issue              (issue),
    .cu_buffer          (cu_buffer),
    .cu_original_slot   (cu_original_slot),
    .lane_enable        (lane_enable),
    .lane_in_window     (lane_in_window),
    .lane_x             (lane_x),
    .lane_y             (lane_y),
    .lane_phase_x       (lane_phase_x),
    .lane_phase_y       (lane_phase_y),
    .lane_id            (lane_id),
    .original_read      (original_read),
    .original_read_slot (original_read_slot),
    .original_read_row  (original_read_row),
    .original_read_data (original_read_data),
    .subblock_valid     (subblock_valid),
    .subblock_first     (subblock_first),
    .subblock_last      (subblock_last),
    .subblock_buffer    (subblock_buffer),
    .subblock_x         (subblock_x),
    .subblock_y         (subblock_y),
    .subblock_phase_x   (subblock_phase_x),
    .subblock_phase_y   (subblock_phase_y),
    .subblock_id        (subblock_id),
    .original_block     (original_block)
  );

  cost_select u_cost_select (
    .core_clk           (core_clk),
    .reset              (reset),
    .lambda_load        (lambda_load),
    .lambda_value       (lambda_value),
    .issue_cu_first     (issue_cu_first),
    .issue_cu_last      (issue_cu_last),
    .cu_parity          (cu_parity),
    .cu_tag             (cu_tag),
    .cu_no_window       (cu_no_window),
    .cu_buffer          (cu_buffer),
    .cu_original_slot   (cu_original_slot),
    .subblock_valid     (subblock_valid),
    .subblock_last      (subblock_last),
    .subblock_label     (subblock_id[ID_BITS-1:2]),
    .cost_valid         (cost_valid),
    .cost_abort         (cost_abort),
    .cost_satd          (cost_satd),
    .cost_id            (cost_id),
    .best_cost          (best_cost),
    .done_valid         (done_valid),
    .done_result        (done_result),
    .done_buffer        (done_buffer),
    .done_original_slot (done_original_slot)
  );

`ifndef SYNTHESIS
  // return budget matches the spine and lane latencies
  return_budget: assert property (@(posedge core_clk)
    COST_RETURN_CYCLES == 2 * SPINE_STAGES + LANE_LATENCY + 2);

  // costs return within the required 30 cycles
  return_limit: assert property (@(posedge core_clk)
    COST_RETURN_CYCLES <= 30);

  // the close leaves the result output one edge to store and one to drive
  result_budget: assert property (@(posedge core_clk)
    RESULT_LATENCY == COST_RETURN_CYCLES + 4);
`endif

endmodule
