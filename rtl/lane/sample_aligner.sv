// Tile aligner and patch row buffer

module sample_aligner
  import axinite_pkg::*;
(
  input  logic                                clk,
  input  logic                                test_mode,

  // tiles of the selected buffer, bank 0 and bank 1
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] even_tile,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] odd_tile,

  // fetch stage fields (swap when the first tile column is odd)
  input  logic                                fetch_swap,
  input  logic [1:0]                          fetch_offset,
  input  logic [1:0]                          fetch_row_offset,

  // first pair of a tile row, then the row buffer entries written
  input  logic                                first_load,
  input  logic [8:0]                          row_write,

  // patch rows 0 to 8, sample k of row p in bits 90p+10k+9:90p+10k
  output logic [9*9*SAMPLE_BITS-1:0]          patch_rows
);

  localparam int PATCH_SAMPLES = 9;
  localparam int TILE_COLUMNS = 3;
  localparam int TILE_ROWS = 4;

  // Tiles in column order
  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] low_tile;
  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] high_tile;

  assign low_tile = fetch_swap ? odd_tile : even_tile;
  assign high_tile = fetch_swap ? even_tile : odd_tile;

  // First pair register, tile columns c and c + 1
  logic [1:0][WORD_SAMPLES*SAMPLE_BITS-1:0] first_pair;
  logic                                      first_clock;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (test_mode),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_pair <= {high_tile, low_tile};
  end

  // Join the four tiles of each row to 12 samples
  logic [3:0][WORD_SAMPLES-1:0][SAMPLE_BITS-1:0]         tiles;
  logic [TILE_ROWS-1:0][4*TILE_COLUMNS-1:0][SAMPLE_BITS-1:0] joined;

  assign tiles = {high_tile, low_tile, first_pair};

  always_comb begin
    for (int row = 0; row < TILE_ROWS; row++)
      for (int tile = 0; tile < 4; tile++)
        for (int column = 0; column < TILE_COLUMNS; column++)
          joined[row][TILE_COLUMNS * tile + column] = tiles[tile][TILE_COLUMNS * row + column];
  end

  // Cut the 9 samples from the column offset
  logic [TILE_ROWS-1:0][PATCH_SAMPLES-1:0][SAMPLE_BITS-1:0] aligned;

  always_comb begin
    for (int row = 0; row < TILE_ROWS; row++)
      for (int index = 0; index < PATCH_SAMPLES; index++)
        case (fetch_offset)
          2'd1:    aligned[row][index] = joined[row][index + 1];
          2'd2:    aligned[row][index] = joined[row][index + 2];
          default: aligned[row][index] = joined[row][index];
        endcase
  end

  // Row buffer, patch row p taken from tile row (p + m) mod 4
  logic [8:0][PATCH_SAMPLES*SAMPLE_BITS-1:0] entries;

  for (genvar entry = 0; entry < 9; entry++) begin : g_entry
    logic [1:0]                          source_row;
    logic [PATCH_SAMPLES*SAMPLE_BITS-1:0] entry_row;
    logic                                entry_clock;

    assign source_row = 2'(entry) + fetch_row_offset;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (row_write[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_row <= aligned[source_row];
    end

    assign entries[entry] = entry_row;
  end

  assign patch_rows = entries;

endmodule
