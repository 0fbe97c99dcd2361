// Sizes and select-chain layout of the concentrator tile.
package pcn_pkg;

  // STAGE-ONE FAN-IN
  localparam int K = 7;  // stage-one outputs per group, legal 6 to 10

  // TILE SIZES
  localparam int PROBES = 1024;
  localparam int GROUP_SIZE = 64;
  localparam int GROUPS = PROBES / GROUP_SIZE;
  localparam int LANES = 64;
  localparam int HALF_LANES = LANES / 2;

  // SELECT WIDTHS
  localparam int S1W = $clog2(GROUP_SIZE);
  localparam int S1_OUT = GROUPS * K;
  localparam int S2_IN = (GROUPS / 2) * K;  // stage-one outputs seen by one half
  localparam int S2W = $clog2(S2_IN);
  localparam int S2_SPAN = 2 ** S2W;  // select codes at or above S2_IN give 0

  // CHAIN LAYOUT
  localparam int S2_BASE = S1_OUT * S1W;  // first bit of the lane 0 field
  localparam int CHAIN_LEN = S2_BASE + LANES * S2W;
  localparam int CHAIN_WORD = 32;  // flops per shift-stage clock gate
  localparam int CHAIN_WORDS = CHAIN_LEN / CHAIN_WORD;  // exact for every legal K

  // CLOCK GATE GROUPING
  localparam int LANES_PER_GATE = 8;
  localparam int S2_GATES = LANES / LANES_PER_GATE;

endpackage
