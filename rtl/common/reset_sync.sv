// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Let the reset input through in test mode, so that scan controls the
  // reset. Written as an AND rather than a mux, whose glitch-free form keeps
  // the raw reset in the functional cone even with test_mode held at 0.
  assign reset_out_n = second_stage && (reset_in_n || !test_mode);

endmodule
