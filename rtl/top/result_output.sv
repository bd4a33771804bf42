// Result output buffer

module result_output (
  input  logic        core_clk,
  input  logic        core_reset_n,

  // result of a finished CU
  input  logic        done_valid,
  input  logic [63:0] done_result,

  // result port
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,

  // one cycle after each transfer at the port
  output logic        result_transfer
);

  // two entries in a ring, so that a transfer moves only the pointers
  logic [63:0] entry_data [2];
  logic [1:0]  entry_valid;
  logic        write_entry;
  logic        read_entry;
  logic [1:0]  data_entry;
  logic        transfer;

  // Two copies of the read pointer select the data halves, so that the
  // output multiplexer does not wait for one select net of 64 loads.
  assign result_valid = core_reset_n && entry_valid[read_entry];
  assign result_data[31:0] = entry_data[data_entry[0]][31:0];
  assign result_data[63:32] = entry_data[data_entry[1]][63:32];
  assign transfer = result_valid && result_ready;

  always_ff @(posedge core_clk) begin
    if (done_valid)
      entry_data[write_entry] <= done_result;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      entry_valid <= 2'b00;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      data_entry <= 2'b00;
    end else begin
      if (done_valid) begin
        entry_valid[write_entry] <= 1'b1;
        write_entry <= !write_entry;
      end
      if (transfer) begin
        entry_valid[read_entry] <= 1'b0;
        read_entry <= !read_entry;
        data_entry <= {2{!read_entry}};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      result_transfer <= 1'b0;
    else
      result_transfer <= transfer;
  end

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge core_clk) if (!core_reset_n) reset_seen <= 1'b1;

  // a result always finds the entry reserved at its start
  entry_reserved : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    done_valid |-> !entry_valid[write_entry]
  );
`endif

endmodule
