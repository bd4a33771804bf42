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
  // which gives 64 i + vx = G >> 4; along y the 1024 goes with j. So each axis has a
  // base 16 m + 2 p + 2 q + 8 and the strides 4 p and 4 q, plus 1024 on its own
  // index. G is linear in i and j, so its least and greatest values over the CU lie
  // at corner subblocks, and the patch origin and phase need G only modulo 2^14.
  // A setup entry is one axis of one candidate, with bit 1 the candidate and bit 0
  // the axis.
  localparam int SETUP_BITS = 22;
  localparam int EXTREME_BITS = 23;
  localparam int FIELD_BITS = 14;
  localparam int STRIDE_BITS = 12;
  localparam int LIMIT_BITS = 11;

  // components of the entry in the first setup stage
  logic [95:0]                          first_mv;
  logic                                 first_model;
  logic                                 first_axis;
  logic signed [SETUP_BITS-1:0]         first_origin;
  logic signed [SETUP_BITS-1:0]         first_i;
  logic signed [SETUP_BITS-1:0]         first_j;
  logic signed [SETUP_BITS-1:0]         first_other_origin;
  logic signed [SETUP_BITS-1:0]         first_other_i;
  logic signed [SETUP_BITS-1:0]         first_j_from;
  logic signed [SETUP_BITS-1:0]         first_j_less;
  logic signed [SETUP_BITS-1:0]         first_i_coefficient;
  logic signed [SETUP_BITS-1:0]         first_j_coefficient;

  // first setup stage
  logic signed [SETUP_BITS-1:0]         base;
  logic signed [SETUP_BITS-1:0]         span_i;
  logic signed [SETUP_BITS-1:0]         span_j;

  // second setup stage
  logic                                 second_axis;
  logic [7:0]                           second_window;
  logic signed [EXTREME_BITS-1:0]       window_low;
  logic signed [EXTREME_BITS-1:0]       window_high;
  logic signed [EXTREME_BITS-1:0]       low_span;
  logic signed [EXTREME_BITS-1:0]       high_span;
  logic signed [EXTREME_BITS-1:0]       low_margin;
  logic signed [EXTREME_BITS-1:0]       high_margin;
  logic [FIELD_BITS-1:0]                field_base;

  // written entry
  logic [5:0][STRIDE_BITS-1:0]          write_low;
  logic                                 write_model;
  logic                                 write_axis;
  logic [5:0]                           write_window;
  logic [STRIDE_BITS-1:0]               stride_i;
  logic [STRIDE_BITS-1:0]               stride_j;

  // candidate registers by candidate and axis
  logic [1:0][1:0][FIELD_BITS-1:0]      candidate_base;
  logic [1:0][1:0][STRIDE_BITS-1:0]     candidate_stride_i;
  logic [1:0][1:0][STRIDE_BITS-1:0]     candidate_stride_j;
  logic [1:0][1:0][LIMIT_BITS-1:0]      candidate_low;
  logic [1:0][1:0][LIMIT_BITS-1:0]      candidate_high;
  logic [1:0][5:0]                      origin;

  // subblock field by axis
  logic [1:0]                           column;
  logic [1:0]                           row;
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

  // pick the entry's components
  assign first_mv = setup_entry[1] ? setup_mv[191:96] : setup_mv[95:0];
  assign first_model = setup_entry[1] ? setup_model[1] : setup_model[0];
  assign first_axis = setup_entry[0];
  assign first_origin = SETUP_BITS'($signed(first_mv[16*first_axis +: 16]));
  assign first_i = SETUP_BITS'($signed(first_mv[32 + 16*first_axis +: 16]));
  assign first_j = SETUP_BITS'($signed(first_mv[64 + 16*first_axis +: 16]));
  assign first_other_origin = SETUP_BITS'($signed(first_mv[16*!first_axis +: 16]));
  assign first_other_i = SETUP_BITS'($signed(first_mv[32 + 16*!first_axis +: 16]));

  // With four parameters bx = -ay and by = ax.
  assign first_j_from = first_model ? first_j : (first_axis ? first_other_i : first_other_origin);
  assign first_j_less = first_model ? first_origin : (first_axis ? first_other_origin : first_other_i);
  assign first_i_coefficient = first_i - first_origin;
  assign first_j_coefficient = first_j_from - first_j_less;

  // sum the base and the corner spans
  always_ff @(posedge core_clk) begin
    base <= (first_origin <<< 4)
            + (first_i_coefficient <<< 1)
            + (first_j_coefficient <<< 1)
            + SETUP_BITS'(8);
    span_i <= (first_i_coefficient <<< 3)
              + (first_i_coefficient <<< 2)
              + (first_axis ? SETUP_BITS'(0) : SETUP_BITS'(3072));
    span_j <= (first_j_coefficient <<< 3)
              + (first_j_coefficient <<< 2)
              + (first_axis ? SETUP_BITS'(3072) : SETUP_BITS'(0));
  end

  // find the extremes over the corner subblocks
  assign low_span = (span_i[SETUP_BITS-1] ? EXTREME_BITS'(span_i) : '0)
                    + (span_j[SETUP_BITS-1] ? EXTREME_BITS'(span_j) : '0);
  assign high_span = (span_i[SETUP_BITS-1] ? '0 : EXTREME_BITS'(span_i))
                     + (span_j[SETUP_BITS-1] ? '0 : EXTREME_BITS'(span_j));

  // A patch stays in the window when 16 (2 + d) <= (G >> 4) + offset <= 16 (41 + d) + 15
  // for the displacement d. The margins below are 16 times the room on each side,
  // before the floor division.
  always_ff @(posedge core_clk) begin
    second_axis <= setup_entry[0];
  end

  assign second_window = second_axis ? setup_window_dy : setup_window_dx;
  assign window_low = (EXTREME_BITS'($signed(second_window)) <<< 8) + EXTREME_BITS'(512);
  assign window_high = (EXTREME_BITS'($signed(second_window)) <<< 8) + EXTREME_BITS'(16 * 671 + 15);

  always_ff @(posedge core_clk) begin
    low_margin <= EXTREME_BITS'(base) + low_span - window_low;
    high_margin <= window_high - EXTREME_BITS'(base) - high_span;
    field_base <= base[FIELD_BITS-1:0];
  end

  // pick the written entry's components
  for (genvar part = 0; part < 6; part++) begin : low_part
    assign write_low[part] = setup_write_entry[1] ? setup_mv[96 + 16*part +: STRIDE_BITS]
                                                  : setup_mv[16*part +: STRIDE_BITS];
  end

  assign write_model = setup_write_entry[1] ? setup_model[1] : setup_model[0];
  assign write_axis = setup_write_entry[0];
  assign write_window = write_axis ? setup_window_dy[5:0] : setup_window_dx[5:0];

  // form the strides over 12 bits
  always_comb begin
    if (write_axis) begin
      stride_i = write_low[3] - write_low[1];
      stride_j = (write_model ? write_low[5] - write_low[1] : write_low[2] - write_low[0])
                 + STRIDE_BITS'(256);
    end else begin
      stride_i = write_low[2] - write_low[0] + STRIDE_BITS'(256);
      stride_j = write_model ? write_low[4] - write_low[0] : write_low[1] - write_low[3];
    end
  end

  // load the candidate registers
  always_ff @(posedge core_clk) begin
    if (setup_write) begin
      candidate_base[setup_write_entry[1]][write_axis] <= field_base;
      candidate_stride_i[setup_write_entry[1]][write_axis] <= stride_i;
      candidate_stride_j[setup_write_entry[1]][write_axis] <= stride_j;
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
  // registers hold for the 9 cycles of a step, so each stage settles long before
  // the issue edge.
  assign column = subblock[1:0];
  assign row = subblock[3:2];

  // sum the field at the subblock
  for (genvar axis = 0; axis < 2; axis++) begin : sum
    logic [FIELD_BITS-1:0] step_i;
    logic [FIELD_BITS-1:0] step_j;

    assign step_i = {candidate_stride_i[candidate][axis], 2'b00};
    assign step_j = {candidate_stride_j[candidate][axis], 2'b00};

    always_ff @(posedge core_clk) begin
      field[axis] <= 10'((candidate_base[candidate][axis]
                          + (column[0] ? step_i : '0)
                          + (column[1] ? {step_i[FIELD_BITS-2:0], 1'b0} : '0)
                          + (row[0] ? step_j : '0)
                          + (row[1] ? {step_j[FIELD_BITS-2:0], 1'b0} : '0)) >> 4);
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
    assign low_x = candidate_low[candidate][0];
    assign high_x = candidate_high[candidate][0];
    assign low_y = candidate_low[candidate][1];
    assign high_y = candidate_high[candidate][1];

    always_ff @(posedge core_clk) begin
      lane_in_window[lane] <= (low_x >= -step_x)
                              && (high_x >= step_x)
                              && (low_y >= -step_y)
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
