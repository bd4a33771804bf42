// Window loader

module window_loader
  import axinite_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         ref_reset_core_n,

  // words from the reference FIFO
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [127:0] word_data,

  // fill bus to the lanes
  output logic         fill_valid,
  output logic         fill_buffer,
  output logic [7:0]   fill_word,
  output logic [119:0] fill_data,

  // oldest complete window
  output logic         window_valid,
  output logic         window_buffer,
  output logic [6:0]   window_tag,
  input  logic         window_take,
  input  logic         window_drop,

  // buffer release after its CU is done
  input  logic         release_valid,
  input  logic         release_buffer
);

  localparam logic [7:0] LAST_WORD = 8'(WINDOW_WORDS - 1);

  logic       word_first;
  logic [6:0] word_tag;
  logic       any_free;
  logic       free_buffer;
  logic       accept;
  logic       start_window;
  logic       continue_window;
  logic       complete;
  logic       target_buffer;
  logic       partial_reset;

  // window being loaded
  logic       loading;
  logic       loading_buffer;
  logic [6:0] loading_tag;
  logic [7:0] word_count;

  // buffers that are loading, complete or in use
  logic [1:0] buffer_taken;
  logic [1:0] buffer_taken_next;

  // complete windows, oldest in entry 0
  logic [1:0] queue_valid;
  logic [1:0] queue_buffer;
  logic [6:0] queue_tag [2];
  logic       queue_push;
  logic       queue_pop;

  assign word_first = word_data[127];
  assign word_tag = word_data[126:120];
  assign partial_reset = !ref_reset_core_n;

  // a first word waits only when no buffer is free
  assign any_free = !(buffer_taken[0] && buffer_taken[1]);
  assign free_buffer = buffer_taken[0];
  assign word_ready = !word_first || loading || any_free;
  assign accept = word_valid && word_ready && !partial_reset;

  // a first word restarts the window, other words continue it or drop
  assign start_window = accept && word_first;
  assign continue_window = accept && !word_first && loading;
  assign complete = continue_window && (word_count == LAST_WORD);
  assign target_buffer = loading ? loading_buffer : free_buffer;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || partial_reset)
      loading <= 1'b0;
    else if (start_window)
      loading <= 1'b1;
    else if (complete)
      loading <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (start_window) begin
      loading_buffer <= target_buffer;
      loading_tag <= word_tag;
      word_count <= 8'd1;
    end else if (continue_window) begin
      word_count <= word_count + 8'd1;
    end
  end

  // buffer occupancy
  always_comb begin
    buffer_taken_next = buffer_taken;
    if (start_window && !loading)
      buffer_taken_next[free_buffer] = 1'b1;
    if (partial_reset && loading)
      buffer_taken_next[loading_buffer] = 1'b0;
    if (window_drop)
      buffer_taken_next[queue_buffer[0]] = 1'b0;
    if (release_valid)
      buffer_taken_next[release_buffer] = 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      buffer_taken <= 2'b00;
    else
      buffer_taken <= buffer_taken_next;
  end

  // complete window queue
  assign queue_push = complete;
  assign queue_pop = window_take || window_drop;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      queue_valid <= 2'b00;
    end else if (queue_pop && queue_push) begin
      queue_valid <= queue_valid;
    end else if (queue_pop) begin
      queue_valid <= {1'b0, queue_valid[1]};
    end else if (queue_push) begin
      queue_valid <= {queue_valid[0], 1'b1};
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_pop && queue_push && queue_valid[1]) begin
      queue_buffer[0] <= queue_buffer[1];
      queue_tag[0] <= queue_tag[1];
      queue_buffer[1] <= loading_buffer;
      queue_tag[1] <= loading_tag;
    end else if (queue_pop && queue_push) begin
      queue_buffer[0] <= loading_buffer;
      queue_tag[0] <= loading_tag;
    end else if (queue_pop) begin
      queue_buffer[0] <= queue_buffer[1];
      queue_tag[0] <= queue_tag[1];
    end else if (queue_push && queue_valid[0]) begin
      queue_buffer[1] <= loading_buffer;
      queue_tag[1] <= loading_tag;
    end else if (queue_push) begin
      queue_buffer[0] <= loading_buffer;
      queue_tag[0] <= loading_tag;
    end
  end

  assign window_valid = queue_valid[0];
  assign window_buffer = queue_buffer[0];
  assign window_tag = queue_tag[0];

  // fill register, kept through ref_rst_n so that a completed window keeps its last word
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fill_valid <= 1'b0;
      fill_buffer <= 1'b0;
      fill_word <= 8'd0;
    end else if (start_window || continue_window) begin
      fill_valid <= 1'b1;
      fill_buffer <= target_buffer;
      fill_word <= start_window ? 8'd0 : word_count;
    end else begin
      fill_valid <= 1'b0;
    end
  end

  // samples follow the FIFO head, and only fill_valid marks a write
  always_ff @(posedge core_clk) begin
    fill_data <= word_data[119:0];
  end

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge core_clk) if (!core_reset_n) reset_seen <= 1'b1;

  // the scheduler acts only on a complete window
  queue_pop_valid : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    queue_pop |-> window_valid && !(window_take && window_drop)
  );

  // a released buffer is in use, not loading or waiting
  release_in_use : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    release_valid |-> buffer_taken[release_buffer]
      && !(loading && loading_buffer == release_buffer)
      && !(queue_valid[0] && queue_buffer[0] == release_buffer)
      && !(queue_valid[1] && queue_buffer[1] == release_buffer)
  );
`endif

endmodule
