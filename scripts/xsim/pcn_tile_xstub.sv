// Unpowered stand-in for pcn_tile whose every output is unknown.
module pcn_tile
  import pcn_pkg::*;
(
  input  logic              trace_clk,
  input  logic              trace_rst_n,
  input  logic [PROBES-1:0] probe,
  output logic [LANES-1:0]  lane,
  input  logic              cfg_shift,
  input  logic              cfg_in,
  input  logic              cfg_update,
  output logic              cfg_out,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  // UNKNOWN OUTPUTS
  assign lane = 'x;
  assign cfg_out = 1'bx;
  assign scan_out = 'x;

endmodule
