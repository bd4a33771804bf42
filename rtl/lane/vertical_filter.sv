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
  localparam int SUM_BITS = 23;
  localparam int TERMS = 27;

  // Value shifted by a tap bit, or zero
  function automatic logic [SUM_BITS-1:0] partial(input logic [15:0] value, input logic enable, input int position);
    return enable ? SUM_BITS'(value) << position : '0;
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

  // Taps of the phase
  logic [1:0] tap0_next;
  logic [3:0] tap1_next;
  logic [6:0] tap2_next;
  logic [5:0] tap3_next;
  logic [3:0] tap4_next;
  logic [1:0] tap5_next;
  logic [4:0] negative_sum_next;

  filter_taps u_taps (
    .phase (phase_y),
    .tap0  (tap0_next),
    .tap1  (tap1_next),
    .tap2  (tap2_next),
    .tap3  (tap3_next),
    .tap4  (tap4_next),
    .tap5  (tap5_next)
  );

  assign negative_sum_next = 5'(tap1_next) + 5'(tap4_next);

  // Taps registers, one copy for each column to keep the fan-out short
  logic [1:0] tap0 [COLUMNS];
  logic [3:0] tap1 [COLUMNS];
  logic [6:0] tap2 [COLUMNS];
  logic [5:0] tap3 [COLUMNS];
  logic [3:0] tap4 [COLUMNS];
  logic [1:0] tap5 [COLUMNS];
  logic [4:0] negative_sum;
  logic       taps_clock;

  clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (taps_load),
    .test_enable (test_mode),
    .gated_clk   (taps_clock)
  );

  always_ff @(posedge taps_clock) begin
    for (int column = 0; column < COLUMNS; column++) begin
      tap0[column] <= tap0_next;
      tap1[column] <= tap1_next;
      tap2[column] <= tap2_next;
      tap3[column] <= tap3_next;
      tap4[column] <= tap4_next;
      tap5[column] <= tap5_next;
    end
    negative_sum <= negative_sum_next;
  end

  // The taps multiply H + 32768 (H with its sign bit inverted), and taps 1
  // and 4 multiply 32767 - H, so the products carry an offset of 32768 a - n,
  // where a is the sum of the tap magnitudes and n = f1 + f4. The taps of
  // every phase add up to 64, so a = 64 + 2 n. The correction removes the
  // offset and adds the 512 of the rounding. Modulo 2^23 it is
  // 2^22 + 65536 + 512 + n plus 65536 times the complement of n.
  logic [4:0]          negative_complement;
  logic [SUM_BITS-1:0] correction_low;
  logic [SUM_BITS-1:0] correction_high;

  assign negative_complement = ~negative_sum;
  assign correction_low = SUM_BITS'(negative_sum) | SUM_BITS'(512) | SUM_BITS'(1 << 16) | SUM_BITS'(1 << 22);
  assign correction_high = SUM_BITS'(negative_complement) << 16;

  // Sum register, the products of each column in carry-save form
  logic [COLUMNS-1:0][15:0]       newest;
  logic [5:0][15:0]               offset_rows [COLUMNS];
  logic [TERMS-1:0][SUM_BITS-1:0] terms [COLUMNS];
  logic [1:0][SUM_BITS-1:0]       reduced [COLUMNS];
  logic [SUM_BITS-1:0]            sum_word [COLUMNS];
  logic [SUM_BITS-3:0]            carry_word [COLUMNS];
  logic                           sum_clock;

  assign newest = horizontal_row;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      offset_rows[column][0] = line[0][column] ^ 16'h8000;
      offset_rows[column][1] = line[1][column] ^ 16'h7fff;
      offset_rows[column][2] = line[2][column] ^ 16'h8000;
      offset_rows[column][3] = line[3][column] ^ 16'h8000;
      offset_rows[column][4] = line[4][column] ^ 16'h7fff;
      offset_rows[column][5] = newest[column] ^ 16'h8000;
      terms[column][0] = correction_low;
      terms[column][1] = correction_high;
      for (int position = 0; position < 7; position++)
        terms[column][2 + position] = partial(offset_rows[column][2], tap2[column][position], position);
      for (int position = 0; position < 6; position++)
        terms[column][9 + position] = partial(offset_rows[column][3], tap3[column][position], position);
      for (int position = 0; position < 4; position++) begin
        terms[column][15 + position] = partial(offset_rows[column][1], tap1[column][position], position);
        terms[column][19 + position] = partial(offset_rows[column][4], tap4[column][position], position);
      end
      for (int position = 0; position < 2; position++) begin
        terms[column][23 + position] = partial(offset_rows[column][0], tap0[column][position], position);
        terms[column][25 + position] = partial(offset_rows[column][5], tap5[column][position], position);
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
    for (int column = 0; column < COLUMNS; column++) begin
      sum_word[column] <= reduced[column][0];
      carry_word[column] <= reduced[column][1][SUM_BITS-1:2];
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_carry_check
    carry_low_bits: assert property (@(posedge clk) reduced[column][1][1:0] == 2'b00);
  end

  // Round and clip, using ((sum >> 6) + 8) >> 4 = (sum + 512) >> 10, with
  // the 512 in the correction
  logic [SUM_BITS-1:0]      total [COLUMNS];
  logic signed [12:0]       rounded [COLUMNS];
  logic [COLUMNS-1:0][9:0]  clipped;
  logic                     prediction_clock;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      total[column] = sum_word[column] + {carry_word[column], 2'b00};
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
