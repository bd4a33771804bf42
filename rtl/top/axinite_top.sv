// Axinite-ME top level

module axinite_top
  import axinite_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ref_clk,
  input  logic                   ref_rst_n,

  // candidate stream
  input  logic                   candidate_valid,
  output logic                   candidate_ready,
  input  logic [127:0]           candidate_data,

  // reference stream
  input  logic                   reference_valid,
  output logic                   reference_ready,
  input  logic [127:0]           reference_data,

  // original stream
  input  logic                   original_valid,
  output logic                   original_ready,
  input  logic [159:0]           original_data,

  // results
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [63:0]            result_data,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PAIRS = LANES / 2;
  localparam int FILL_CONTROL_WIDTH = 1 + 1 + 8;
  localparam int LANE_SUBBLOCK_WIDTH = 1 + 6 + 6 + 4 + 4 + ID_BITS;
  localparam int SUBBLOCK_CONTROL_WIDTH = 3 + 2 * LANE_SUBBLOCK_WIDTH;
  localparam int LANE_COST_WIDTH = 1 + COST_BITS + ID_BITS;

  // resets in each domain
  logic core_reset_n;
  logic ref_reset_n;
  logic core_reset_ref_n;
  logic ref_reset_core_n;
  logic engine_reset;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_ref_reset_sync (
    .clk         (ref_clk),
    .reset_in_n  (ref_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ref_reset_n)
  );

  sync_cell u_core_reset_to_ref (
    .clk      (ref_clk),
    .data_in  (core_reset_n),
    .data_out (core_reset_ref_n)
  );

  sync_cell u_ref_reset_to_core (
    .clk      (core_clk),
    .data_in  (ref_reset_n),
    .data_out (ref_reset_core_n)
  );

  assign engine_reset = !core_reset_n;

  // front end connections
  logic [5:0]                 cu_opened;
  logic [5:0]                 cu_closed;
  logic                       open_event;
  logic [TAG_BITS-1:0]        open_tag;
  logic                       open_two;
  logic                       cu_release;
  logic                       model_read;
  logic [5:0]                 model_read_address;
  logic [1:0]                 entry_version;
  logic [TAG_BITS-1:0]        entry_tag;
  logic                       entry_two;
  logic                       entry_model;
  logic [7:0]                 entry_window_dx;
  logic [7:0]                 entry_window_dy;
  logic [95:0]                entry_mv;
  logic [1:0]                 config_version;
  logic [LAMBDA_BITS-1:0]     config_lambda;
  logic [7:0]                 config_direction_enable;
  logic [3:0]                 config_distance_enable;
  logic [4*DISTANCE_BITS-1:0] config_distance;
  logic                       version_release;
  logic [1:0]                 version_release_index;
  logic                       word_valid;
  logic                       word_ready;
  logic [127:0]               word_data;
  logic                       window_valid;
  logic                       window_buffer;
  logic [6:0]                 window_tag;
  logic                       window_take;
  logic                       window_drop;
  logic                       window_release_valid;
  logic                       window_release_buffer;
  logic [3:0]                 rows_complete;
  logic                       original_release_valid;
  logic [1:0]                 original_release_slot;
  logic                       result_transfer;
  logic                       fill_valid;
  logic                       fill_buffer;
  logic [7:0]                 fill_word;
  logic [119:0]               fill_data;

  // engine interfaces
  logic                       start_valid;
  logic                       start_ready;
  logic [TAG_BITS-1:0]        start_tag;
  logic                       start_two;
  logic                       start_no_window;
  logic                       start_buffer;
  logic [1:0]                 start_original_slot;
  logic [LAMBDA_BITS-1:0]     start_lambda;
  logic [7:0]                 start_direction_enable;
  logic [3:0]                 start_distance_enable;
  logic [4*DISTANCE_BITS-1:0] start_distance;
  logic [7:0]                 start_window_dx;
  logic [7:0]                 start_window_dy;
  logic [1:0]                 start_model;
  logic [191:0]               start_mv;
  logic                       original_read;
  logic [1:0]                 original_read_slot;
  logic [3:0]                 original_read_row;
  logic [159:0]               original_read_data;
  logic                       done_valid;
  logic [63:0]                done_result;
  logic                       done_buffer;
  logic [1:0]                 done_original_slot;

  // engine lane buses
  logic [LANES-1:0]           subblock_valid;
  logic                       subblock_first;
  logic                       subblock_last;
  logic                       subblock_buffer;
  logic [LANES*6-1:0]         subblock_x;
  logic [LANES*6-1:0]         subblock_y;
  logic [LANES*4-1:0]         subblock_phase_x;
  logic [LANES*4-1:0]         subblock_phase_y;
  logic [LANES*ID_BITS-1:0]   subblock_id;
  logic [159:0]               original_block;
  logic [LANES*COST_BITS-1:0] best_cost;
  logic [LANES-1:0]           cost_valid;
  logic [LANES-1:0]           cost_abort;
  logic [LANES*COST_BITS-1:0] cost_satd;
  logic [LANES*ID_BITS-1:0]   cost_id;

  // front end
  candidate_intake u_candidate_intake (
    .core_clk                (core_clk),
    .core_reset_n            (core_reset_n),
    .candidate_valid         (candidate_valid),
    .candidate_ready         (candidate_ready),
    .candidate_data          (candidate_data),
    .cu_opened               (cu_opened),
    .cu_closed               (cu_closed),
    .open_event              (open_event),
    .open_tag                (open_tag),
    .open_two                (open_two),
    .cu_release              (cu_release),
    .model_read              (model_read),
    .model_read_address      (model_read_address),
    .entry_version           (entry_version),
    .entry_tag               (entry_tag),
    .entry_two               (entry_two),
    .entry_model             (entry_model),
    .entry_window_dx         (entry_window_dx),
    .entry_window_dy         (entry_window_dy),
    .entry_mv                (entry_mv),
    .config_version          (config_version),
    .config_lambda           (config_lambda),
    .config_direction_enable (config_direction_enable),
    .config_distance_enable  (config_distance_enable),
    .config_distance         (config_distance),
    .version_release         (version_release),
    .version_release_index   (version_release_index)
  );

  reference_fifo u_reference_fifo (
    .test_mode        (test_mode),
    .ref_clk          (ref_clk),
    .ref_reset_n      (ref_reset_n),
    .core_reset_ref_n (core_reset_ref_n),
    .reference_valid  (reference_valid),
    .reference_ready  (reference_ready),
    .reference_data   (reference_data),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .ref_reset_core_n (ref_reset_core_n),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data)
  );

  window_loader u_window_loader (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .ref_reset_core_n (ref_reset_core_n),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .fill_valid       (fill_valid),
    .fill_buffer      (fill_buffer),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .window_valid     (window_valid),
    .window_buffer    (window_buffer),
    .window_tag       (window_tag),
    .window_take      (window_take),
    .window_drop      (window_drop),
    .release_valid    (window_release_valid),
    .release_buffer   (window_release_buffer)
  );

  original_buffer u_original_buffer (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .original_valid     (original_valid),
    .original_ready     (original_ready),
    .original_data      (original_data),
    .original_read      (original_read),
    .original_read_slot (original_read_slot),
    .original_read_row  (original_read_row),
    .original_read_data (original_read_data),
    .rows_complete      (rows_complete),
    .release_valid      (original_release_valid),
    .release_slot       (original_release_slot)
  );

  cu_scheduler u_cu_scheduler (
    .core_clk                (core_clk),
    .core_reset_n            (core_reset_n),
    .cu_opened               (cu_opened),
    .cu_closed               (cu_closed),
    .open_event              (open_event),
    .open_tag                (open_tag),
    .open_two                (open_two),
    .cu_release              (cu_release),
    .model_read              (model_read),
    .model_read_address      (model_read_address),
    .entry_version           (entry_version),
    .entry_tag               (entry_tag),
    .entry_two               (entry_two),
    .entry_model             (entry_model),
    .entry_window_dx         (entry_window_dx),
    .entry_window_dy         (entry_window_dy),
    .entry_mv                (entry_mv),
    .config_version          (config_version),
    .config_lambda           (config_lambda),
    .config_direction_enable (config_direction_enable),
    .config_distance_enable  (config_distance_enable),
    .config_distance         (config_distance),
    .version_release         (version_release),
    .version_release_index   (version_release_index),
    .rows_complete           (rows_complete),
    .original_release_valid  (original_release_valid),
    .original_release_slot   (original_release_slot),
    .window_valid            (window_valid),
    .window_buffer           (window_buffer),
    .window_tag              (window_tag),
    .window_take             (window_take),
    .window_drop             (window_drop),
    .window_release_valid    (window_release_valid),
    .window_release_buffer   (window_release_buffer),
    .start_valid             (start_valid),
    .start_ready             (start_ready),
    .start_tag               (start_tag),
    .start_two               (start_two),
    .start_no_window         (start_no_window),
    .start_buffer            (start_buffer),
    .start_original_slot     (start_original_slot),
    .start_lambda            (start_lambda),
    .start_direction_enable  (start_direction_enable),
    .start_distance_enable   (start_distance_enable),
    .start_distance          (start_distance),
    .start_window_dx         (start_window_dx),
    .start_window_dy         (start_window_dy),
    .start_model             (start_model),
    .start_mv                (start_mv),
    .done_valid              (done_valid),
    .done_no_window          (done_result[62]),
    .done_buffer             (done_buffer),
    .done_original_slot      (done_original_slot),
    .result_transfer         (result_transfer)
  );

  result_output u_result_output (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .done_valid      (done_valid),
    .done_result     (done_result),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .result_transfer (result_transfer)
  );

  // engine
  search_engine u_search_engine (
    .core_clk               (core_clk),
    .reset                  (engine_reset),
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
    .original_read          (original_read),
    .original_read_slot     (original_read_slot),
    .original_read_row      (original_read_row),
    .original_read_data     (original_read_data),
    .done_valid             (done_valid),
    .done_result            (done_result),
    .done_buffer            (done_buffer),
    .done_original_slot     (done_original_slot),
    .subblock_valid         (subblock_valid),
    .subblock_first         (subblock_first),
    .subblock_last          (subblock_last),
    .subblock_buffer        (subblock_buffer),
    .subblock_x             (subblock_x),
    .subblock_y             (subblock_y),
    .subblock_phase_x       (subblock_phase_x),
    .subblock_phase_y       (subblock_phase_y),
    .subblock_id            (subblock_id),
    .original_block         (original_block),
    .best_cost              (best_cost),
    .cost_valid             (cost_valid),
    .cost_abort             (cost_abort),
    .cost_satd              (cost_satd),
    .cost_id                (cost_id)
  );

  // lane-side buses after the spine
  logic                           lane_fill_valid [LANES];
  logic                           lane_fill_buffer [LANES];
  logic [7:0]                     lane_fill_word [LANES];
  logic [119:0]                   lane_fill_data [LANES];
  logic [2:0]                     lane_subblock_common [LANES];
  logic [LANE_SUBBLOCK_WIDTH-1:0] subblock_to_spine [LANES];
  logic [LANE_SUBBLOCK_WIDTH-1:0] subblock_to_lane [LANES];
  logic [159:0]                   lane_original_block [LANES];
  logic [LANE_COST_WIDTH-1:0]     cost_from_lane [LANES];
  logic [LANE_COST_WIDTH-1:0]     cost_to_engine [LANES];
  logic                           lane_cost_valid [LANES];
  logic                           lane_cost_abort [LANES];
  logic [COST_BITS-1:0]           lane_cost_satd [LANES];
  logic [ID_BITS-1:0]             lane_cost_id [LANES];

  // per-lane fields of the engine buses
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_fields
    assign subblock_to_spine[lane] = {
      subblock_valid[lane],
      subblock_x[6*lane +: 6],
      subblock_y[6*lane +: 6],
      subblock_phase_x[4*lane +: 4],
      subblock_phase_y[4*lane +: 4],
      subblock_id[ID_BITS*lane +: ID_BITS]
    };
    assign cost_from_lane[lane] = {
      lane_cost_abort[lane],
      lane_cost_satd[lane],
      lane_cost_id[lane]
    };
    assign cost_abort[lane] = cost_to_engine[lane][LANE_COST_WIDTH-1];
    assign cost_satd[COST_BITS*lane +: COST_BITS] = cost_to_engine[lane][ID_BITS +: COST_BITS];
    assign cost_id[ID_BITS*lane +: ID_BITS] = cost_to_engine[lane][ID_BITS-1:0];
  end

  // one spine stage each way at each lane pair, pair p serving lanes p and p + 2
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_spine
    localparam int NORTH = pair;
    localparam int SOUTH = pair + PAIRS;

    logic [FILL_CONTROL_WIDTH-1:0]     fill_control_out;
    logic [119:0]                      fill_data_out;
    logic [SUBBLOCK_CONTROL_WIDTH-1:0] subblock_control_out;
    logic [159:0]                      original_block_out;
    logic [1:0]                        cost_valid_out;
    logic [2*LANE_COST_WIDTH-1:0]      cost_data_out;

    spine_stage #(
      .CONTROL_WIDTH (FILL_CONTROL_WIDTH),
      .DATA_WIDTH    (120)
    ) u_fill_stage (
      .core_clk     (core_clk),
      .core_reset_n (core_reset_n),
      .control_in   ({fill_valid, fill_buffer, fill_word}),
      .data_in      (fill_data),
      .control_out  (fill_control_out),
      .data_out     (fill_data_out)
    );

    spine_stage #(
      .CONTROL_WIDTH (SUBBLOCK_CONTROL_WIDTH),
      .DATA_WIDTH    (160)
    ) u_subblock_stage (
      .core_clk     (core_clk),
      .core_reset_n (core_reset_n),
      .control_in   ({subblock_first, subblock_last, subblock_buffer, subblock_to_spine[SOUTH], subblock_to_spine[NORTH]}),
      .data_in      (original_block),
      .control_out  (subblock_control_out),
      .data_out     (original_block_out)
    );

    spine_stage #(
      .CONTROL_WIDTH (2),
      .DATA_WIDTH    (2 * LANE_COST_WIDTH)
    ) u_cost_stage (
      .core_clk     (core_clk),
      .core_reset_n (core_reset_n),
      .control_in   ({lane_cost_valid[SOUTH], lane_cost_valid[NORTH]}),
      .data_in      ({cost_from_lane[SOUTH], cost_from_lane[NORTH]}),
      .control_out  (cost_valid_out),
      .data_out     (cost_data_out)
    );

    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int LANE = side == 0 ? NORTH : SOUTH;

      assign lane_fill_valid[LANE] = fill_control_out[9];
      assign lane_fill_buffer[LANE] = fill_control_out[8];
      assign lane_fill_word[LANE] = fill_control_out[7:0];
      assign lane_fill_data[LANE] = fill_data_out;
      assign lane_subblock_common[LANE] = subblock_control_out[SUBBLOCK_CONTROL_WIDTH-1 -: 3];
      assign subblock_to_lane[LANE] = subblock_control_out[LANE_SUBBLOCK_WIDTH*side +: LANE_SUBBLOCK_WIDTH];
      assign lane_original_block[LANE] = original_block_out;
      assign cost_valid[LANE] = cost_valid_out[side];
      assign cost_to_engine[LANE] = cost_data_out[LANE_COST_WIDTH*side +: LANE_COST_WIDTH];
    end
  end

  // lanes
  axinite_lane u_lane0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .fill_valid       (lane_fill_valid[0]),
    .fill_buffer      (lane_fill_buffer[0]),
    .fill_word        (lane_fill_word[0]),
    .fill_data        (lane_fill_data[0]),
    .subblock_valid   (subblock_to_lane[0][LANE_SUBBLOCK_WIDTH-1]),
    .subblock_first   (lane_subblock_common[0][2]),
    .subblock_last    (lane_subblock_common[0][1]),
    .subblock_buffer  (lane_subblock_common[0][0]),
    .subblock_x       (subblock_to_lane[0][ID_BITS+19 -: 6]),
    .subblock_y       (subblock_to_lane[0][ID_BITS+13 -: 6]),
    .subblock_phase_x (subblock_to_lane[0][ID_BITS+7 -: 4]),
    .subblock_phase_y (subblock_to_lane[0][ID_BITS+3 -: 4]),
    .subblock_id      (subblock_to_lane[0][ID_BITS-1:0]),
    .original_block   (lane_original_block[0]),
    .best_cost        (best_cost[0 +: COST_BITS]),
    .cost_valid       (lane_cost_valid[0]),
    .cost_abort       (lane_cost_abort[0]),
    .cost_satd        (lane_cost_satd[0]),
    .cost_id          (lane_cost_id[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  axinite_lane u_lane1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .fill_valid       (lane_fill_valid[1]),
    .fill_buffer      (lane_fill_buffer[1]),
    .fill_word        (lane_fill_word[1]),
    .fill_data        (lane_fill_data[1]),
    .subblock_valid   (subblock_to_lane[1][LANE_SUBBLOCK_WIDTH-1]),
    .subblock_first   (lane_subblock_common[1][2]),
    .subblock_last    (lane_subblock_common[1][1]),
    .subblock_buffer  (lane_subblock_common[1][0]),
    .subblock_x       (subblock_to_lane[1][ID_BITS+19 -: 6]),
    .subblock_y       (subblock_to_lane[1][ID_BITS+13 -: 6]),
    .subblock_phase_x (subblock_to_lane[1][ID_BITS+7 -: 4]),
    .subblock_phase_y (subblock_to_lane[1][ID_BITS+3 -: 4]),
    .subblock_id      (subblock_to_lane[1][ID_BITS-1:0]),
    .original_block   (lane_original_block[1]),
    .best_cost        (best_cost[COST_BITS +: COST_BITS]),
    .cost_valid       (lane_cost_valid[1]),
    .cost_abort       (lane_cost_abort[1]),
    .cost_satd        (lane_cost_satd[1]),
    .cost_id          (lane_cost_id[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  axinite_lane u_lane2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .fill_valid       (lane_fill_valid[2]),
    .fill_buffer      (lane_fill_buffer[2]),
    .fill_word        (lane_fill_word[2]),
    .fill_data        (lane_fill_data[2]),
    .subblock_valid   (subblock_to_lane[2][LANE_SUBBLOCK_WIDTH-1]),
    .subblock_first   (lane_subblock_common[2][2]),
    .subblock_last    (lane_subblock_common[2][1]),
    .subblock_buffer  (lane_subblock_common[2][0]),
    .subblock_x       (subblock_to_lane[2][ID_BITS+19 -: 6]),
    .subblock_y       (subblock_to_lane[2][ID_BITS+13 -: 6]),
    .subblock_phase_x (subblock_to_lane[2][ID_BITS+7 -: 4]),
    .subblock_phase_y (subblock_to_lane[2][ID_BITS+3 -: 4]),
    .subblock_id      (subblock_to_lane[2][ID_BITS-1:0]),
    .original_block   (lane_original_block[2]),
    .best_cost        (best_cost[2*COST_BITS +: COST_BITS]),
    .cost_valid       (lane_cost_valid[2]),
    .cost_abort       (lane_cost_abort[2]),
    .cost_satd        (lane_cost_satd[2]),
    .cost_id          (lane_cost_id[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  axinite_lane u_lane3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .fill_valid       (lane_fill_valid[3]),
    .fill_buffer      (lane_fill_buffer[3]),
    .fill_word        (lane_fill_word[3]),
    .fill_data        (lane_fill_data[3]),
    .subblock_valid   (subblock_to_lane[3][LANE_SUBBLOCK_WIDTH-1]),
    .subblock_first   (lane_subblock_common[3][2]),
    .subblock_last    (lane_subblock_common[3][1]),
    .subblock_buffer  (lane_subblock_common[3][0]),
    .subblock_x       (subblock_to_lane[3][ID_BITS+19 -: 6]),
    .subblock_y       (subblock_to_lane[3][ID_BITS+13 -: 6]),
    .subblock_phase_x (subblock_to_lane[3][ID_BITS+7 -: 4]),
    .subblock_phase_y (subblock_to_lane[3][ID_BITS+3 -: 4]),
    .subblock_id      (subblock_to_lane[3][ID_BITS-1:0]),
    .original_block   (lane_original_block[3]),
    .best_cost        (best_cost[3*COST_BITS +: COST_BITS]),
    .cost_valid       (lane_cost_valid[3]),
    .cost_abort       (lane_cost_abort[3]),
    .cost_satd        (lane_cost_satd[3]),
    .cost_id          (lane_cost_id[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:4*LANES] = '0;

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge core_clk) if (!core_reset_n) reset_seen <= 1'b1;

  // A lane's window memories are single-ported: a buffer is filled only more
  // than 12 cycles after the last subblock that reads it, and read only more
  // than 10 cycles after its last fill. Both buses pass one spine stage.
  localparam int FILL_AFTER_READ = 13;
  localparam int READ_AFTER_FILL = 11;
  localparam int SPACING_LIMIT = 255;

  logic [1:0] buffer_read;
  logic [1:0] buffer_filled;
  int         since_read [2];
  int         since_fill [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_spacing
    assign buffer_read[buffer] = (|subblock_valid) && (subblock_buffer == 1'(buffer));
    assign buffer_filled[buffer] = fill_valid && (fill_buffer == 1'(buffer));

    // count the cycles since the last read and fill
    always @(posedge core_clk) begin
      if (!core_reset_n || buffer_read[buffer])
        since_read[buffer] <= !core_reset_n ? SPACING_LIMIT : 1;
      else if (since_read[buffer] < SPACING_LIMIT)
        since_read[buffer] <= since_read[buffer] + 1;
    end

    always @(posedge core_clk) begin
      if (!core_reset_n || buffer_filled[buffer])
        since_fill[buffer] <= !core_reset_n ? SPACING_LIMIT : 1;
      else if (since_fill[buffer] < SPACING_LIMIT)
        since_fill[buffer] <= since_fill[buffer] + 1;
    end

    fill_after_read: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
      buffer_filled[buffer] |-> !buffer_read[buffer] && since_read[buffer] >= FILL_AFTER_READ);

    read_after_fill: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
      buffer_read[buffer] |-> !buffer_filled[buffer] && since_fill[buffer] >= READ_AFTER_FILL);
  end
`endif

endmodule
