// Configuration shift chain and the active mux selects loaded from it.
module pcn_select_chain
  import pcn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_shift,
  input  logic                  cfg_in,
  input  logic                  cfg_update,
  output logic                  cfg_out,
  output logic [S1_OUT*S1W-1:0] sel1,
  output logic [LANES*S2W-1:0]  sel2
);

  // SHIFT STAGE
  logic [CHAIN_LEN-1:0]   chain;
  logic [CHAIN_LEN-1:0]   chain_shifted;
  logic [CHAIN_WORDS-1:0] chain_clk;
  logic                   chain_spill;  // last bit shifted out of the chain

  assign chain_shifted = {chain[CHAIN_LEN-2:0], cfg_in};

  for (genvar w = 0; w < CHAIN_WORDS; w++) begin : g_chain_word
    logic [CHAIN_WORD-1:0] word;

    pcn_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_shift),
      .test_enable (scan_en),
      .gated_clk   (chain_clk[w])
    );

    always_ff @(posedge chain_clk[w]) begin
      word <= chain_shifted[CHAIN_WORD*w +: CHAIN_WORD];
    end

    assign chain[CHAIN_WORD*w +: CHAIN_WORD] = word;
  end

  always_ff @(posedge chain_clk[CHAIN_WORDS-1]) begin
    chain_spill <= chain[CHAIN_LEN-1];
  end

  assign cfg_out = chain[CHAIN_LEN-1];

  // STAGE-ONE ACTIVE SELECTS
  for (genvar g = 0; g < GROUPS; g++) begin : g_stage1
    localparam int WIDTH = K * S1W;

    logic             active_clk;
    logic [WIDTH-1:0] active;

    pcn_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_update),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active <= chain[WIDTH*g +: WIDTH];
    end

    assign sel1[WIDTH*g +: WIDTH] = active;
  end

  // STAGE-TWO LOAD CONTROL
  // Stage two switches one edge after stage one, so the word already held in stage one
  // still leaves through the old stage-two map and no lane word mixes two maps.
  logic                 update_q;
  logic                 shift_q;
  logic [LANES*S2W:0]   stage2_fields;
  logic [LANES*S2W-1:0] sel2_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= 1'b0;
    end else begin
      update_q <= cfg_update;
    end
  end

  always_ff @(posedge clk) begin
    shift_q <= cfg_shift;
  end

  // Stage two loads one edge after cfg_update but must see the chain from before the update edge.
  // If that edge also shifted, the old fields now sit one bit higher (the top bit in chain_spill).
  assign stage2_fields = {chain_spill, chain[CHAIN_LEN-1:S2_BASE]};
  assign sel2_next = shift_q ? stage2_fields[LANES*S2W:1] : stage2_fields[LANES*S2W-1:0];

  // STAGE-TWO ACTIVE SELECTS
  for (genvar q = 0; q < S2_GATES; q++) begin : g_stage2
    localparam int WIDTH = LANES_PER_GATE * S2W;

    logic             active_clk;
    logic [WIDTH-1:0] active;

    pcn_clock_gate u_gate (
      .clk         (clk),
      .enable      (update_q),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active <= sel2_next[WIDTH*q +: WIDTH];
    end

    assign sel2[WIDTH*q +: WIDTH] = active;
  end

endmodule
