// Subblock Hadamard SATD

module satd_unit
  import axinite_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_mode,

  // original block port, sample (r, c) in bits 10(4r+c)+9:10(4r+c)
  input  logic                     subblock_valid,
  input  logic [16*SAMPLE_BITS-1:0] original_block,

  // copy of the block for the transform, taken before the next subblock
  input  logic                     original_load,

  // prediction rows 0 to 3
  input  logic [4*SAMPLE_BITS-1:0] prediction_row,
  input  logic [1:0]               prediction_index,
  input  logic                     row_transform_load,
  input  logic [1:0]               row_transform_index,
  input  logic                     column_transform_load,
  input  logic                     magnitude_load,
  input  logic                     subblock_cost_load,

  // (sum of |T| + 1) >> 1
  output logic [17:0]              subblock_cost
);

  // Original block input register
  logic [16*SAMPLE_BITS-1:0] original_input;
  logic                      input_clock;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (subblock_valid),
    .test_enable (test_mode),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    original_input <= original_block;
  end

  // Original block of the subblock in the transform
  logic [3:0][3:0][SAMPLE_BITS-1:0] original;
  logic                             original_clock;

  clock_gate u_original_gate (
    .clk         (clk),
    .enable      (original_load),
    .test_enable (test_mode),
    .gated_clk   (original_clock)
  );

  always_ff @(posedge original_clock) begin
    original <= original_input;
  end

  // Row transform of the difference (E = D M)
  logic [3:0][SAMPLE_BITS-1:0] predicted;
  logic signed [10:0]          difference [4];
  logic signed [11:0]          pair_sum [2];
  logic signed [11:0]          pair_difference [2];
  logic signed [12:0]          row_next [4];
  logic signed [12:0]          row_transform [4];
  logic                        row_clock;

  assign predicted = prediction_row;

  always_comb begin
    for (int column = 0; column < 4; column++)
      difference[column] = 11'(original[prediction_index][column]) - 11'(predicted[column]);
    for (int pair = 0; pair < 2; pair++) begin
      pair_sum[pair] = 12'(difference[2 * pair]) + 12'(difference[2 * pair + 1]);
      pair_difference[pair] = 12'(difference[2 * pair]) - 12'(difference[2 * pair + 1]);
    end
    row_next[0] = 13'(pair_sum[0]) + 13'(pair_sum[1]);
    row_next[1] = 13'(pair_difference[0]) + 13'(pair_difference[1]);
    row_next[2] = 13'(pair_sum[0]) - 13'(pair_sum[1]);
    row_next[3] = 13'(pair_difference[0]) - 13'(pair_difference[1]);
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_transform_load),
    .test_enable (test_mode),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_transform <= row_next;
  end

  // Column transform T = M E, one row of E a cycle. M[i][r] is -1 when
  // i & r has an odd number of ones.
  logic signed [14:0] column_base [4][4];
  logic signed [14:0] column_next [4][4];
  logic signed [14:0] transform [4][4];
  logic               column_clock;

  // Row 0 starts the sums
  always_comb begin
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        column_base[i][j] = row_transform_index == 2'd0 ? 15'sd0 : transform[i][j];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (^(2'(i) & row_transform_index))
          column_next[i][j] = column_base[i][j] - 15'(row_transform[j]);
        else
          column_next[i][j] = column_base[i][j] + 15'(row_transform[j]);
      end
    end
  end

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_transform_load),
    .test_enable (test_mode),
    .gated_clk   (column_clock)
  );

  always_ff @(posedge column_clock) begin
    transform <= column_next;
  end

  // Sums of |T| over rows 0 and 1 and over rows 2 and 3
  logic [14:0] magnitude [4][4];
  logic [16:0] half_next [2];
  logic [16:0] half_sum [2];
  logic        magnitude_clock;

  always_comb begin
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        magnitude[i][j] = transform[i][j] < 0 ? 15'(-transform[i][j]) : 15'(transform[i][j]);
    for (int half = 0; half < 2; half++) begin
      half_next[half] = '0;
      for (int i = 2 * half; i < 2 * half + 2; i++)
        for (int j = 0; j < 4; j++)
          half_next[half] = half_next[half] + 17'(magnitude[i][j]);
    end
  end

  clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_load),
    .test_enable (test_mode),
    .gated_clk   (magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    half_sum <= half_next;
  end

  // Subblock SATD
  logic [17:0] rounded_sum;
  logic        cost_clock;

  assign rounded_sum = 18'(half_sum[0]) + 18'(half_sum[1]) + 18'd1;

  clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (subblock_cost_load),
    .test_enable (test_mode),
    .gated_clk   (cost_clock)
  );

  always_ff @(posedge cost_clock) begin
    subblock_cost <= rounded_sum >> 1;
  end

endmodule
