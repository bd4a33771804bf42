// Vertical interpolation filter

module vertical_filter
  import axinite_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_mode,

  // horizontal rows 0 to 8 of a subblock, 4 columns of 16 bits
  input  logic                    line_load,
  input  logic [63:0]             horizontal_row,

  // phase of the subblock, taken before its first output row
  input  logic                    taps_load,
  input  logic [3:0]              phase_y,

  // prediction rows 0 to 3, column c in bits 10c+9:10c
  input  logic                    sum_load,
  input  logic                    prediction_load,
  output logic [4*SAMPLE_BITS-1:0] prediction_row
);

  localparam int COLUMNS = 4;
  localparam int LINE_ROWS = 5;

  // Value times a tap magnitude, by shift and add
  function automatic logic signed [21:0] scale(input logic signed [15:0] value, input logic [6:0] magnitude);
    logic signed [21:0] product;
    product = '0;
    for (int position = 0; position < 7; position++)
      if (magnitude[position])
        product = product + (22'(value) <<< position);
    return product;
  endfunction

  // Line buffer, which with the incoming row holds the 6 rows of an output row
  logic [LINE_ROWS-1:0][COLUMNS-1:0][15:0] line;
  logic                                    line_clock;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (test_mode),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line <= {horizontal_row, line[LINE_ROWS-1:1]};
  end

  // Taps register
  logic [1:0] tap0_next;
  logic [3:0] tap1_next;
  logic [6:0] tap2_next;
  logic [6:0] tap3_next;
  logic [3:0] tap4_next;
  logic [1:0] tap5_next;
  logic [1:0] tap0;
  logic [3:0] tap1;
  logic [6:0] tap2;
  logic [6:0] tap3;
  logic [3:0] tap4;
  logic [1:0] tap5;
  logic       taps_clock;

  filter_taps u_taps (
    .phase (phase_y),
    .tap0  (tap0_next),
    .tap1  (tap1_next),
    .tap2  (tap2_next),
    .tap3  (tap3_next),
    .tap4  (tap4_next),
    .tap5  (tap5_next)
  );

  clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (taps_load),
    .test_enable (test_mode),
    .gated_clk   (taps_clock)
  );

  always_ff @(posedge taps_clock) begin
    tap0 <= tap0_next;
    tap1 <= tap1_next;
    tap2 <= tap2_next;
    tap3 <= tap3_next;
    tap4 <= tap4_next;
    tap5 <= tap5_next;
  end

  // Partial sums over taps 0 to 2 and taps 3 to 5
  logic [COLUMNS-1:0][15:0] newest;
  logic signed [21:0]       low_next [COLUMNS];
  logic signed [21:0]       high_next [COLUMNS];
  logic signed [21:0]       low_sum [COLUMNS];
  logic signed [21:0]       high_sum [COLUMNS];
  logic                     sum_clock;

  assign newest = horizontal_row;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      low_next[column] = scale(line[0][column], 7'(tap0))
                       - scale(line[1][column], 7'(tap1))
                       + scale(line[2][column], tap2);
      high_next[column] = scale(line[3][column], tap3)
                        - scale(line[4][column], 7'(tap4))
                        + scale(newest[column], 7'(tap5));
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_mode),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    low_sum <= low_next;
    high_sum <= high_next;
  end

  // Round and clip, using ((sum >> 6) + 8) >> 4 = (sum + 512) >> 10
  logic signed [22:0]       total [COLUMNS];
  logic signed [12:0]       rounded [COLUMNS];
  logic [COLUMNS-1:0][9:0]  clipped;
  logic                     prediction_clock;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      total[column] = 23'(low_sum[column]) + 23'(high_sum[column]) + 23'sd512;
      rounded[column] = total[column][22:10];
      if (rounded[column] < 0)
        clipped[column] = '0;
      else if (rounded[column] > 13'sd1023)
        clipped[column] = 10'd1023;
      else
        clipped[column] = rounded[column][9:0];
    end
  end

  clock_gate u_prediction_gate (
    .clk         (clk),
    .enable      (prediction_load),
    .test_enable (test_mode),
    .gated_clk   (prediction_clock)
  );

  always_ff @(posedge prediction_clock) begin
    prediction_row <= clipped;
  end

endmodule
