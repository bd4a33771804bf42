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
  logic [5:0]         read_y;
  logic [1:0]         read_word;
  logic [3:0]         read_offset;
  logic               aligned_load;
  logic               horizontal_taps_load;
  logic [3:0]         phase_x;
  logic               horizontal_sum_load;
  logic               horizontal_row_load;
  logic               line_load;
  logic               vertical_taps_load;
  logic [3:0]         phase_y;
  logic               vertical_sum_load;
  logic               prediction_load;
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
    .read_y                (read_y),
    .read_word             (read_word),
    .read_offset           (read_offset),
    .aligned_load          (aligned_load),
    .horizontal_taps_load  (horizontal_taps_load),
    .phase_x               (phase_x),
    .horizontal_sum_load   (horizontal_sum_load),
    .horizontal_row_load   (horizontal_row_load),
    .line_load             (line_load),
    .vertical_taps_load    (vertical_taps_load),
    .phase_y               (phase_y),
    .vertical_sum_load     (vertical_sum_load),
    .prediction_load       (prediction_load),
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
  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] even_word;
  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] odd_word;

  window_store u_window (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .fill_valid  (fill_valid),
    .fill_buffer (fill_buffer),
    .fill_word   (fill_word),
    .fill_data   (fill_data),
    .read_enable (read_enable),
    .read_buffer (read_buffer),
    .read_y      (read_y),
    .read_word   (read_word),
    .even_word   (even_word),
    .odd_word    (odd_word)
  );

  // Sample aligner
  logic [9*SAMPLE_BITS-1:0] aligned_samples;

  sample_aligner u_aligner (
    .clk             (core_clk),
    .test_mode       (test_mode),
    .read_enable     (read_enable),
    .read_swap       (read_word[0]),
    .read_offset     (read_offset),
    .even_word       (even_word),
    .odd_word        (odd_word),
    .aligned_load    (aligned_load),
    .aligned_samples (aligned_samples)
  );

  // Horizontal filter
  logic [HFILT_WIDTH*16-1:0] horizontal_row;

  horizontal_filter u_horizontal (
    .clk             (core_clk),
    .test_mode       (test_mode),
    .taps_load       (horizontal_taps_load),
    .phase_x         (phase_x),
    .aligned_samples (aligned_samples),
    .sum_load        (horizontal_sum_load),
    .row_load        (horizontal_row_load),
    .horizontal_row  (horizontal_row)
  );

  // Vertical filter
  logic [4*SAMPLE_BITS-1:0] prediction_row;

  vertical_filter u_vertical (
    .clk             (core_clk),
    .test_mode       (test_mode),
    .line_load       (line_load),
    .horizontal_row  (horizontal_row),
    .taps_load       (vertical_taps_load),
    .phase_y         (phase_y),
    .sum_load        (vertical_sum_load),
    .prediction_load (prediction_load),
    .prediction_row  (prediction_row)
  );

  // SATD
  logic [16:0] subblock_cost;

  satd_unit u_satd (
    .clk                   (core_clk),
    .test_mode             (test_mode),
    .subblock_valid        (subblock_valid),
    .original_block        (original_block),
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

  // The stages below return a cost 22 edges after the input register takes
  // the last subblock, which the top expects as LANE_LATENCY
  localparam int PIPELINE_LATENCY = 22;

  if (PIPELINE_LATENCY != LANE_LATENCY) begin : g_latency_check
    $fatal(1, "lane pipeline latency %0d differs from LANE_LATENCY %0d", PIPELINE_LATENCY, LANE_LATENCY);
  end

endmodule
