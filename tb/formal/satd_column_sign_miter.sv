// SATD column sign miter

module satd_column_sign_miter
  import axinite_pkg::*;
#(
  // decision inverted in the mutant: output (i, j), or every one with i = -1
  parameter int MUTATED_ROW = -1,
  parameter int MUTATED_COLUMN = 0
) (
  input  logic                      clk,
  input  logic                      test_mode,
  input  logic                      subblock_valid,
  input  logic [16*SAMPLE_BITS-1:0] original_block,
  input  logic                      original_hold_load,
  input  logic                      original_load,
  input  logic [4*SAMPLE_BITS-1:0]  prediction_row,
  input  logic [1:0]                prediction_index,
  input  logic                      row_transform_load,
  input  logic                      column_transform_load,
  input  logic                      magnitude_load,
  input  logic                      subblock_cost_load
);

  logic [16:0] design_cost;
  logic [16:0] mutant_cost;

  satd_unit u_design (
    .clk                   (clk),
    .test_mode             (test_mode),
    .subblock_valid        (subblock_valid),
    .original_block        (original_block),
    .original_hold_load    (original_hold_load),
    .original_load         (original_load),
    .prediction_row        (prediction_row),
    .prediction_index      (prediction_index),
    .row_transform_load    (row_transform_load),
    .column_transform_load (column_transform_load),
    .magnitude_load        (magnitude_load),
    .subblock_cost_load    (subblock_cost_load),
    .subblock_cost         (design_cost)
  );

  satd_unit_mutant u_mutant (
    .clk                   (clk),
    .test_mode             (test_mode),
    .subblock_valid        (subblock_valid),
    .original_block        (original_block),
    .original_hold_load    (original_hold_load),
    .original_load         (original_load),
    .prediction_row        (prediction_row),
    .prediction_index      (prediction_index),
    .row_transform_load    (row_transform_load),
    .column_transform_load (column_transform_load),
    .magnitude_load        (magnitude_load),
    .subblock_cost_load    (subblock_cost_load),
    .subblock_cost         (mutant_cost)
  );

  // Compare the outputs in every cycle, under any inputs
  always_comb begin
    assert (design_cost == mutant_cost);
  end

  // Induction invariants. The mutant's column sums are the negated sums of the
  // design wherever its decision is inverted, and every other register is
  // equal. Until the first row transform both hold zero decisions. Each
  // magnitude is asserted on its own, so that the step assumes it.
  function automatic bit mutated(int i, int j);
    return i > 0 && (MUTATED_ROW < 0 || (i == MUTATED_ROW && j == MUTATED_COLUMN));
  endfunction

  logic decisions_related;
  logic decisions_unused;
  logic transforms_related;

  always_comb begin
    decisions_related = 1'b1;
    decisions_unused = 1'b1;
    transforms_related = 1'b1;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (mutated(i, j)) begin
          if (u_mutant.transform[i][j] != -u_design.transform[i][j])
            transforms_related = 1'b0;
        end else if (u_mutant.transform[i][j] != u_design.transform[i][j]) begin
          transforms_related = 1'b0;
        end
        if (i > 0) begin
          if (u_mutant.column_subtract[i][j] != (u_design.column_subtract[i][j] ^ mutated(i, j)))
            decisions_related = 1'b0;
          if (u_mutant.column_subtract[i][j] || u_design.column_subtract[i][j])
            decisions_unused = 1'b0;
        end
      end
    end
    for (int j = 0; j < 4; j++)
      if (u_design.row_transform[j] != 0)
        decisions_unused = 1'b0;
  end

  always_comb begin
    assert (transforms_related);
    assert (decisions_related || decisions_unused);
    assert (u_mutant.original_input == u_design.original_input);
    assert (u_mutant.original_held == u_design.original_held);
    assert (u_mutant.original == u_design.original);
    for (int j = 0; j < 4; j++)
      assert (u_mutant.row_transform[j] == u_design.row_transform[j]);
    assert (u_mutant.column_first == u_design.column_first);
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        assert (16'(u_mutant.complemented[i][j]) + 16'(u_mutant.transform[i][j] < 0) ==
                16'(u_design.complemented[i][j]) + 16'(u_design.transform[i][j] < 0));
    assert (u_mutant.half_sum[0] == u_design.half_sum[0]);
    assert (u_mutant.half_sum[1] == u_design.half_sum[1]);
    assert (u_mutant.u_input_gate.u_cell.enable_latched == u_design.u_input_gate.u_cell.enable_latched);
    assert (u_mutant.u_hold_gate.u_cell.enable_latched == u_design.u_hold_gate.u_cell.enable_latched);
    assert (u_mutant.u_original_gate.u_cell.enable_latched == u_design.u_original_gate.u_cell.enable_latched);
    assert (u_mutant.u_row_gate.u_cell.enable_latched == u_design.u_row_gate.u_cell.enable_latched);
    assert (u_mutant.u_column_gate.u_cell.enable_latched == u_design.u_column_gate.u_cell.enable_latched);
    assert (u_mutant.u_magnitude_gate.u_cell.enable_latched == u_design.u_magnitude_gate.u_cell.enable_latched);
    assert (u_mutant.u_cost_gate.u_cell.enable_latched == u_design.u_cost_gate.u_cell.enable_latched);
  end

endmodule
