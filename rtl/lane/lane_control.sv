// Lane sequencing and stage enables

module lane_control
  import axinite_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,

  // subblock port
  input  logic               subblock_valid,
  input  logic               subblock_first,
  input  logic               subblock_last,
  input  logic               subblock_buffer,
  input  logic [5:0]         subblock_x,
  input  logic [5:0]         subblock_y,
  input  logic [3:0]         subblock_phase_x,
  input  logic [3:0]         subblock_phase_y,
  input  logic [ID_BITS-1:0] subblock_id,

  // abort bits, indexed by hypothesis parity
  input  logic [1:0]         abort,
  output logic [1:0]         abort_clear,

  // window read
  output logic               read_enable,
  output logic               read_buffer,
  output logic [5:0]         read_y,
  output logic [1:0]         read_word,
  output logic [3:0]         read_offset,
  output logic               aligned_load,

  // horizontal filter
  output logic               horizontal_taps_load,
  output logic [3:0]         phase_x,
  output logic               horizontal_sum_load,
  output logic               horizontal_row_load,

  // vertical filter
  output logic               line_load,
  output logic               vertical_taps_load,
  output logic [3:0]         phase_y,
  output logic               vertical_sum_load,
  output logic               prediction_load,

  // SATD
  output logic               original_load,
  output logic               row_transform_load,
  output logic [1:0]         prediction_index,
  output logic               column_transform_load,
  output logic               magnitude_load,
  output logic               subblock_cost_load,

  // accumulator
  output logic               subblock_cost_valid,
  output logic               subblock_cost_parity,
  output logic               subblock_cost_first,
  output logic               subblock_cost_last,
  output logic [ID_BITS-1:0] hypothesis_id
);

  localparam logic [3:0] LAST_PATCH_ROW = 4'd8;

  // A stage loads only for a hypothesis that has not been terminated
  function automatic logic live(input logic valid, input logic parity, input logic [1:0] abort_bits);
    return valid && !abort_bits[parity];
  endfunction

  // Word index of a patch origin (px / 12)
  function automatic logic [1:0] word_of(input logic [5:0] x);
    if (x >= 6'd36)
      return 2'd3;
    else if (x >= 6'd24)
      return 2'd2;
    else if (x >= 6'd12)
      return 2'd1;
    else
      return 2'd0;
  endfunction

  // Sample offset of a patch origin in its word (px mod 12)
  function automatic logic [3:0] offset_of(input logic [5:0] x);
    return 4'(x - 6'(word_of(x)) * 6'd12);
  endfunction

  // Input register
  logic               input_valid;
  logic               input_first;
  logic               input_last;
  logic               input_buffer;
  logic [5:0]         input_x;
  logic [5:0]         input_y;
  logic [3:0]         input_phase_x;
  logic [3:0]         input_phase_y;
  logic [ID_BITS-1:0] input_id;
  logic               input_clock;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (subblock_valid),
    .test_enable (test_mode),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_first <= subblock_first;
    input_last <= subblock_last;
    input_buffer <= subblock_buffer;
    input_x <= subblock_x;
    input_y <= subblock_y;
    input_phase_x <= subblock_phase_x;
    input_phase_y <= subblock_phase_y;
    input_id <= subblock_id;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= subblock_valid;
  end

  // Hypothesis parity, toggled by each first subblock
  logic hypothesis_parity;
  logic start_parity;
  logic start_abort;

  assign start_parity = input_first ? !hypothesis_parity : hypothesis_parity;
  assign start_abort = !input_first && abort[hypothesis_parity];

  // The read stage starts each hypothesis with its abort bit clear
  assign abort_clear[0] = input_valid && input_first && !start_parity;
  assign abort_clear[1] = input_valid && input_first && start_parity;

  // Read stage, one patch row a cycle
  logic       read_valid;
  logic [3:0] read_row;
  logic       read_parity;
  logic       read_first;
  logic       read_last;
  logic       read_more;
  logic       read_next_valid;
  logic       read_next_abort;

  assign read_more = read_valid && read_row != LAST_PATCH_ROW;
  assign read_next_valid = input_valid || read_more;
  assign read_next_abort = input_valid ? start_abort : abort[read_parity];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hypothesis_parity <= 1'b0;
      read_valid <= 1'b0;
      read_enable <= 1'b0;
      read_parity <= 1'b0;
      read_row <= '0;
      read_y <= '0;
      read_word <= '0;
      read_buffer <= 1'b0;
    end else begin
      read_valid <= read_next_valid;
      read_enable <= read_next_valid && !read_next_abort;
      if (input_valid) begin
        hypothesis_parity <= start_parity;
        read_parity <= start_parity;
        read_row <= '0;
        read_y <= input_y;
        read_word <= word_of(input_x);
        read_buffer <= input_buffer;
      end else if (read_more) begin
        read_row <= read_row + 4'd1;
        read_y <= read_y + 6'd1;
      end
    end
  end

  // Fields that stay for the whole subblock
  always_ff @(posedge clk) begin
    if (input_valid) begin
      read_first <= input_first;
      read_last <= input_last;
      read_offset <= offset_of(input_x);
      phase_x <= input_phase_x;
      phase_y <= input_phase_y;
    end
  end

  // Hypothesis label, kept from the last subblock until its cost leaves
  always_ff @(posedge clk) begin
    if (input_valid && input_last)
      hypothesis_id <= input_id;
  end

  // Row tokens of the read, aligner and horizontal filter stages
  logic       fetch_valid;
  logic [3:0] fetch_row;
  logic       fetch_parity;
  logic       fetch_first;
  logic       fetch_last;
  logic       aligned_valid;
  logic [3:0] aligned_row;
  logic       aligned_parity;
  logic       aligned_first;
  logic       aligned_last;
  logic       horizontal_sum_valid;
  logic [3:0] horizontal_sum_row;
  logic       horizontal_sum_parity;
  logic       horizontal_sum_first;
  logic       horizontal_sum_last;
  logic       horizontal_row_valid;
  logic [3:0] horizontal_row_row;
  logic       horizontal_row_parity;
  logic       horizontal_row_first;
  logic       horizontal_row_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      aligned_valid <= 1'b0;
      horizontal_sum_valid <= 1'b0;
      horizontal_row_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      aligned_valid <= fetch_valid;
      horizontal_sum_valid <= aligned_valid;
      horizontal_row_valid <= horizontal_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_row <= read_row;
    fetch_parity <= read_parity;
    fetch_first <= read_first;
    fetch_last <= read_last;
    aligned_row <= fetch_row;
    aligned_parity <= fetch_parity;
    aligned_first <= fetch_first;
    aligned_last <= fetch_last;
    horizontal_sum_row <= aligned_row;
    horizontal_sum_parity <= aligned_parity;
    horizontal_sum_first <= aligned_first;
    horizontal_sum_last <= aligned_last;
    horizontal_row_row <= horizontal_sum_row;
    horizontal_row_parity <= horizontal_sum_parity;
    horizontal_row_first <= horizontal_sum_first;
    horizontal_row_last <= horizontal_sum_last;
  end

  // Output row tokens, started by horizontal rows 5 to 8
  logic       vertical_start;
  logic       vertical_sum_valid;
  logic [1:0] vertical_sum_row;
  logic       vertical_sum_parity;
  logic       vertical_sum_first;
  logic       vertical_sum_last;
  logic       prediction_valid;
  logic       prediction_parity;
  logic       prediction_first;
  logic       prediction_last;
  logic       row_transform_valid;
  logic       row_transform_parity;
  logic       row_transform_first;
  logic       row_transform_last;
  logic [1:0] row_transform_index;
  logic       column_transform_valid;
  logic [1:0] column_transform_row;
  logic       column_transform_parity;
  logic       column_transform_first;
  logic       column_transform_last;
  logic       magnitude_start;
  logic       magnitude_valid;
  logic       magnitude_parity;
  logic       magnitude_first;
  logic       magnitude_last;
  logic [1:0] vertical_row_index;

  assign vertical_start = horizontal_row_valid && horizontal_row_row >= 4'd5;
  assign vertical_row_index = 2'(horizontal_row_row - 4'd5);
  assign magnitude_start = column_transform_valid && column_transform_row == 2'd3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vertical_sum_valid <= 1'b0;
      prediction_valid <= 1'b0;
      row_transform_valid <= 1'b0;
      column_transform_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      subblock_cost_valid <= 1'b0;
    end else begin
      vertical_sum_valid <= vertical_start;
      prediction_valid <= vertical_sum_valid;
      row_transform_valid <= prediction_valid;
      column_transform_valid <= row_transform_valid;
      magnitude_valid <= magnitude_start;
      subblock_cost_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    vertical_sum_row <= vertical_row_index;
    vertical_sum_parity <= horizontal_row_parity;
    vertical_sum_first <= horizontal_row_first;
    vertical_sum_last <= horizontal_row_last;
    prediction_index <= vertical_sum_row;
    prediction_parity <= vertical_sum_parity;
    prediction_first <= vertical_sum_first;
    prediction_last <= vertical_sum_last;
    row_transform_index <= prediction_index;
    row_transform_parity <= prediction_parity;
    row_transform_first <= prediction_first;
    row_transform_last <= prediction_last;
    column_transform_row <= row_transform_index;
    column_transform_parity <= row_transform_parity;
    column_transform_first <= row_transform_first;
    column_transform_last <= row_transform_last;
    magnitude_parity <= column_transform_parity;
    magnitude_first <= column_transform_first;
    magnitude_last <= column_transform_last;
    subblock_cost_parity <= magnitude_parity;
    subblock_cost_first <= magnitude_first;
    subblock_cost_last <= magnitude_last;
  end

  // Stage enables for the clock gates
  assign aligned_load = live(fetch_valid, fetch_parity, abort);
  assign horizontal_sum_load = live(aligned_valid, aligned_parity, abort);
  assign horizontal_row_load = live(horizontal_sum_valid, horizontal_sum_parity, abort);
  assign line_load = live(horizontal_row_valid, horizontal_row_parity, abort);
  assign vertical_sum_load = live(vertical_start, horizontal_row_parity, abort);
  assign prediction_load = live(vertical_sum_valid, vertical_sum_parity, abort);
  assign row_transform_load = live(prediction_valid, prediction_parity, abort);
  assign column_transform_load = live(row_transform_valid, row_transform_parity, abort);
  assign magnitude_load = live(magnitude_start, column_transform_parity, abort);
  assign subblock_cost_load = live(magnitude_valid, magnitude_parity, abort);

  // Load the taps before row 0 reaches each filter, and the original block
  // before the next subblock replaces the input register
  assign horizontal_taps_load = live(read_valid && read_row == 4'd1, read_parity, abort);
  assign original_load = live(read_valid && read_row == 4'd7, read_parity, abort);
  assign vertical_taps_load = live(read_valid && read_row == LAST_PATCH_ROW, read_parity, abort);

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!reset_n) reset_seen <= 1'b1;

  // Subblocks arrive at most once a subblock time
  subblock_spacing: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
    input_valid |-> !read_valid || read_row == LAST_PATCH_ROW
  );

  // Patch origins lie inside the window
  origin_range: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
    subblock_valid |-> subblock_x <= 6'd39 && subblock_y <= 6'd39
  );
`endif

endmodule
