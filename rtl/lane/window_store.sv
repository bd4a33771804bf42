// Window memories and addressing

module window_store
  import axinite_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 test_mode,

  // fill port
  input  logic                                 fill_valid,
  input  logic                                 fill_buffer,
  input  logic [7:0]                           fill_word,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0]  fill_data,

  // read stage, one tile from each bank
  input  logic                                 read_enable,
  input  logic                                 read_buffer,
  input  logic [7:0]                           read_address_even,
  input  logic [7:0]                           read_address_odd,

  // tiles of the selected buffer, the cycle after the read
  output logic [WORD_SAMPLES*SAMPLE_BITS-1:0]  even_tile,
  output logic [WORD_SAMPLES*SAMPLE_BITS-1:0]  odd_tile
);

  localparam int WORD_BITS = WORD_SAMPLES * SAMPLE_BITS;
  localparam int RAM_BITS = 128;

  // Fill port register
  logic                 fill_pending;
  logic                 fill_target;
  logic [7:0]           fill_index;
  logic [WORD_BITS-1:0] fill_samples;
  logic                 fill_clock;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (test_mode),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_samples <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_pending <= 1'b0;
      fill_target <= 1'b0;
      fill_index <= '0;
    end else begin
      fill_pending <= fill_valid;
      if (fill_valid) begin
        fill_target <= fill_buffer;
        fill_index <= fill_word;
      end
    end
  end

  // Memories of buffer b and bank k, which hold tile w of a window in bank
  // w[0] at address w >> 1
  logic [3:0][RAM_BITS-1:0] read_data;
  logic [3:0]               fill_hits;
  logic [3:0]               read_hits;

  for (genvar buffer_index = 0; buffer_index < 2; buffer_index++) begin : g_buffer
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic       fill_hit;
      logic       read_hit;
      logic [7:0] address;

      assign fill_hit = fill_pending && fill_target == 1'(buffer_index) && fill_index[0] == 1'(bank);
      assign read_hit = read_enable && read_buffer == 1'(buffer_index);
      assign address = fill_hit ? {1'b0, fill_index[7:1]} : (bank == 0 ? read_address_even : read_address_odd);
      assign fill_hits[2 * buffer_index + bank] = fill_hit;
      assign read_hits[2 * buffer_index + bank] = read_hit;

      window_ram u_ram (
        .clk        (clk),
        .enable     (fill_hit || read_hit),
        .write      (fill_hit),
        .address    (address),
        .write_data ({{(RAM_BITS - WORD_BITS){1'b0}}, fill_samples}),
        .read_data  (read_data[2 * buffer_index + bank])
      );
    end
  end

  // Buffer select
  logic fetch_buffer;

  always_ff @(posedge clk) begin
    if (read_enable)
      fetch_buffer <= read_buffer;
  end

  assign even_tile = fetch_buffer ? read_data[2][WORD_BITS-1:0] : read_data[0][WORD_BITS-1:0];
  assign odd_tile = fetch_buffer ? read_data[3][WORD_BITS-1:0] : read_data[1][WORD_BITS-1:0];

  // Bits 127:120 of every word are written as zero and never read
  logic [3:0][RAM_BITS-WORD_BITS-1:0] unused_read_bits;

  for (genvar ram = 0; ram < 4; ram++) begin : g_unused
    assign unused_read_bits[ram] = read_data[ram][RAM_BITS-1:WORD_BITS];
  end

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!reset_n) reset_seen <= 1'b1;

  // Fills address the 192 tiles of a window
  fill_range: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
    fill_valid |-> fill_word < 8'(WINDOW_WORDS)
  );

  // No memory is written and read in one cycle
  bank_collision: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
    (fill_hits & read_hits) == 4'b0000
  );
`endif

endmodule
