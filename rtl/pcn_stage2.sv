// Second mux stage, one registered selection per lane from its half of stage one.
module pcn_stage2
  import pcn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [S1_OUT-1:0]    s1_out,
  input  logic [LANES*S2W-1:0] sel2,
  output logic [LANES-1:0]     lane
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int HALF = l / HALF_LANES;

    logic [S2W-1:0]     select;
    logic [S2_SPAN-1:0] candidates;
    logic               lane_q;

    assign select = sel2[S2W*l +: S2W];

    // Codes from S2_IN up read the zero extension, which only exists when 8K is not a power of two.
    assign candidates = S2_SPAN'(s1_out[S2_IN*HALF +: S2_IN]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_q <= 1'b0;
      end else begin
        lane_q <= candidates[select];
      end
    end

    assign lane[l] = lane_q;
  end

endmodule
