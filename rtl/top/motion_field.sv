// Subblock motion field

module motion_field
  import axinite_pkg::*;
(
  input  logic                    core_clk,

  // candidate setup
  input  logic [1:0]              setup_model,
  input  logic [191:0]            setup_mv,
  input  logic [7:0]              setup_window_dx,
  input  logic [7:0]              setup_window_dy,
  input  logic [1:0]              setup_entry,
  input  logic                    setup_write,
  input  logic [1:0]              setup_write_entry,

  // subblock step
  input  logic                    candidate,
  input  logic [3:0]              subblock,
  input  logic [LANES*11-1:0]     offset_x,
  input  logic [LANES*11-1:0]     offset_y,

  // patch of each lane
  output logic [LANES*6-1:0]      lane_x,
  output logic [LANES*6-1:0]      lane_y,
  output logic [LANES*4-1:0]      lane_phase_x,
  output logic [LANES*4-1:0]      lane_phase_y,
  output logic [LANES-1:0]        lane_in_window
);

  // Along x the field term is G(i, j) = 1024 i + 16 mv0x + ax (4 i + 2) + bx (4 j + 2) + 8,
  // which gives 64 i + vx = G >> 4; along y the 1024 goes with j. With m the
  // axis' mv0 and the coefficients p = ax + 256 and q = bx along x (p = ay and
  // q = by + 256 along y), G = base + 4 i p + 4 j q with base = 16 m + 2 p + 2 q - 504.
  // G is linear in i and j, so its least and greatest values over the CU lie at
  // corner subblocks, and the patch origin and phase need G only modulo 2^14. A
  // setup entry is one axis of one candidate, with bit 1 the candidate and bit 0
  // the axis.
  localparam int VALUE_BITS = 16;
  localparam int COEFFICIENT_BITS = 18;
  localparam int EXTREME_BITS = 23;
  localparam int FIELD_BITS = 14;
  localparam int STRIDE_BITS = 12;
  localparam int LIMIT_BITS = 11;

  // The setup adds are split at bit 12 with the carry registered, and wider sums
  // are first compressed to two rows, so that no setup stage has a carry chain
  // longer than 12 bits.
  localparam int LOW_BITS = 12;
  localparam int HIGH_BITS = EXTREME_BITS - LOW_BITS;
  localparam int HIGH_COEFFICIENT_BITS = COEFFICIENT_BITS - LOW_BITS;
  localparam int BASE_LOW_BITS = 7;

  // components of the picked entry
  logic [95:0]                          pick_mv;
  logic                                 pick_model;
  logic                                 pick_axis;
  logic [1:0][VALUE_BITS-1:0]           pick_origin;
  logic [1:0][VALUE_BITS-1:0]           pick_i;
  logic [1:0][VALUE_BITS-1:0]           pick_j;

  // first stage: the entry's components
  logic                                 first_axis;
  logic signed [VALUE_BITS-1:0]         origin_value;
  logic signed [VALUE_BITS-1:0]         i_from;
  logic signed [VALUE_BITS-1:0]         j_from;
  logic signed [VALUE_BITS-1:0]         j_less;

  // second stage: low halves of the coefficients, and their high halves for
  // each carry of the low half
  logic signed [VALUE_BITS-1:0]         second_origin;
  logic signed [LOW_BITS+1:0]           p_low;
  logic signed [LOW_BITS+1:0]           q_low;
  logic [2:0][HIGH_COEFFICIENT_BITS-1:0] p_high;
  logic [2:0][HIGH_COEFFICIENT_BITS-1:0] q_high;
  logic [7:0]                           first_window;
  logic signed [8:0]                    low_window;
  logic signed [8:0]                    high_window;

  // third stage: the coefficients
  logic signed [COEFFICIENT_BITS-1:0]   p;
  logic signed [COEFFICIENT_BITS-1:0]   q;
  logic signed [VALUE_BITS-1:0]         third_origin;
  logic signed [8:0]                    third_low_window;
  logic signed [8:0]                    third_high_window;

  // terms of the sums
  logic [EXTREME_BITS-1:0]              origin_term;
  logic [1:0]                           negative_count;
  logic [5:0][EXTREME_BITS-1:0]         low_terms;
  logic [5:0][EXTREME_BITS-1:0]         high_terms;
  logic [3:0][EXTREME_BITS-1:0]         base_terms;
  logic [1:0][EXTREME_BITS-1:0]         low_rows;
  logic [1:0][EXTREME_BITS-1:0]         high_rows;
  logic [1:0][EXTREME_BITS-1:0]         base_rows;

  // fourth stage: the sums as two rows
  logic [1:0][EXTREME_BITS-1:0]         low_margin_rows;
  logic [1:0][EXTREME_BITS-1:0]         high_margin_rows;
  logic [1:0][FIELD_BITS-1:0]           base_field_rows;
  logic [1:0][STRIDE_BITS-1:0]          rows_stride;

  // fifth stage: low halves of the margins and the base
  logic [LOW_BITS:0]                    low_margin_low;
  logic [LOW_BITS:0]                    high_margin_low;
  logic [1:0][HIGH_BITS-1:0]            low_margin_high_rows;
  logic [1:0][HIGH_BITS-1:0]            high_margin_high_rows;
  logic [BASE_LOW_BITS:0]               base_low;
  logic [1:0][FIELD_BITS-BASE_LOW_BITS-1:0] base_high_rows;
  logic [1:0][STRIDE_BITS-1:0]          low_stride;

  // sixth stage: the margins
  logic signed [EXTREME_BITS-1:0]       low_margin;
  logic signed [EXTREME_BITS-1:0]       high_margin;
  logic [FIELD_BITS-1:0]                field_base;
  logic [1:0][STRIDE_BITS-1:0]          field_stride;

  // written entry
  logic                                 write_axis;
  logic [5:0]                           write_window;

  // candidate registers by candidate and axis
  logic [1:0][1:0][FIELD_BITS-1:0]      candidate_base;
  logic [1:0][1:0][STRIDE_BITS-1:0]     candidate_stride_i;
  logic [1:0][1:0][STRIDE_BITS-1:0]     candidate_stride_j;
  logic [1:0][1:0][LIMIT_BITS-1:0]      candidate_low;
  logic [1:0][1:0][LIMIT_BITS-1:0]      candidate_high;
  logic [1:0][5:0]                      origin;

  // field and limits of the round's candidate
  logic [1:0][FIELD_BITS-1:0]           round_base;
  logic [1:0][STRIDE_BITS-1:0]          round_stride_i;
  logic [1:0][STRIDE_BITS-1:0]          round_stride_j;
  logic [1:0][LIMIT_BITS-1:0]           round_low;
  logic [1:0][LIMIT_BITS-1:0]           round_high;

  // subblock field by axis
  logic [1:0]                           column;
  logic [1:0]                           row;
  logic [1:0][1:0][FIELD_BITS-1:0]      field_rows;
  logic [1:0][FIELD_BITS-5:0]           field;

  // Saturate a window margin to 11 bits, which is exact against offsets below 1024.
  function automatic logic [LIMIT_BITS-1:0] limit(input logic signed [EXTREME_BITS-1:0] value);
    if (value > EXTREME_BITS'(1023))
      limit = LIMIT_BITS'(1023);
    else if (value < EXTREME_BITS'(-1024))
      limit = LIMIT_BITS'(-1024);
    else
      limit = value[LIMIT_BITS-1:0];
  endfunction

  // Compress three rows to a sum row and a carry row with the same total.
  function automatic logic [1:0][EXTREME_BITS-1:0] compress(input logic [EXTREME_BITS-1:0] first,
                                                            input logic [EXTREME_BITS-1:0] second,
                                                            input logic [EXTREME_BITS-1:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Compress six rows to two.
  function automatic logic [1:0][EXTREME_BITS-1:0] compress_six(input logic [5:0][EXTREME_BITS-1:0] terms);
    logic [1:0][EXTREME_BITS-1:0] left;
    logic [1:0][EXTREME_BITS-1:0] right;
    logic [1:0][EXTREME_BITS-1:0] middle;
    left = compress(terms[0], terms[1], terms[2]);
    right = compress(terms[3], terms[4], terms[5]);
    middle = compress(left[0], left[1], right[0]);
    compress_six = compress(middle[0], middle[1], right[1]);
  endfunction

  // pick the entry's components
  assign pick_mv = setup_entry[1] ? setup_mv[191:96] : setup_mv[95:0];
  assign pick_model = setup_entry[1] ? setup_model[1] : setup_model[0];
  assign pick_axis = setup_entry[0];

  for (genvar axis = 0; axis < 2; axis++) begin : component
    assign pick_origin[axis] = pick_mv[16*axis +: 16];
    assign pick_i[axis] = pick_mv[32 + 16*axis +: 16];
    assign pick_j[axis] = pick_mv[64 + 16*axis +: 16];
  end

  // With four parameters bx = mv0y - mv1y and by = mv1x - mv0x.
  always_ff @(posedge core_clk) begin
    first_axis <= pick_axis;
    origin_value <= pick_origin[pick_axis];
    i_from <= pick_i[pick_axis];
    if (pick_model) begin
      j_from <= pick_j[pick_axis];
      j_less <= pick_origin[pick_axis];
    end else if (pick_axis) begin
      j_from <= pick_i[0];
      j_less <= pick_origin[0];
    end else begin
      j_from <= pick_origin[1];
      j_less <= pick_i[1];
    end
  end

  // A patch stays in the window when 16 (2 + d) <= (G >> 4) + offset <= 16 (41 + d) + 15
  // for the displacement d. The margins are 16 times the room on each side before
  // the floor division: low = 16 m - 256 d - 1016 + kp p + kq q and
  // high = 256 d + 11255 - 16 m - (16 - kp) p - (16 - kq) q, where a coefficient's
  // k is 14 when it is negative and 2 otherwise. The window terms carry the
  // constants, and the high one also the ones of three negated terms:
  // -256 d - 1016 = 256 (-d - 4) + 8 and 256 d + 11258 = 256 (d + 43) + 250.
  assign first_window = first_axis ? setup_window_dy : setup_window_dx;

  always_ff @(posedge core_clk) begin
    low_window <= -9'($signed(first_window)) - 9'sd4;
    high_window <= 9'($signed(first_window)) + 9'sd43;
  end

  // subtract the coefficients in halves
  always_ff @(posedge core_clk) begin
    second_origin <= origin_value;
    p_low <= $signed({2'b00, i_from[LOW_BITS-1:0]}) - $signed({2'b00, origin_value[LOW_BITS-1:0]})
             + (first_axis ? (LOW_BITS+2)'(0) : (LOW_BITS+2)'(256));
    q_low <= $signed({2'b00, j_from[LOW_BITS-1:0]}) - $signed({2'b00, j_less[LOW_BITS-1:0]})
             + (first_axis ? (LOW_BITS+2)'(256) : (LOW_BITS+2)'(0));
    for (int carry = 0; carry < 3; carry++) begin
      p_high[carry] <= HIGH_COEFFICIENT_BITS'($signed(i_from[VALUE_BITS-1:LOW_BITS]))
                        - HIGH_COEFFICIENT_BITS'($signed(origin_value[VALUE_BITS-1:LOW_BITS]))
                        + HIGH_COEFFICIENT_BITS'(carry) - HIGH_COEFFICIENT_BITS'(1);
      q_high[carry] <= HIGH_COEFFICIENT_BITS'($signed(j_from[VALUE_BITS-1:LOW_BITS]))
                        - HIGH_COEFFICIENT_BITS'($signed(j_less[VALUE_BITS-1:LOW_BITS]))
                        + HIGH_COEFFICIENT_BITS'(carry) - HIGH_COEFFICIENT_BITS'(1);
    end
  end

  // The low halves lie in -4095 to 4351, so they carry -1, 0 or 1 into the high
  // halves. The carry bits plus one, modulo 4, select the high half for that
  // carry. The coefficients and their signs are registered before the terms,
  // because each sign selects some ninety term bits.
  always_ff @(posedge core_clk) begin
    p <= {p_high[p_low[LOW_BITS+1:LOW_BITS] + 2'd1], p_low[LOW_BITS-1:0]};
    q <= {q_high[q_low[LOW_BITS+1:LOW_BITS] + 2'd1], q_low[LOW_BITS-1:0]};
    third_origin <= second_origin;
    third_low_window <= low_window;
    third_high_window <= high_window;
  end

  // The negated terms are inverted, and their ones are added back: in the low
  // bits of 16 m for the low margin, in the window term for the high one.
  assign negative_count = {p[COEFFICIENT_BITS-1] && q[COEFFICIENT_BITS-1],
                           p[COEFFICIENT_BITS-1] ^ q[COEFFICIENT_BITS-1]};
  assign origin_term = EXTREME_BITS'($signed(third_origin)) <<< 4;

  always_comb begin
    logic [EXTREME_BITS-1:0] p_two;
    logic [EXTREME_BITS-1:0] p_sixteen;
    logic [EXTREME_BITS-1:0] q_two;
    logic [EXTREME_BITS-1:0] q_sixteen;
    p_two = EXTREME_BITS'(p) <<< 1;
    p_sixteen = EXTREME_BITS'(p) <<< 4;
    q_two = EXTREME_BITS'(q) <<< 1;
    q_sixteen = EXTREME_BITS'(q) <<< 4;

    low_terms[0] = origin_term | EXTREME_BITS'(negative_count);
    low_terms[1] = {(EXTREME_BITS-8)'(third_low_window), 8'd8};
    low_terms[2] = p[COEFFICIENT_BITS-1] ? p_sixteen : p_two;
    low_terms[3] = p[COEFFICIENT_BITS-1] ? ~p_two : '0;
    low_terms[4] = q[COEFFICIENT_BITS-1] ? q_sixteen : q_two;
    low_terms[5] = q[COEFFICIENT_BITS-1] ? ~q_two : '0;

    high_terms[0] = ~origin_term;
    high_terms[1] = {(EXTREME_BITS-8)'(third_high_window), 8'd250};
    high_terms[2] = p[COEFFICIENT_BITS-1] ? ~p_two : ~p_sixteen;
    high_terms[3] = p[COEFFICIENT_BITS-1] ? '0 : p_two;
    high_terms[4] = q[COEFFICIENT_BITS-1] ? ~q_two : ~q_sixteen;
    high_terms[5] = q[COEFFICIENT_BITS-1] ? '0 : q_two;

    base_terms[0] = origin_term;
    base_terms[1] = p_two;
    base_terms[2] = q_two;
    base_terms[3] = EXTREME_BITS'(-504);
  end

  assign low_rows = compress_six(low_terms);
  assign high_rows = compress_six(high_terms);

  always_comb begin
    logic [1:0][EXTREME_BITS-1:0] partial;
    partial = compress(base_terms[0], base_terms[1], base_terms[2]);
    base_rows = compress(partial[0], partial[1], base_terms[3]);
  end

  // compress the margins and the base to two rows
  always_ff @(posedge core_clk) begin
    low_margin_rows <= low_rows;
    high_margin_rows <= high_rows;
    base_field_rows[0] <= base_rows[0][FIELD_BITS-1:0];
    base_field_rows[1] <= base_rows[1][FIELD_BITS-1:0];
    rows_stride[0] <= p[STRIDE_BITS-1:0];
    rows_stride[1] <= q[STRIDE_BITS-1:0];
  end

  // add the low halves of the margins and the base
  always_ff @(posedge core_clk) begin
    low_margin_low <= {1'b0, low_margin_rows[0][LOW_BITS-1:0]} + {1'b0, low_margin_rows[1][LOW_BITS-1:0]};
    high_margin_low <= {1'b0, high_margin_rows[0][LOW_BITS-1:0]} + {1'b0, high_margin_rows[1][LOW_BITS-1:0]};
    low_margin_high_rows[0] <= low_margin_rows[0][EXTREME_BITS-1:LOW_BITS];
    low_margin_high_rows[1] <= low_margin_rows[1][EXTREME_BITS-1:LOW_BITS];
    high_margin_high_rows[0] <= high_margin_rows[0][EXTREME_BITS-1:LOW_BITS];
    high_margin_high_rows[1] <= high_margin_rows[1][EXTREME_BITS-1:LOW_BITS];
    base_low <= {1'b0, base_field_rows[0][BASE_LOW_BITS-1:0]} + {1'b0, base_field_rows[1][BASE_LOW_BITS-1:0]};
    base_high_rows[0] <= base_field_rows[0][FIELD_BITS-1:BASE_LOW_BITS];
    base_high_rows[1] <= base_field_rows[1][FIELD_BITS-1:BASE_LOW_BITS];
    low_stride <= rows_stride;
  end

  // add the high halves of the margins with their carries
  always_ff @(posedge core_clk) begin
    low_margin <= {low_margin_high_rows[0] + low_margin_high_rows[1] + HIGH_BITS'(low_margin_low[LOW_BITS]),
                   low_margin_low[LOW_BITS-1:0]};
    high_margin <= {high_margin_high_rows[0] + high_margin_high_rows[1] + HIGH_BITS'(high_margin_low[LOW_BITS]),
                    high_margin_low[LOW_BITS-1:0]};
    field_base <= {base_high_rows[0] + base_high_rows[1] + (FIELD_BITS-BASE_LOW_BITS)'(base_low[BASE_LOW_BITS]),
                   base_low[BASE_LOW_BITS-1:0]};
    field_stride <= low_stride;
  end

  assign write_axis = setup_write_entry[0];
  assign write_window = write_axis ? setup_window_dy[5:0] : setup_window_dx[5:0];

  // load the candidate registers
  always_ff @(posedge core_clk) begin
    if (setup_write) begin
      candidate_base[setup_write_entry[1]][write_axis] <= field_base;
      candidate_stride_i[setup_write_entry[1]][write_axis] <= field_stride[0];
      candidate_stride_j[setup_write_entry[1]][write_axis] <= field_stride[1];
      candidate_low[setup_write_entry[1]][write_axis] <= limit(low_margin >>> 4);
      candidate_high[setup_write_entry[1]][write_axis] <= limit(high_margin >>> 4);
    end
  end

  // load the patch origin term -2 - d with candidate 0
  always_ff @(posedge core_clk) begin
    if (setup_write && !setup_write_entry[1])
      origin[write_axis] <= 6'd62 - write_window;
  end

  // The stages below run on every edge. The subblock, round and candidate
  // registers hold for the 6 cycles of a step. The vector register follows a
  // new subblock or a new round's offsets after three edges and a new
  // candidate after four, so it settles by the edge before the issue.
  assign column = subblock[1:0];
  assign row = subblock[3:2];

  // select the round's candidate
  always_ff @(posedge core_clk) begin
    round_base <= candidate_base[candidate];
    round_stride_i <= candidate_stride_i[candidate];
    round_stride_j <= candidate_stride_j[candidate];
    round_low <= candidate_low[candidate];
    round_high <= candidate_high[candidate];
  end

  // compress the field at the subblock to two rows, then add them
  for (genvar axis = 0; axis < 2; axis++) begin : sum
    logic [FIELD_BITS-1:0] step_i;
    logic [FIELD_BITS-1:0] step_j;
    logic [1:0][EXTREME_BITS-1:0] partial;
    logic [1:0][EXTREME_BITS-1:0] middle;
    logic [1:0][EXTREME_BITS-1:0] rows;

    assign step_i = {round_stride_i[axis], 2'b00};
    assign step_j = {round_stride_j[axis], 2'b00};

    assign partial = compress(EXTREME_BITS'(round_base[axis]),
                              column[0] ? EXTREME_BITS'(step_i) : '0,
                              column[1] ? EXTREME_BITS'({step_i[FIELD_BITS-2:0], 1'b0}) : '0);
    assign middle = compress(partial[0], partial[1], row[0] ? EXTREME_BITS'(step_j) : '0);
    assign rows = compress(middle[0], middle[1], row[1] ? EXTREME_BITS'({step_j[FIELD_BITS-2:0], 1'b0}) : '0);

    always_ff @(posedge core_clk) begin
      field_rows[axis][0] <= rows[0][FIELD_BITS-1:0];
      field_rows[axis][1] <= rows[1][FIELD_BITS-1:0];
    end

    always_ff @(posedge core_clk) begin
      field[axis] <= 10'((field_rows[axis][0] + field_rows[axis][1]) >> 4);
    end
  end

  // add each lane's offset
  for (genvar lane = 0; lane < LANES; lane++) begin : patch
    logic signed [10:0] step_x;
    logic signed [10:0] step_y;
    logic signed [10:0] low_x;
    logic signed [10:0] high_x;
    logic signed [10:0] low_y;
    logic signed [10:0] high_y;
    logic [9:0]         vector_x;
    logic [9:0]         vector_y;

    assign step_x = offset_x[11*lane +: 11];
    assign step_y = offset_y[11*lane +: 11];

    // check the window
    assign low_x = round_low[0];
    assign high_x = round_high[0];
    assign low_y = round_low[1];
    assign high_y = round_high[1];

    // The low side -step <= low is written ~low < step, since ~low = -low - 1,
    // which needs no negation.
    always_ff @(posedge core_clk) begin
      lane_in_window[lane] <= (~low_x < step_x)
                              && (high_x >= step_x)
                              && (~low_y < step_y)
                              && (high_y >= step_y);
    end

    // form 64 i + vx + offset modulo 1024
    always_ff @(posedge core_clk) begin
      vector_x <= field[0] + step_x[9:0];
      vector_y <= field[1] + step_y[9:0];
    end

    // convert to patch origin and phase
    assign lane_x[6*lane +: 6] = vector_x[9:4] + origin[0];
    assign lane_y[6*lane +: 6] = vector_y[9:4] + origin[1];
    assign lane_phase_x[4*lane +: 4] = vector_x[3:0];
    assign lane_phase_y[4*lane +: 4] = vector_y[3:0];
  end

endmodule
