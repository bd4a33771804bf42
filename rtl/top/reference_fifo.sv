// Reference crossing FIFO

module reference_fifo (
  input  logic         test_mode,

  // write side
  input  logic         ref_clk,
  input  logic         ref_reset_n,
  input  logic         core_reset_ref_n,
  input  logic         reference_valid,
  output logic         reference_ready,
  input  logic [127:0] reference_data,

  // read side
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         ref_reset_core_n,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [127:0] word_data
);

  localparam int DEPTH = 8;

  // storage, written in ref_clk and read in core_clk
  logic [127:0] storage [DEPTH];

  // write side
  logic       clear_request_ref;
  logic       clear_acknowledge;
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] write_pointer_next;
  logic [3:0] read_gray_synced;
  logic [3:0] read_gray_seen;
  logic [3:0] read_pointer_seen;
  logic [3:0] fill_next;
  logic       write_open;
  logic       push;

  // read side
  logic       clear_request;
  logic       clear_wait;
  logic       clear_release;
  logic       clear_again;
  logic       acknowledge_core;
  logic       read_reset;
  logic       read_clear;
  logic [3:0] read_pointer;
  logic [2:0] read_head;
  logic [3:0] read_gray;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_synced;
  logic       pop;

  // synchronize the handshake and the Gray pointers
  sync_cell u_clear_request_sync (
    .clk      (ref_clk),
    .data_in  (clear_request),
    .data_out (clear_request_ref)
  );

  sync_cell u_clear_acknowledge_sync (
    .clk      (core_clk),
    .data_in  (clear_acknowledge),
    .data_out (acknowledge_core)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_cell u_read_gray_sync (
      .clk      (ref_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synced[bit_index])
    );

    sync_cell u_write_gray_sync (
      .clk      (core_clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );
  end

  // read pointer as seen by the write side, zero during a clear
  assign read_gray_seen = clear_request_ref ? 4'd0 : read_gray_synced;
  assign read_pointer_seen[3] = read_gray_seen[3];
  assign read_pointer_seen[2] = read_pointer_seen[3] ^ read_gray_seen[2];
  assign read_pointer_seen[1] = read_pointer_seen[2] ^ read_gray_seen[1];
  assign read_pointer_seen[0] = read_pointer_seen[1] ^ read_gray_seen[0];

  // write port
  assign reference_ready = write_open & !clear_request_ref & ref_reset_n & core_reset_ref_n;
  assign push = reference_valid & reference_ready;
  assign write_pointer_next = write_pointer + {3'd0, push};
  assign fill_next = write_pointer_next - read_pointer_seen;

  // each storage entry is clocked only when it is written
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_write;
    logic         entry_clk;
    logic [127:0] entry_data;

    assign entry_write = push && (write_pointer[2:0] == 3'(entry));

    clock_gate u_entry_gate (
      .clk         (ref_clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= reference_data;
    end

    assign storage[entry] = entry_data;
  end

  // The write pointer is cleared only by the handshake, never by ref_rst_n,
  // so that it never moves while the read side samples it.
  always_ff @(posedge ref_clk) begin
    if (clear_request_ref) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // acknowledge straight from the request synchronizer, a register
  assign clear_acknowledge = clear_request_ref;

  // room for a word at the next edge
  always_ff @(posedge ref_clk) begin
    if (!ref_reset_n || !core_reset_ref_n)
      write_open <= 1'b0;
    else
      write_open <= fill_next < 4'd8;
  end

  // clear handshake, led by the read side
  assign read_reset = !core_reset_n || !ref_reset_core_n;
  assign read_clear = clear_request || clear_wait;
  assign clear_release = clear_wait && !clear_request;

  // A reference reset that arrives while the request is down waits for the
  // old acknowledge to fall, so that the next request never takes a stale
  // one. The core reset forces the request at once instead: its minimum
  // length exceeds the request's way to the write side, and its release
  // takes as many core_clk edges as the acknowledge synchronizer, so an old
  // acknowledge is gone before the read side can take one.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      clear_request <= 1'b1;
      clear_wait <= 1'b0;
    end else if (clear_release) begin
      if (!acknowledge_core) begin
        clear_request <= read_reset || clear_again;
        clear_wait <= 1'b0;
      end
    end else if (clear_request) begin
      clear_request <= !(acknowledge_core && !read_reset);
      clear_wait <= acknowledge_core && !read_reset;
    end else begin
      clear_request <= read_reset;
      clear_wait <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !clear_release)
      clear_again <= 1'b0;
    else if (read_reset)
      clear_again <= 1'b1;
  end

  // read port
  assign word_valid = !read_reset && !read_clear && (read_gray != write_gray_synced);
  // The first mark and tag select by a copy of the read pointer, so that the
  // loader's decision does not wait for the 120-bit select fanout.
  assign word_data[127:120] = storage[read_head][127:120];
  assign word_data[119:0] = storage[read_pointer[2:0]][119:0];
  assign pop = word_valid && word_ready;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge core_clk) begin
    if (read_reset || read_clear) begin
      read_pointer <= 4'd0;
      read_head <= 3'd0;
      read_gray <= 4'd0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_head <= read_pointer_next[2:0];
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge core_clk) if (!core_reset_n) reset_seen <= 1'b1;

  // the read pointer stays at zero while the write side may reset its own
  read_pointer_held : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    read_clear |-> read_gray == 4'd0
  );

  // the write side restarts from zero after each handshake
  write_pointer_cleared : assert property (
    @(posedge ref_clk) clear_request_ref |=> write_pointer == 4'd0
  );
`endif

endmodule
