// =============================================================================
// bma_bench_pkg.sv : formats and case data shared by the testbenches
// =============================================================================

`timescale 1ns/1ps

package bma_bench_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int SUBCARRIERS     = 16;
  localparam int PORTS           = 4;
  localparam int WINDOW_SAMPLES  = 128;
  localparam int LEAD_SAMPLES    = 32;
  localparam int DATASET_WORDS   = LEAD_SAMPLES + WINDOW_SAMPLES;
  localparam int DATASETS        = 26;
  localparam int THRESHOLDS      = 2;
  localparam int SETTINGS        = 3;
  localparam int SLOT_CYCLES     = 256;
  localparam int ROUND_CYCLES    = 64 * SLOT_CYCLES;
  localparam int SERVICE_LIMIT   = 20480;

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  localparam string CASE_INDEX     = "tests/cases/bench/index.hex";
  localparam string CASE_SAMPLES   = "tests/cases/bench/window_samples.hex";
  localparam string CASE_TRAILERS  = "tests/cases/bench/trailers.hex";
  localparam string CASE_ESTIMATES = "tests/cases/bench/estimates.hex";
  localparam string CASE_EXPECT    = "tests/cases/bench/expect.hex";
  localparam string CASE_SETTINGS  = "tests/cases/bench/settings_estimates.hex";

  // Index words
  localparam int INDEX_CORR_LEN     = 0;
  localparam int INDEX_DATASETS     = 1;
  localparam int INDEX_THRESHOLDS   = 2;
  localparam int INDEX_MU0          = 3;
  localparam int INDEX_LAMBDA_SHIFT = 4;
  localparam int INDEX_SETTINGS     = 5;
  localparam int INDEX_THRESHOLD    = 8;
  localparam int INDEX_KIND         = 16;
  localparam int INDEX_CUT          = 48;
  localparam int INDEX_FLOOR        = 80;
  localparam int INDEX_WORDS        = 112;

  // Dataset kinds
  localparam int KIND_NORMAL    = 0;
  localparam int KIND_OFFSET    = 1;
  localparam int KIND_EARLY     = 2;
  localparam int KIND_THRESHOLD = 3;
  localparam int KIND_EDGE      = 4;
  localparam int KIND_FAULT     = 5;
  localparam int KIND_ZERO      = 6;

  // Outcome of a subcarrier at the default threshold, two bits each in expect.hex
  localparam int RULE_ANY         = 0;
  localparam int RULE_AT_END      = 1;
  localparam int RULE_NONE        = 2;
  localparam int RULE_NONE_OR_END = 3;

  // Stat event counters on the ring
  localparam int EVENT_CAPTURED  = 0;
  localparam int EVENT_NO_CREDIT = 1;
  localparam int EVENT_LATE      = 2;

  // ---------------------------------------------------------------------------
  // Estimate word fields
  // ---------------------------------------------------------------------------

  localparam int EST_TAG_LSB      = 200;
  localparam int EST_INDEX_LSB    = 216;
  localparam int EST_FRESH        = 222;
  localparam int EST_ZERO_LSB     = 231;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] schedule_entry(logic [31:0] start, logic [15:0] tag, logic [1:0] port);
    return {14'd0, port, tag, start};
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d049bb133111eb;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // Samples outside every window, unrelated to any burst
  function automatic logic [511:0] filler_word(int port, int unsigned count, int unsigned salt);
    logic [511:0] word;
    logic [63:0]  hash;
    hash = mix64({salt[23:0], port[7:0], count});
    for (int lane = 0; lane < 8; lane++) begin
      hash = mix64(hash + 64'h9e3779b97f4a7c15);
      word[64*lane +: 64] = hash;
    end
    return word;
  endfunction

endpackage
