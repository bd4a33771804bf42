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

  // window read, one tile from each bank
  output logic               read_enable,
  output logic               read_buffer,
  output logic [7:0]         read_address_even,
  output logic [7:0]         read_address_odd,

  // aligner and row buffer
  output logic               fetch_swap,
  output logic [1:0]         fetch_offset,
  output logic [1:0]         fetch_row_offset,
  output logic               first_load,
  output logic [8:0]         row_write,

  // horizontal filter
  output logic               horizontal_taps_load,
  output logic [3:0]         phase_x,
  output logic [1:0]         filter_group,
  output logic               filter_half,
  output logic               horizontal_input_load,
  output logic               horizontal_sum_load,

  // horizontal row store
  output logic               store_load,
  output logic               store_bank,
  output logic [1:0]         store_group,
  output logic               store_half,

  // vertical filter
  output logic               vertical_taps_load,
  output logic [3:0]         phase_y,
  output logic               vertical_bank,
  output logic [1:0]         vertical_row,
  output logic               vertical_sum_load,

  // SATD
  output logic               original_hold_load,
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

  localparam logic [2:0] LAST_READ = 3'd5;
  localparam logic [2:0] FILTER_START_READ = 3'd4;
  localparam logic [2:0] LAST_FILTER_STEP = 3'd5;
  localparam logic [2:0] ORIGINAL_LOAD_STEP = 3'd3;
  localparam logic [2:0] VERTICAL_START_STEP = 3'd4;

  // A stage loads only for a hypothesis that has not been terminated
  function automatic logic live(input logic valid, input logic parity, input logic [1:0] abort_bits);
    return valid && !abort_bits[parity];
  endfunction

  // Tile column of a patch origin (px / 3)
  function automatic logic [3:0] tile_column_of(input logic [5:0] x);
    logic [3:0] column;
    column = '0;
    for (int index = 1; index < 14; index++)
      if (x >= 6'(3 * index))
        column = 4'(index);
    return column;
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

  // Patch origin in tiles
  logic [3:0] input_tile_column;
  logic [1:0] input_column_offset;
  logic [3:0] input_tile_row;
  logic [1:0] input_row_offset;

  assign input_tile_column = tile_column_of(input_x);
  assign input_column_offset = 2'(input_x - 6'(input_tile_column) * 6'd3);
  assign input_tile_row = input_y[5:2];
  assign input_row_offset = input_y[1:0];

  // Hypothesis parity, toggled by each first subblock, and subblock parity,
  // toggled by each subblock
  logic hypothesis_parity;
  logic start_parity;
  logic start_abort;
  logic subblock_parity;

  assign start_parity = input_first ? !hypothesis_parity : hypothesis_parity;
  assign start_abort = !input_first && abort[hypothesis_parity];

  // The read stage starts each hypothesis with its abort bit clear
  assign abort_clear[0] = input_valid && input_first && !start_parity;
  assign abort_clear[1] = input_valid && input_first && start_parity;

  // Read stage, tile columns c and c + 1 of one tile row a cycle
  logic       read_valid;
  logic [2:0] read_step;
  logic       read_parity;
  logic       read_subblock;
  logic [3:0] read_tile_row;
  logic [3:0] read_tile_column;
  logic       read_more;
  logic       read_next_valid;
  logic       read_next_abort;
  logic [3:0] next_tile_row;
  logic [3:0] next_tile_column;

  assign read_more = read_valid && read_step != LAST_READ;
  assign read_next_valid = input_valid || read_more;
  assign read_next_abort = input_valid ? start_abort : abort[read_parity];

  always_comb begin
    if (input_valid) begin
      next_tile_row = input_tile_row;
      next_tile_column = input_tile_column;
    end else if (read_step[0]) begin
      next_tile_row = read_tile_row + 4'd1;
      next_tile_column = read_tile_column - 4'd2;
    end else begin
      next_tile_row = read_tile_row;
      next_tile_column = read_tile_column + 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hypothesis_parity <= 1'b0;
      subblock_parity <= 1'b0;
      read_valid <= 1'b0;
      read_enable <= 1'b0;
      read_parity <= 1'b0;
      read_subblock <= 1'b0;
      read_step <= '0;
      read_tile_row <= '0;
      read_tile_column <= '0;
      read_address_even <= '0;
      read_address_odd <= '0;
      read_buffer <= 1'b0;
    end else begin
      read_valid <= read_next_valid;
      read_enable <= read_next_valid && !read_next_abort;
      if (input_valid) begin
        hypothesis_parity <= start_parity;
        subblock_parity <= !subblock_parity;
        read_parity <= start_parity;
        read_subblock <= !subblock_parity;
        read_step <= '0;
        read_buffer <= input_buffer;
      end else if (read_more) begin
        read_step <= read_step + 3'd1;
      end
      if (read_next_valid) begin
        read_tile_row <= next_tile_row;
        read_tile_column <= next_tile_column;
        read_address_even <= {1'b0, next_tile_row, 3'b000} + 8'((8'(next_tile_column) + 8'd1) >> 1);
        read_address_odd <= {1'b0, next_tile_row, next_tile_column[3:1]};
      end
    end
  end

  // Fields that stay for the whole subblock
  logic       read_first;
  logic       read_last;
  logic       read_swap;
  logic [1:0] read_offset;
  logic [1:0] read_row_offset;
  logic [3:0] read_phase_x;
  logic [3:0] read_phase_y;

  always_ff @(posedge clk) begin
    if (input_valid) begin
      read_first <= input_first;
      read_last <= input_last;
      read_swap <= input_tile_column[0];
      read_offset <= input_column_offset;
      read_row_offset <= input_row_offset;
      read_phase_x <= input_phase_x;
      read_phase_y <= input_phase_y;
    end
  end

  // Hypothesis label, kept from the last subblock until its cost leaves
  always_ff @(posedge clk) begin
    if (input_valid && input_last)
      hypothesis_id <= input_id;
  end

  // Fetch stage, while the memories return the tiles of read step t
  logic       fetch_valid;
  logic [2:0] fetch_step;
  logic       fetch_parity;
  logic       fetch_clock;

  always_ff @(posedge clk) begin
    if (!reset_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    fetch_step <= read_step;
    fetch_parity <= read_parity;
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_swap <= read_swap;
    fetch_offset <= read_offset;
    fetch_row_offset <= read_row_offset;
  end

  // Even steps load the first pair, odd steps write patch rows 4i + r - m
  logic       fetch_live;
  logic [1:0] fetch_tile_index;

  assign fetch_live = live(fetch_valid, fetch_parity, abort);
  assign fetch_tile_index = 2'(fetch_step >> 1);
  assign first_load = fetch_live && !fetch_step[0];

  always_comb begin
    for (int entry = 0; entry < 9; entry++)
      row_write[entry] = fetch_live && fetch_step[0] && 2'((entry + 32'(fetch_row_offset)) >> 2) == fetch_tile_index;
  end

  // Filter stage, group g and half h at step 2g + h, started by read step 4
  logic       filter_valid;
  logic [2:0] filter_step;
  logic       filter_parity;
  logic       filter_subblock;
  logic       filter_first;
  logic       filter_last;
  logic [3:0] filter_phase_x;
  logic [3:0] filter_phase_y;
  logic       filter_start;

  assign filter_start = read_valid && read_step == FILTER_START_READ;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filter_valid <= 1'b0;
      filter_step <= '0;
    end else if (filter_start) begin
      filter_valid <= 1'b1;
      filter_step <= '0;
    end else if (filter_valid && filter_step != LAST_FILTER_STEP) begin
      filter_step <= filter_step + 3'd1;
    end else begin
      filter_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (filter_start) begin
      filter_parity <= read_parity;
      filter_subblock <= read_subblock;
      filter_first <= read_first;
      filter_last <= read_last;
      filter_phase_x <= read_phase_x;
      filter_phase_y <= read_phase_y;
    end
  end

  assign filter_group = 2'(filter_step >> 1);
  assign filter_half = filter_step[0];
  assign horizontal_input_load = live(filter_valid, filter_parity, abort);

  // Load the held original block as the filter stage starts, and the
  // horizontal taps a cycle later, before the first sum
  assign original_hold_load = live(filter_start, read_parity, abort);
  assign horizontal_taps_load = live(filter_valid && filter_step == 3'd0, filter_parity, abort);
  assign phase_x = filter_phase_x;

  // Horizontal input and sum stages, whose values the row store takes
  logic       input_stage_valid;
  logic [2:0] input_stage_step;
  logic       input_stage_parity;
  logic       input_stage_subblock;
  logic       input_stage_first;
  logic       input_stage_last;
  logic [3:0] input_stage_phase_y;
  logic       sum_valid;
  logic [2:0] sum_step;
  logic       sum_parity;
  logic       sum_subblock;
  logic       sum_first;
  logic       sum_last;
  logic [3:0] sum_phase_y;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_stage_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      input_stage_valid <= filter_valid;
      sum_valid <= input_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_stage_step <= filter_step;
    input_stage_parity <= filter_parity;
    input_stage_subblock <= filter_subblock;
    input_stage_first <= filter_first;
    input_stage_last <= filter_last;
    input_stage_phase_y <= filter_phase_y;
    sum_step <= input_stage_step;
    sum_parity <= input_stage_parity;
    sum_subblock <= input_stage_subblock;
    sum_first <= input_stage_first;
    sum_last <= input_stage_last;
    sum_phase_y <= input_stage_phase_y;
  end

  assign horizontal_sum_load = live(input_stage_valid, input_stage_parity, abort);
  assign store_load = live(sum_valid, sum_parity, abort);
  assign store_bank = sum_subblock;
  assign store_group = 2'(sum_step >> 1);
  assign store_half = sum_step[0];

  // Load the transform's original block at edge 12, before the held copy
  // takes the next block
  assign original_load = live(sum_valid && sum_step == ORIGINAL_LOAD_STEP, sum_parity, abort);

  // Vertical stage, output rows 0 to 3, started by sum step 4
  logic       vertical_valid;
  logic       vertical_parity;
  logic       vertical_first;
  logic       vertical_last;
  logic       vertical_start;

  assign vertical_start = sum_valid && sum_step == VERTICAL_START_STEP;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vertical_valid <= 1'b0;
      vertical_row <= '0;
    end else if (vertical_start) begin
      vertical_valid <= 1'b1;
      vertical_row <= '0;
    end else if (vertical_valid && vertical_row != 2'd3) begin
      vertical_row <= vertical_row + 2'd1;
    end else begin
      vertical_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (vertical_start) begin
      vertical_parity <= sum_parity;
      vertical_bank <= sum_subblock;
      vertical_first <= sum_first;
      vertical_last <= sum_last;
    end
  end

  // Load the vertical taps as the vertical stage starts
  assign vertical_taps_load = live(vertical_start, sum_parity, abort);
  assign phase_y = sum_phase_y;

  // Output row tokens from the vertical sum on
  logic       vertical_sum_valid;
  logic [1:0] vertical_sum_row;
  logic       vertical_sum_parity;
  logic       vertical_sum_first;
  logic       vertical_sum_last;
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

  assign magnitude_start = column_transform_valid && column_transform_row == 2'd3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vertical_sum_valid <= 1'b0;
      row_transform_valid <= 1'b0;
      column_transform_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      subblock_cost_valid <= 1'b0;
    end else begin
      vertical_sum_valid <= vertical_valid;
      row_transform_valid <= vertical_sum_valid;
      column_transform_valid <= row_transform_valid;
      magnitude_valid <= magnitude_start;
      subblock_cost_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    vertical_sum_row <= vertical_row;
    vertical_sum_parity <= vertical_parity;
    vertical_sum_first <= vertical_first;
    vertical_sum_last <= vertical_last;
    row_transform_index <= vertical_sum_row;
    row_transform_parity <= vertical_sum_parity;
    row_transform_first <= vertical_sum_first;
    row_transform_last <= vertical_sum_last;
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
  assign vertical_sum_load = live(vertical_valid, vertical_parity, abort);
  assign prediction_index = vertical_sum_row;
  assign row_transform_load = live(vertical_sum_valid, vertical_sum_parity, abort);
  assign column_transform_load = live(row_transform_valid, row_transform_parity, abort);
  assign magnitude_load = live(magnitude_start, column_transform_parity, abort);
  assign subblock_cost_load = live(magnitude_valid, magnitude_parity, abort);

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!reset_n) reset_seen <= 1'b1;

  // Subblocks arrive at most once a subblock time
  subblock_spacing: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
    input_valid |-> !read_valid || read_step == LAST_READ
  );

  // Patch origins lie inside the window
  origin_range: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
    subblock_valid |-> subblock_x <= 6'd39 && subblock_y <= 6'd39
  );

  // The filter and vertical stages of two subblocks never overlap
  filter_overlap: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
    filter_start |-> !filter_valid || filter_step == LAST_FILTER_STEP
  );

  vertical_overlap: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
    vertical_start |-> !vertical_valid || vertical_row == 2'd3
  );
`endif

endmodule
