// Original row buffer

module original_buffer (
  input  logic         core_clk,
  input  logic         core_reset_n,

  // original stream
  input  logic         original_valid,
  output logic         original_ready,
  input  logic [159:0] original_data,

  // engine read port
  input  logic         original_read,
  input  logic [1:0]   original_read_slot,
  input  logic [3:0]   original_read_row,
  output logic [159:0] original_read_data,

  // slots holding all 16 rows of their CU
  output logic [3:0]   rows_complete,

  // slot release after its CU is done
  input  logic         release_valid,
  input  logic [1:0]   release_slot
);

  // next row position
  logic [1:0] write_slot;
  logic [3:0] write_row;
  logic [3:0] slot_taken;
  logic       slot_open;
  logic       accept;

  // row waiting for the memory
  logic         pending_valid;
  logic [1:0]   pending_slot;
  logic [3:0]   pending_row;
  logic [159:0] pending_data;

  // memory port
  logic         read_now;
  logic         write_now;
  logic         memory_enable;
  logic [5:0]   memory_address;
  logic [255:0] memory_write_data;
  logic [255:0] memory_read_data;

  // An engine read takes the memory and a pending row waits one cycle, so
  // ready falls only in a read cycle with a row pending.
  assign read_now = core_reset_n && original_read;
  assign write_now = core_reset_n && pending_valid && !original_read;
  assign slot_open = !slot_taken[write_slot] || (write_row != 4'd0);
  assign original_ready = core_reset_n && slot_open && !(pending_valid && original_read);
  assign accept = original_valid && original_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_slot <= 2'd0;
      write_row <= 4'd0;
    end else if (accept) begin
      write_row <= write_row + 4'd1;
      if (write_row == 4'd15)
        write_slot <= write_slot + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      pending_valid <= 1'b0;
    else if (accept)
      pending_valid <= 1'b1;
    else if (write_now)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pending_slot <= 2'd0;
      pending_row <= 4'd0;
    end else if (accept) begin
      pending_slot <= write_slot;
      pending_row <= write_row;
    end
  end

  // Load the row whenever the register is free at this edge, valid or not,
  // so that the wide load waits on no port; only an accepted row is marked.
  always_ff @(posedge core_clk) begin
    if (!pending_valid || !original_read)
      pending_data <= original_data;
  end

  // slot occupancy from its first row to the release
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always_ff @(posedge core_clk) begin
      if (!core_reset_n)
        slot_taken[slot] <= 1'b0;
      else if (accept && write_row == 4'd0 && write_slot == 2'(slot))
        slot_taken[slot] <= 1'b1;
      else if (release_valid && release_slot == 2'(slot))
        slot_taken[slot] <= 1'b0;
    end

    always_ff @(posedge core_clk) begin
      if (!core_reset_n)
        rows_complete[slot] <= 1'b0;
      else if (write_now && pending_row == 4'd15 && pending_slot == 2'(slot))
        rows_complete[slot] <= 1'b1;
      else if (release_valid && release_slot == 2'(slot))
        rows_complete[slot] <= 1'b0;
    end
  end

  // memory
  assign memory_enable = read_now || write_now;
  assign memory_address = read_now ? {original_read_slot, original_read_row} : {pending_slot, pending_row};
  assign memory_write_data = {96'd0, pending_data};

  model_ram u_original_ram (
    .clk        (core_clk),
    .enable     (memory_enable),
    .write      (write_now),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  assign original_read_data = memory_read_data[159:0];

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge core_clk) if (!core_reset_n) reset_seen <= 1'b1;

  // the engine reads only slots whose 16 rows are written
  read_complete_slot : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    original_read |-> rows_complete[original_read_slot]
  );

  // a released slot holds a CU
  release_taken : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    release_valid |-> slot_taken[release_slot] && rows_complete[release_slot]
  );

  // a row is never written in a read cycle
  write_outside_read : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    write_now |-> !original_read
  );

  // a waiting row is written within five cycles
  int pending_wait;
  always @(posedge core_clk) pending_wait <= (pending_valid && !write_now) ? pending_wait + 1 : 0;

  write_gets_through : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    pending_wait < 5
  );
`endif

endmodule
