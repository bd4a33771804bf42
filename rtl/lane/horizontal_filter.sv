// Horizontal interpolation filter

module horizontal_filter
  import axinite_pkg::*;
#(
  parameter int WIDTH = HFILT_WIDTH
) (
  input  logic                       clk,
  input  logic                       test_mode,

  // phase of the subblock, taken before its first group
  input  logic                       taps_load,
  input  logic [3:0]                 phase_x,

  // patch rows 0 to 8 from the row buffer
  input  logic [9*9*SAMPLE_BITS-1:0] patch_rows,

  // rows 3g to 3g + 2 (g = row_group), output columns 2h and 2h + 1, into
  // the input register, then the sum register
  input  logic [1:0]                 row_group,
  input  logic                       half,
  input  logic                       input_load,
  input  logic                       sum_load,

  // H[3g+k][2h+c] of unit 2k + c in bits 16(2k+c)+15:16(2k+c), from the
  // sum register
  output logic [WIDTH*16-1:0]        horizontal_values
);

  // Three rows of two columns a cycle, so no other width is built
  if (WIDTH != 6) begin : g_width_check
    $fatal(1, "horizontal filter width %0d is not supported, only 6", WIDTH);
  end

  localparam int PATCH_SAMPLES = 9;
  localparam int GROUP_ROWS = 3;
  localparam int HALF_SAMPLES = 7;
  localparam int SUM_BITS = 18;
  localparam int TERMS = 27;

  // Sample shifted by a tap bit, or zero
  function automatic logic [SUM_BITS-1:0] partial(input logic [SAMPLE_BITS-1:0] sample, input logic enable,
                                                  input int position);
    return enable ? SUM_BITS'(sample) << position : '0;
  endfunction

  // Carry-save reduction of the terms to a sum and a carry word, three
  // words at a time
  function automatic logic [1:0][SUM_BITS-1:0] reduce(input logic [TERMS-1:0][SUM_BITS-1:0] terms);
    logic [TERMS-1:0][SUM_BITS-1:0] words;
    logic [SUM_BITS-1:0]            first;
    logic [SUM_BITS-1:0]            second;
    logic [SUM_BITS-1:0]            third;
    int                             count;
    int                             next;
    words = terms;
    count = TERMS;
    while (count > 2) begin
      next = 0;
      for (int group = 0; group + 2 < count; group += 3) begin
        first = words[group];
        second = words[group + 1];
        third = words[group + 2];
        words[next] = first ^ second ^ third;
        words[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        next += 2;
      end
      for (int rest = count - count % 3; rest < count; rest++) begin
        words[next] = words[rest];
        next++;
      end
      count = next;
    end
    return words[1:0];
  endfunction

  // Taps of the phase
  logic [1:0] tap0_next;
  logic [3:0] tap1_next;
  logic [6:0] tap2_next;
  logic [5:0] tap3_next;
  logic [3:0] tap4_next;
  logic [1:0] tap5_next;
  logic [4:0] negative_sum_next;

  filter_taps u_taps (
    .phase (phase_x),
    .tap0  (tap0_next),
    .tap1  (tap1_next),
    .tap2  (tap2_next),
    .tap3  (tap3_next),
    .tap4  (tap4_next),
    .tap5  (tap5_next)
  );

  assign negative_sum_next = 5'(tap1_next) + 5'(tap4_next);

  // Taps registers, one copy for each column to keep the fan-out short
  logic [1:0] tap0 [WIDTH];
  logic [3:0] tap1 [WIDTH];
  logic [6:0] tap2 [WIDTH];
  logic [5:0] tap3 [WIDTH];
  logic [3:0] tap4 [WIDTH];
  logic [1:0] tap5 [WIDTH];
  logic [4:0] negative_sum;
  logic       taps_clock;

  clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (taps_load),
    .test_enable (test_mode),
    .gated_clk   (taps_clock)
  );

  always_ff @(posedge taps_clock) begin
    for (int column = 0; column < WIDTH; column++) begin
      tap0[column] <= tap0_next;
      tap1[column] <= tap1_next;
      tap2[column] <= tap2_next;
      tap3[column] <= tap3_next;
      tap4[column] <= tap4_next;
      tap5[column] <= tap5_next;
    end
    negative_sum <= negative_sum_next;
  end

  // Taps 1 and 4 multiply the complemented sample 1023 - x, since
  // -f x = f (1023 - x) - 1023 f. The correction -1023 n, for n = f1 + f4,
  // is n + 1024 plus 1024 times the 8-bit complement of n modulo 2^18.
  logic [7:0]          negative_complement;
  logic [SUM_BITS-1:0] correction_low;
  logic [SUM_BITS-1:0] correction_high;

  assign negative_complement = ~8'(negative_sum);
  assign correction_low = SUM_BITS'(negative_sum) | SUM_BITS'(1 << 10);
  assign correction_high = SUM_BITS'(negative_complement) << 10;

  // Input register, the rows of the group and samples of the half
  logic [8:0][PATCH_SAMPLES-1:0][SAMPLE_BITS-1:0]          rows;
  logic [GROUP_ROWS-1:0][PATCH_SAMPLES-1:0][SAMPLE_BITS-1:0] group_rows;
  logic [GROUP_ROWS-1:0][HALF_SAMPLES-1:0][SAMPLE_BITS-1:0]  half_next;
  logic [GROUP_ROWS-1:0][HALF_SAMPLES-1:0][SAMPLE_BITS-1:0]  half_rows;
  logic                                                      input_clock;

  assign rows = patch_rows;

  always_comb begin
    for (int row = 0; row < GROUP_ROWS; row++) begin
      case (row_group)
        2'd1:    group_rows[row] = rows[row + 3];
        2'd2:    group_rows[row] = rows[row + 6];
        default: group_rows[row] = rows[row];
      endcase
      for (int index = 0; index < HALF_SAMPLES; index++)
        half_next[row][index] = half ? group_rows[row][index + 2] : group_rows[row][index];
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (test_mode),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    half_rows <= half_next;
  end

  // Sum register, the products of each unit in carry-save form
  logic [5:0][SAMPLE_BITS-1:0]               samples [WIDTH];
  logic [TERMS-1:0][SUM_BITS-1:0]            terms [WIDTH];
  logic [1:0][SUM_BITS-1:0]                  reduced [WIDTH];
  logic [SUM_BITS-1:0]                       sum_word [WIDTH];
  logic [SUM_BITS-3:0]                       carry_word [WIDTH];
  logic                                      sum_clock;

  // Unit 2k + c filters row k of the group at column c of the half
  always_comb begin
    for (int column = 0; column < WIDTH; column++)
      for (int index = 0; index < 6; index++)
        samples[column][index] = half_rows[column / 2][index + column % 2];
  end

  always_comb begin
    for (int column = 0; column < WIDTH; column++) begin
      terms[column][0] = correction_low;
      terms[column][1] = correction_high;
      for (int position = 0; position < 7; position++)
        terms[column][2 + position] = partial(samples[column][2], tap2[column][position], position);
      for (int position = 0; position < 6; position++)
        terms[column][9 + position] = partial(samples[column][3], tap3[column][position], position);
      for (int position = 0; position < 4; position++) begin
        terms[column][15 + position] = partial(~samples[column][1], tap1[column][position], position);
        terms[column][19 + position] = partial(~samples[column][4], tap4[column][position], position);
      end
      for (int position = 0; position < 2; position++) begin
        terms[column][23 + position] = partial(samples[column][0], tap0[column][position], position);
        terms[column][25 + position] = partial(samples[column][5], tap5[column][position], position);
      end
      reduced[column] = reduce(terms[column]);
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_mode),
    .gated_clk   (sum_clock)
  );

  // The two lowest bits of the carry word are always zero, so they are
  // not stored
  always_ff @(posedge sum_clock) begin
    for (int column = 0; column < WIDTH; column++) begin
      sum_word[column] <= reduced[column][0];
      carry_word[column] <= reduced[column][1][SUM_BITS-1:2];
    end
  end

  for (genvar column = 0; column < WIDTH; column++) begin : g_carry_check
    carry_low_bits: assert property (@(posedge clk) reduced[column][1][1:0] == 2'b00);
  end

  // Values, (sum >> 2) in 16 bits, which the row store takes
  logic [SUM_BITS-1:0] total [WIDTH];

  always_comb begin
    for (int column = 0; column < WIDTH; column++) begin
      total[column] = sum_word[column] + {carry_word[column], 2'b00};
      horizontal_values[16 * column +: 16] = total[column][17:2];
    end
  end

endmodule
