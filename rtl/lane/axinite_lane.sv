// Axinite-ME lane partition

module axinite_lane
  import axinite_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  // window fill
  input  logic                                fill_valid,
  input  logic                                fill_buffer,
  input  logic [7:0]                          fill_word,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] fill_data,

  // subblock issue
  input  logic                                subblock_valid,
  input  logic                                subblock_first,
  input  logic                                subblock_last,
  input  logic                                subblock_buffer,
  input  logic [5:0]                          subblock_x,
  input  logic [5:0]                          subblock_y,
  input  logic [3:0]                          subblock_phase_x,
  input  logic [3:0]                          subblock_phase_y,
  input  logic [ID_BITS-1:0]                  subblock_id,
  input  logic [16*SAMPLE_BITS-1:0]           original_block,

  // early termination
  input  logic [COST_BITS-1:0]                best_cost,

  // cost return
  output logic                                cost_valid,
  output logic                                cost_abort,
  output logic [COST_BITS-1:0]                cost_satd,
  output logic [ID_BITS-1:0]                  cost_id,

  // test
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [LANE_CHAINS-1:0]              scan_in,
  output logic [LANE_CHAINS-1:0]              scan_out
);

  // Scan chains are stitched after placement
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

  // Reset
  logic reset_n;

  reset_sync u_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  // Lane control
  logic [1:0]         abort;
  logic [1:0]         abort_clear;
  logic               read_enable;
  logic               read_buffer;
  logic [7:0]         read_address_even;
  logic [7:0]         read_address_odd;
  logic               fetch_swap;
  logic [1:0]         fetch_offset;
  logic [1:0]         fetch_row_offset;
  logic               first_load;
  logic [8:0]         row_write;
  logic               horizontal_taps_load;
  logic [3:0]         phase_x;
  logic [1:0]         filter_group;
  logic               filter_half;
  logic               horizontal_input_load;
  logic               horizontal_sum_load;
  logic               store_load;
  logic               store_bank;
  logic [1:0]         store_group;
  logic               store_half;
  logic               vertical_taps_load;
  logic [3:0]         phase_y;
  logic               vertical_bank;
  logic [1:0]         vertical_row;
  logic               vertical_sum_load;
  logic               original_hold_load;
  logic               original_load;
  logic               row_transform_load;
  logic [1:0]         prediction_index;
  logic               column_transform_load;
  logic               magnitude_load;
  logic               subblock_cost_load;
  logic               subblock_cost_valid;
  logic               subblock_cost_parity;
  logic               subblock_cost_first;
  logic               subblock_cost_last;
  logic [ID_BITS-1:0] hypothesis_id;

  lane_control u_control (
    .clk                   (core_clk),
    .reset_n               (reset_n),
    .test_mode             (test_mode),
    .subblock_valid        (subblock_valid),
    .subblock_first        (subblock_first),
    .subblock_last         (subblock_last),
    .subblock_buffer       (subblock_buffer),
    .subblock_x            (subblock_x),
    .subblock_y            (subblock_y),
    .subblock_phase_x      (subblock_phase_x),
    .subblock_phase_y      (subblock_phase_y),
    .subblock_id           (subblock_id),
    .abort                 (abort),
    .abort_clear           (abort_clear),
    .read_enable           (read_enable),
    .read_buffer           (read_buffer),
    .read_address_even     (read_address_even),
    .read_address_odd      (read_address_odd),
    .fetch_swap            (fetch_swap),
    .fetch_offset          (fetch_offset),
    .fetch_row_offset      (fetch_row_offset),
    .first_load            (first_load),
    .row_write             (row_write),
    .horizontal_taps_load  (horizontal_taps_load),
    .phase_x               (phase_x),
    .filter_group          (filter_group),
    .filter_half           (filter_half),
    .horizontal_input_load (horizontal_input_load),
    .horizontal_sum_load   (horizontal_sum_load),
    .store_load            (store_load),
    .store_bank            (store_bank),
    .store_group           (store_group),
    .store_half            (store_half),
    .vertical_taps_load    (vertical_taps_load),
    .phase_y               (phase_y),
    .vertical_bank         (vertical_bank),
    .vertical_row          (vertical_row),
    .vertical_sum_load     (vertical_sum_load),
    .original_hold_load    (original_hold_load),
    .original_load         (original_load),
    .row_transform_load    (row_transform_load),
    .prediction_index      (prediction_index),
    .column_transform_load (column_transform_load),
    .magnitude_load        (magnitude_load),
    .subblock_cost_load    (subblock_cost_load),
    .subblock_cost_valid   (subblock_cost_valid),
    .subblock_cost_parity  (subblock_cost_parity),
    .subblock_cost_first   (subblock_cost_first),
    .subblock_cost_last    (subblock_cost_last),
    .hypothesis_id         (hypothesis_id)
  );

  // Window store
  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] even_tile;
  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] odd_tile;

  window_store u_window (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .fill_valid        (fill_valid),
    .fill_buffer       (fill_buffer),
    .fill_word         (fill_word),
    .fill_data         (fill_data),
    .read_enable       (read_enable),
    .read_buffer       (read_buffer),
    .read_address_even (read_address_even),
    .read_address_odd  (read_address_odd),
    .even_tile         (even_tile),
    .odd_tile          (odd_tile)
  );

  // Aligner and row buffer
  logic [9*9*SAMPLE_BITS-1:0] patch_rows;

  sample_aligner u_aligner (
    .clk              (core_clk),
    .test_mode        (test_mode),
    .even_tile        (even_tile),
    .odd_tile         (odd_tile),
    .fetch_swap       (fetch_swap),
    .fetch_offset     (fetch_offset),
    .fetch_row_offset (fetch_row_offset),
    .first_load       (first_load),
    .row_write        (row_write),
    .patch_rows       (patch_rows)
  );

  // Horizontal filter
  logic [HFILT_WIDTH*16-1:0] horizontal_values;

  horizontal_filter u_horizontal (
    .clk               (core_clk),
    .test_mode         (test_mode),
    .taps_load         (horizontal_taps_load),
    .phase_x           (phase_x),
    .patch_rows        (patch_rows),
    .row_group         (filter_group),
    .half              (filter_half),
    .input_load        (horizontal_input_load),
    .sum_load          (horizontal_sum_load),
    .horizontal_values (horizontal_values)
  );

  // Vertical filter
  logic [4*SAMPLE_BITS-1:0] prediction_row;

  vertical_filter u_vertical (
    .clk               (core_clk),
    .test_mode         (test_mode),
    .store_load        (store_load),
    .store_bank        (store_bank),
    .store_group       (store_group),
    .store_half        (store_half),
    .horizontal_values (horizontal_values),
    .taps_load         (vertical_taps_load),
    .phase_y           (phase_y),
    .read_bank         (vertical_bank),
    .read_row          (vertical_row),
    .sum_load          (vertical_sum_load),
    .prediction_row    (prediction_row)
  );

  // SATD
  logic [16:0] subblock_cost;

  satd_unit u_satd (
    .clk                   (core_clk),
    .test_mode             (test_mode),
    .subblock_valid        (subblock_valid),
    .original_block        (original_block),
    .original_hold_load    (original_hold_load),
    .original_load         (original_load),
    .prediction_row        (prediction_row),
    .prediction_index      (prediction_index),
    .row_transform_load    (row_transform_load),
    .column_transform_load (column_transform_load),
    .magnitude_load        (magnitude_load),
    .subblock_cost_load    (subblock_cost_load),
    .subblock_cost         (subblock_cost)
  );

  // Cost accumulator
  cost_accumulator u_cost (
    .clk                  (core_clk),
    .reset_n              (reset_n),
    .test_mode            (test_mode),
    .subblock_cost        (subblock_cost),
    .subblock_cost_valid  (subblock_cost_valid),
    .subblock_cost_parity (subblock_cost_parity),
    .subblock_cost_first  (subblock_cost_first),
    .subblock_cost_last   (subblock_cost_last),
    .hypothesis_id        (hypothesis_id),
    .abort_clear          (abort_clear),
    .abort                (abort),
    .best_cost            (best_cost),
    .cost_valid           (cost_valid),
    .cost_abort           (cost_abort),
    .cost_satd            (cost_satd),
    .cost_id              (cost_id)
  );

  // The stages above return a cost 24 edges after the input register takes
  // the last subblock, which the top expects as LANE_LATENCY
  localparam int PIPELINE_LATENCY = 24;

  if (PIPELINE_LATENCY != LANE_LATENCY) begin : g_latency_check
    $fatal(1, "lane pipeline latency %0d differs from LANE_LATENCY %0d", PIPELINE_LATENCY, LANE_LATENCY);
  end

endmodule
