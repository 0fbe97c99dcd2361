// Output registers of the trace lane bus and its valid flag.
module pcn_lane_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] lane_in,
  input  logic         armed,
  input  logic [7:0]   capture_en,
  input  logic [5:0]   max_delay,
  input  logic         isolated,
  output logic [511:0] trace_lane,
  output logic         trace_valid
);

  localparam int TILES = 8;
  localparam int LANES = 64;

  // TILE ENABLES
  logic             live;
  logic [TILES-1:0] tile_enable;

  assign live = rst_n && armed && !isolated;
  assign tile_enable = capture_en & {TILES{live}};

  // OUTPUT REGISTERS
  // The delay lines are up to 380 um away, so the lanes see only the enable AND ahead of
  // these flops. The AND also carries the synchronous reset.
  logic [TILES*LANES-1:0] trace_lane_q;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    always_ff @(posedge clk) begin
      trace_lane_q[LANES*t +: LANES] <= lane_in[LANES*t +: LANES] & {LANES{tile_enable[t]}};
    end
  end

  assign trace_lane = trace_lane_q;

  // VALID
  // The first sample written after capture_en rises reaches these registers max_delay + 3
  // edges after the first armed edge, which assumes capture_en rises in the same cycle as
  // armed. The count starts at -3 so that it is compared with max_delay without an adder.
  localparam logic [6:0] SETTLE_START = 7'h7D;

  logic [6:0] settle_q;
  logic       trace_valid_q;

  always_ff @(posedge clk) begin
    if (!live) begin
      settle_q <= SETTLE_START;
      trace_valid_q <= 1'b0;
    end else begin
      if (!trace_valid_q) begin
        settle_q <= settle_q + 7'd1;
      end
      if (settle_q == {1'b0, max_delay}) begin
        trace_valid_q <= 1'b1;
      end
    end
  end

  assign trace_valid = trace_valid_q;

endmodule
