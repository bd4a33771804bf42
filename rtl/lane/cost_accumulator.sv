// Hypothesis cost and early termination

module cost_accumulator
  import axinite_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_mode,

  // subblock SATD with its token
  input  logic [16:0]          subblock_cost,
  input  logic                 subblock_cost_valid,
  input  logic                 subblock_cost_parity,
  input  logic                 subblock_cost_first,
  input  logic                 subblock_cost_last,
  input  logic [ID_BITS-1:0]   hypothesis_id,

  // abort bits, indexed by hypothesis parity
  input  logic [1:0]           abort_clear,
  output logic [1:0]           abort,

  // best cost of the CU, straight from the port
  input  logic [COST_BITS-1:0] best_cost,

  // cost port
  output logic                 cost_valid,
  output logic                 cost_abort,
  output logic [COST_BITS-1:0] cost_satd,
  output logic [ID_BITS-1:0]   cost_id
);

  // Hypothesis sum, held once the hypothesis is terminated
  logic                 sum_load;
  logic [COST_BITS-1:0] sum;
  logic                 sum_clock;

  assign sum_load = subblock_cost_valid && !abort[subblock_cost_parity];

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_mode),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (subblock_cost_first)
      sum <= COST_BITS'(subblock_cost);
    else
      sum <= sum + COST_BITS'(subblock_cost);
  end

  // Compare token, the cycle after each subblock is added
  logic check_valid;
  logic check_parity;
  logic check_last;

  always_ff @(posedge clk) begin
    if (!reset_n)
      check_valid <= 1'b0;
    else
      check_valid <= subblock_cost_valid;
  end

  always_ff @(posedge clk) begin
    check_parity <= subblock_cost_parity;
    check_last <= subblock_cost_last;
  end

  // Abort flops, one cycle from the best_cost port
  logic       reached;
  logic [1:0] abort_set;

  assign reached = !(sum < best_cost);
  assign abort_set[0] = check_valid && reached && !check_parity;
  assign abort_set[1] = check_valid && reached && check_parity;

  always_ff @(posedge clk) begin
    if (!reset_n)
      abort <= '0;
    else
      abort <= (abort | abort_set) & ~abort_clear;
  end

  // Finish token
  logic finish_valid;
  logic finish_parity;

  always_ff @(posedge clk) begin
    if (!reset_n)
      finish_valid <= 1'b0;
    else
      finish_valid <= check_valid && check_last;
  end

  always_ff @(posedge clk) begin
    finish_parity <= check_parity;
  end

  // Cost port register
  logic output_valid;
  logic output_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      cost_abort <= 1'b0;
    end else begin
      output_valid <= finish_valid;
      if (finish_valid)
        cost_abort <= abort[finish_parity];
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (finish_valid),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    cost_satd <= sum;
    cost_id <= hypothesis_id;
  end

  // The synchronized reset closes the valid output at once
  assign cost_valid = output_valid && reset_n;

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!reset_n) reset_seen <= 1'b1;

  // A hypothesis is never opened and terminated in the same cycle
  abort_order: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
    (abort_clear & abort_set) == 2'b00
  );
`endif

endmodule
