// Axinite-ME shared constants

package axinite_pkg;

  // sizing
  localparam int HFILT_WIDTH = 6;
  localparam int SUBBLOCK_CYCLES = (36 + HFILT_WIDTH - 1) / HFILT_WIDTH;
  localparam int LANES = 4;

  // field widths
  localparam int SAMPLE_BITS = 10;
  localparam int COST_BITS = 24;
  localparam int TAG_BITS = 8;
  localparam int ID_BITS = 8;
  localparam int WORD_SAMPLES = 12;
  localparam int WINDOW_WORDS = 192;
  localparam int LAMBDA_BITS = 12;
  localparam int DISTANCE_BITS = 10;

  // fixed latencies in core_clk cycles
  localparam int LANE_LATENCY = 24;
  localparam int SPINE_STAGES = 1;
  localparam int COST_RETURN_CYCLES = 28;
  localparam int RESULT_LATENCY = 32;
  localparam int START_LATENCY = 24;

  // scan chains
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_REF_CHAINS = 1;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CORE_CHAINS + TOP_REF_CHAINS;

  localparam logic [COST_BITS-1:0] COST_MAX = '1;

endpackage
