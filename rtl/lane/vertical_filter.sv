// Vertical interpolation filter

module vertical_filter
  import axinite_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_mode,

  // horizontal values of rows 3g to 3g + 2, columns 2h and 2h + 1, into
  // the store bank of the subblock's parity
  input  logic                    store_load,
  input  logic                    store_bank,
  input  logic [1:0]              store_group,
  input  logic                    store_half,
  input  logic [6*16-1:0]         horizontal_values,

  // phase of the subblock, taken before its first output row
  input  logic                    taps_load,
  input  logic [3:0]              phase_y,

  // output row y from rows y to y + 5 of a bank
  input  logic                    read_bank,
  input  logic [1:0]              read_row,

  // prediction rows 0 to 3 from the sum register, column c in bits
  // 10c+9:10c
  input  logic                    sum_load,
  output logic [4*SAMPLE_BITS-1:0] prediction_row
);

  localparam int COLUMNS = 4;
  localparam int ROWS = 9;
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

  // Row store, two banks of 9 rows. Each group and half of a bank has its
  // own clock gate, so a write touches only the 6 values it carries.
  logic [1:0][ROWS-1:0][COLUMNS-1:0][15:0] store;
  logic [5:0][15:0]                        values;

  assign values = horizontal_values;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar group = 0; group < 3; group++) begin : g_group
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic                 slot_load;
        logic                 slot_clock;
        logic [2:0][1:0][15:0] slot_values;

        assign slot_load = store_load && store_bank == 1'(bank) && store_group == 2'(group) && store_half == 1'(half);

        clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (slot_load),
          .test_enable (test_mode),
          .gated_clk   (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
          for (int row = 0; row < 3; row++)
            for (int column = 0; column < 2; column++)
              slot_values[row][column] <= values[2 * row + column];
        end

        for (genvar row = 0; row < 3; row++) begin : g_row
          assign store[bank][3 * group + row][2 * half +: 2] = slot_values[row];
        end
      end
    end
  end

  // Rows y to y + 5 of the bank read
  logic [ROWS-1:0][COLUMNS-1:0][15:0] bank_rows;
  logic [5:0][COLUMNS-1:0][15:0]      window;

  assign bank_rows = read_bank ? store[1] : store[0];

  always_comb begin
    for (int tap = 0; tap < 6; tap++)
      case (read_row)
        2'd1:    window[tap] = bank_rows[tap + 1];
        2'd2:    window[tap] = bank_rows[tap + 2];
        2'd3:    window[tap] = bank_rows[tap + 3];
        default: window[tap] = bank_rows[tap];
      endcase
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
  logic [5:0][15:0]               offset_rows [COLUMNS];
  logic [TERMS-1:0][SUM_BITS-1:0] terms [COLUMNS];
  logic [1:0][SUM_BITS-1:0]       reduced [COLUMNS];
  logic [SUM_BITS-1:0]            sum_word [COLUMNS];
  logic [SUM_BITS-3:0]            carry_word [COLUMNS];
  logic                           sum_clock;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      offset_rows[column][0] = window[0][column] ^ 16'h8000;
      offset_rows[column][1] = window[1][column] ^ 16'h7fff;
      offset_rows[column][2] = window[2][column] ^ 16'h8000;
      offset_rows[column][3] = window[3][column] ^ 16'h8000;
      offset_rows[column][4] = window[4][column] ^ 16'h7fff;
      offset_rows[column][5] = window[5][column] ^ 16'h8000;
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
  // the 512 in the correction. The SATD's row transform takes the result in
  // the same cycle.
  logic [SUM_BITS-1:0]      total [COLUMNS];
  logic signed [12:0]       rounded [COLUMNS];
  logic [COLUMNS-1:0][9:0]  clipped;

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

  assign prediction_row = clipped;

endmodule
