// Spine register stage

module spine_stage #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic                     core_clk,
  input  logic                     core_reset_n,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  // valid, address and phase fields
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      control_out <= '0;
    else
      control_out <= control_in;
  end

  // payload
  always_ff @(posedge core_clk) begin
    data_out <= data_in;
  end

endmodule
