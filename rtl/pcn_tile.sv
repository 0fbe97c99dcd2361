// Probe concentrator tile, 1,024 probe nets to 64 lanes through two registered mux stages.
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              scan_mode,  // reserved for a test-mode reset bypass, unused while the top supplies the reset
  input  logic [3:0]        scan_in,    // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]        scan_out
);

  // TILE RESET
  logic rst_n_q;

  always_ff @(posedge trace_clk) begin
    rst_n_q <= trace_rst_n;
  end

  // SCAN
  assign scan_out = '0;

  // SELECTS
  logic [S1_OUT*S1W-1:0] sel1;
  logic [LANES*S2W-1:0]  sel2;

  pcn_select_chain u_select_chain (
    .clk        (trace_clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .cfg_shift  (cfg_shift),
    .cfg_in     (cfg_in),
    .cfg_update (cfg_update),
    .cfg_out    (cfg_out),
    .sel1       (sel1),
    .sel2       (sel2)
  );

  // DATAPATH
  logic [PROBES-1:0] probe_q;
  logic [S1_OUT-1:0] s1_out;

  pcn_probe_reg u_probe_reg (
    .clk     (trace_clk),
    .probe   (probe),
    .probe_q (probe_q)
  );

  pcn_stage1 u_stage1 (
    .clk     (trace_clk),
    .probe_q (probe_q),
    .sel1    (sel1),
    .s1_out  (s1_out)
  );

  pcn_stage2 u_stage2 (
    .clk    (trace_clk),
    .rst_n  (rst_n_q),
    .s1_out (s1_out),
    .sel2   (sel2),
    .lane   (lane)
  );

endmodule
