// Input register for the tile probe nets.
module pcn_probe_reg
  import pcn_pkg::*;
(
  input  logic              clk,
  input  logic [PROBES-1:0] probe,
  output logic [PROBES-1:0] probe_q
);

  always_ff @(posedge clk) begin
    probe_q <= probe;
  end

endmodule
