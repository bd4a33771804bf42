// Horizontal interpolation filter

module horizontal_filter
  import axinite_pkg::*;
#(
  parameter int WIDTH = HFILT_WIDTH
) (
  input  logic                       clk,
  input  logic                       test_mode,

  // phase of the subblock, taken before its first row
  input  logic                       taps_load,
  input  logic [3:0]                 phase_x,

  // aligned patch row
  input  logic [9*SAMPLE_BITS-1:0]   aligned_samples,

  // H[r][c] for c = 0 to 3, column c in bits 16c+15:16c
  input  logic                       sum_load,
  input  logic                       row_load,
  output logic [WIDTH*16-1:0]        horizontal_row
);

  // One window row a cycle gives 4 outputs, so no other width is built
  if (WIDTH != 4) begin : g_width_check
    $fatal(1, "horizontal filter width %0d is not supported, only 4", WIDTH);
  end

  localparam int PATCH_SAMPLES = 9;

  // Sample times a tap magnitude, by shift and add
  function automatic logic signed [17:0] scale(input logic [SAMPLE_BITS-1:0] sample, input logic [6:0] magnitude);
    logic signed [17:0] product;
    product = '0;
    for (int position = 0; position < 7; position++)
      if (magnitude[position])
        product = product + (18'(sample) << position);
    return product;
  endfunction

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
    .phase (phase_x),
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
  logic [PATCH_SAMPLES-1:0][SAMPLE_BITS-1:0] samples;
  logic signed [17:0]                        low_next [WIDTH];
  logic signed [17:0]                        high_next [WIDTH];
  logic signed [17:0]                        low_sum [WIDTH];
  logic signed [17:0]                        high_sum [WIDTH];
  logic                                      sum_clock;

  assign samples = aligned_samples;

  always_comb begin
    for (int column = 0; column < WIDTH; column++) begin
      low_next[column] = scale(samples[column], 7'(tap0))
                       - scale(samples[column + 1], 7'(tap1))
                       + scale(samples[column + 2], tap2);
      high_next[column] = scale(samples[column + 3], tap3)
                        - scale(samples[column + 4], 7'(tap4))
                        + scale(samples[column + 5], 7'(tap5));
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

  // Row register, (sum >> 2) in 16 bits
  logic signed [17:0] total [WIDTH];
  logic               row_clock;

  always_comb begin
    for (int column = 0; column < WIDTH; column++)
      total[column] = low_sum[column] + high_sum[column];
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (test_mode),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    for (int column = 0; column < WIDTH; column++)
      horizontal_row[16 * column +: 16] <= total[column][17:2];
  end

endmodule
