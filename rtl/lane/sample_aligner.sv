// Patch row aligner

module sample_aligner
  import axinite_pkg::*;
(
  input  logic                                clk,
  input  logic                                test_mode,

  // read stage fields, taken with the read (swap when px / 12 is odd)
  input  logic                                read_enable,
  input  logic                                read_swap,
  input  logic [3:0]                          read_offset,

  // memory words of the row
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] even_word,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] odd_word,

  // the 9 samples from px, sample k in bits 10k+9:10k
  input  logic                                aligned_load,
  output logic [9*SAMPLE_BITS-1:0]            aligned_samples
);

  localparam int PATCH_SAMPLES = 9;

  // Select register for the memory output cycle
  logic       fetch_swap;
  logic [3:0] fetch_offset;
  logic       fetch_clock;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_swap <= read_swap;
    fetch_offset <= read_offset;
  end

  // Join word px / 12 (low) and the next word (high)
  logic [WORD_SAMPLES-1:0][SAMPLE_BITS-1:0]   even_samples;
  logic [WORD_SAMPLES-1:0][SAMPLE_BITS-1:0]   odd_samples;
  logic [2*WORD_SAMPLES-1:0][SAMPLE_BITS-1:0] joined;

  assign even_samples = even_word;
  assign odd_samples = odd_word;
  assign joined = fetch_swap ? {even_samples, odd_samples} : {odd_samples, even_samples};

  // Shift by the offset, 0 to 11, in steps of 8, 4, 2 and 1
  logic [15:0][SAMPLE_BITS-1:0]            shift8;
  logic [11:0][SAMPLE_BITS-1:0]            shift4;
  logic [9:0][SAMPLE_BITS-1:0]             shift2;
  logic [PATCH_SAMPLES-1:0][SAMPLE_BITS-1:0] shift1;

  always_comb begin
    for (int index = 0; index < 16; index++)
      shift8[index] = fetch_offset[3] ? joined[index + 8] : joined[index];
    for (int index = 0; index < 12; index++)
      shift4[index] = fetch_offset[2] ? shift8[index + 4] : shift8[index];
    for (int index = 0; index < 10; index++)
      shift2[index] = fetch_offset[1] ? shift4[index + 2] : shift4[index];
    for (int index = 0; index < PATCH_SAMPLES; index++)
      shift1[index] = fetch_offset[0] ? shift2[index + 1] : shift2[index];
  end

  // Aligned row register
  logic aligned_clock;

  clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (aligned_load),
    .test_enable (test_mode),
    .gated_clk   (aligned_clock)
  );

  always_ff @(posedge aligned_clock) begin
    aligned_samples <= shift1;
  end

endmodule
