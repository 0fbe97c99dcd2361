// First mux stage, K registered 64:1 selections per group of probe nets.
module pcn_stage1
  import pcn_pkg::*;
(
  input  logic                  clk,
  input  logic [PROBES-1:0]     probe_q,
  input  logic [S1_OUT*S1W-1:0] sel1,
  output logic [S1_OUT-1:0]     s1_out
);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0] group_nets;

    assign group_nets = probe_q[GROUP_SIZE*g +: GROUP_SIZE];

    for (genvar k = 0; k < K; k++) begin : g_output
      localparam int J = g * K + k;

      logic [S1W-1:0] select;
      logic           picked;

      assign select = sel1[S1W*J +: S1W];

      always_ff @(posedge clk) begin
        picked <= group_nets[select];
      end

      assign s1_out[J] = picked;
    end
  end

endmodule
