// Subblock issue

module subblock_issue
  import axinite_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       reset,

  // step control
  input  logic                       step_running,
  input  logic [3:0]                 step_phase,
  input  logic [3:0]                 step_subblock,
  input  logic                       issue,
  input  logic                       cu_buffer,
  input  logic [1:0]                 cu_original_slot,

  // hypotheses and patches of the lanes
  input  logic [LANES-1:0]           lane_enable,
  input  logic [LANES-1:0]           lane_in_window,
  input  logic [LANES*6-1:0]         lane_x,
  input  logic [LANES*6-1:0]         lane_y,
  input  logic [LANES*4-1:0]         lane_phase_x,
  input  logic [LANES*4-1:0]         lane_phase_y,
  input  logic [LANES*ID_BITS-1:0]   lane_id,

  // original read
  output logic                       original_read,
  output logic [1:0]                 original_read_slot,
  output logic [3:0]                 original_read_row,
  input  logic [16*SAMPLE_BITS-1:0]  original_read_data,

  // lane buses
  output logic [LANES-1:0]           subblock_valid,
  output logic                       subblock_first,
  output logic                       subblock_last,
  output logic                       subblock_buffer,
  output logic [LANES*6-1:0]         subblock_x,
  output logic [LANES*6-1:0]         subblock_y,
  output logic [LANES*4-1:0]         subblock_phase_x,
  output logic [LANES*4-1:0]         subblock_phase_y,
  output logic [LANES*ID_BITS-1:0]   subblock_id,
  output logic [16*SAMPLE_BITS-1:0]  original_block
);

  // Rows are asked for in phases 0 to 3 of a step. The request register loads
  // at the end of phase r, the memory samples it one edge later, and the row
  // is on original_read_data only in phase 2 + r. The last row is taken on the
  // issue edge, and the memory is free for the original stream in phases 5
  // and 0.
  localparam logic [3:0] LAST_READ_PHASE = 4'd3;
  localparam logic [3:0] FIRST_TAKE_PHASE = 4'd2;
  localparam logic [3:0] LAST_TAKE_PHASE = 4'd5;
  localparam int BLOCK_ROW_BITS = 4 * SAMPLE_BITS;

  logic                      read_next;
  logic                      take;
  logic [1:0]                take_row;
  logic [1:0]                column;
  logic [BLOCK_ROW_BITS-1:0] block_row;

  // ask for the four rows of the subblock
  assign read_next = step_running && (step_phase <= LAST_READ_PHASE);

  always_ff @(posedge core_clk) begin
    if (reset)
      original_read <= 1'b0;
    else
      original_read <= read_next;
  end

  always_ff @(posedge core_clk) begin
    if (read_next) begin
      original_read_slot <= cu_original_slot;
      original_read_row <= {step_subblock[3:2], step_phase[1:0]};
    end
  end

  // take the subblock's four columns of each row
  assign take = step_running
                && (step_phase >= FIRST_TAKE_PHASE)
                && (step_phase <= LAST_TAKE_PHASE);
  assign take_row = 2'(step_phase - FIRST_TAKE_PHASE);
  assign column = step_subblock[1:0];
  assign block_row = original_read_data[BLOCK_ROW_BITS*column +: BLOCK_ROW_BITS];

  // The block is written in place while the previous subblock's issue has
  // already passed, so it is valid only with subblock_valid.
  for (genvar index = 0; index < 4; index++) begin : block
    always_ff @(posedge core_clk) begin
      if (take && (take_row == 2'(index)))
        original_block[BLOCK_ROW_BITS*index +: BLOCK_ROW_BITS] <= block_row;
    end
  end

  // issue the subblock
  always_ff @(posedge core_clk) begin
    if (reset)
      subblock_valid <= '0;
    else if (issue)
      subblock_valid <= lane_enable & lane_in_window;
    else
      subblock_valid <= '0;
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      subblock_first <= (step_subblock == 4'd0);
      subblock_last <= (step_subblock == 4'd15);
      subblock_buffer <= cu_buffer;
      subblock_x <= lane_x;
      subblock_y <= lane_y;
      subblock_phase_x <= lane_phase_x;
      subblock_phase_y <= lane_phase_y;
      subblock_id <= lane_id;
    end
  end

  // The block of a subblock is complete on its issue edge.
  if (LAST_TAKE_PHASE != 4'(SUBBLOCK_CYCLES - 1)) begin : g_step_check
    $fatal(1, "the original block is not read for %0d cycles a subblock", SUBBLOCK_CYCLES);
  end

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge core_clk) if (reset) reset_seen <= 1'b1;

  for (genvar lane = 0; lane < LANES; lane++) begin : range
    logic [SUBBLOCK_CYCLES-2:0] valid_history;

    always @(posedge core_clk) valid_history <= reset ? '0 : {valid_history[SUBBLOCK_CYCLES-3:0], subblock_valid[lane]};

    // patches of issued subblocks lie in the window
    patch_in_window: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
      subblock_valid[lane] |-> subblock_x[6*lane +: 6] <= 6'd39 && subblock_y[6*lane +: 6] <= 6'd39);

    // a lane takes at most one subblock a step
    subblock_step: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
      subblock_valid[lane] |-> !(|valid_history));
  end

  // the four rows are read in four cycles, which leave the memory two free
  // cycles a step for the original stream
  logic [3:0] read_history;
  always @(posedge core_clk) read_history <= reset ? '0 : {read_history[2:0], original_read};

  read_burst: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    &read_history |-> !original_read);

  // the last row of a block is taken on its issue edge
  block_taken: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    issue |-> take && take_row == 2'd3);
`endif

endmodule
