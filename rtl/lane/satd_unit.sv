// Subblock Hadamard SATD

module satd_unit
  import axinite_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_mode,

  // original block port, sample (r, c) in bits 10(4r+c)+9:10(4r+c)
  input  logic                     subblock_valid,
  input  logic [16*SAMPLE_BITS-1:0] original_block,

  // held copy at edge 6 and transform copy at edge 12 of the subblock
  input  logic                     original_hold_load,
  input  logic                     original_load,

  // prediction rows 0 to 3
  input  logic [4*SAMPLE_BITS-1:0] prediction_row,
  input  logic [1:0]               prediction_index,
  input  logic                     row_transform_load,
  input  logic                     column_transform_load,
  input  logic                     magnitude_load,
  input  logic                     subblock_cost_load,

  // (sum of |T| + 1) >> 1, at most 130,944
  output logic [16:0]              subblock_cost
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

  // Held copy, since two more blocks arrive before the transform starts
  logic [16*SAMPLE_BITS-1:0] original_held;
  logic                      hold_clock;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (original_hold_load),
    .test_enable (test_mode),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    original_held <= original_input;
  end

  // Original block of the subblock in the transform. Each row transform
  // moves the rows down, so that row 0 always holds the row in use and no
  // select by row index lies on the transform path.
  logic [3:0][3:0][SAMPLE_BITS-1:0] original;
  logic                             original_enable;
  logic                             original_clock;

  assign original_enable = original_load || row_transform_load;

  clock_gate u_original_gate (
    .clk         (clk),
    .enable      (original_enable),
    .test_enable (test_mode),
    .gated_clk   (original_clock)
  );

  always_ff @(posedge original_clock) begin
    if (original_load)
      original <= original_held;
    else
      original <= {original[3], original[3:1]};
  end

  // Row transform of the difference (E = D M), each output a single sum
  // of the four originals and four predicted samples
  logic [3:0][SAMPLE_BITS-1:0] predicted;
  logic [3:0][SAMPLE_BITS-1:0] original_row;
  logic signed [12:0]          row_next [4];
  logic signed [12:0]          row_transform [4];
  logic                        row_clock;

  assign predicted = prediction_row;
  assign original_row = original[0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row_next[j] = '0;
      for (int column = 0; column < 4; column++) begin
        if (^(2'(column) & 2'(j)))
          row_next[j] = row_next[j] - 13'(original_row[column]) + 13'(predicted[column]);
        else
          row_next[j] = row_next[j] + 13'(original_row[column]) - 13'(predicted[column]);
      end
    end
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
  // i & r has an odd number of ones. The row's controls are decoded as it
  // is registered, one copy for each output, to keep the fan-out short.
  logic [3:0][3:0]    column_first;
  logic [3:1][3:0]    column_subtract;
  logic signed [14:0] column_base [4][4];
  logic signed [14:0] column_next [4][4];
  logic signed [14:0] transform [4][4];
  logic               column_clock;

  always_ff @(posedge row_clock) begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++)
        column_first[i][j] <= prediction_index == 2'd0;
      for (int i = 1; i < 4; i++)
        column_subtract[i][j] <= ^(2'(i) & prediction_index);
    end
  end

  // Row 0 starts the sums
  always_comb begin
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        column_base[i][j] = column_first[i][j] ? 15'sd0 : transform[i][j];
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      column_next[0][j] = column_base[0][j] + 15'(row_transform[j]);
      for (int i = 1; i < 4; i++) begin
        if (column_subtract[i][j])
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

  // Sums of |T| over rows 0 and 1 and over rows 2 and 3. A negative T adds
  // its complement and a one, all in one sum.
  logic [14:0] complemented [4][4];
  logic [16:0] half_next [2];
  logic [16:0] half_sum [2];
  logic        magnitude_clock;

  always_comb begin
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        complemented[i][j] = transform[i][j] < 0 ? ~transform[i][j] : transform[i][j];
    for (int half = 0; half < 2; half++) begin
      half_next[half] = '0;
      for (int i = 2 * half; i < 2 * half + 2; i++)
        for (int j = 0; j < 4; j++)
          half_next[half] = half_next[half] + 17'(complemented[i][j]) + 17'(transform[i][j] < 0);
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
    subblock_cost <= 17'(rounded_sum >> 1);
  end

endmodule
