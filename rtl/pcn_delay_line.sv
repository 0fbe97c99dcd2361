// Delay line of one tile, holding its 64 lanes for 0 to 63 trace_clk cycles.
module pcn_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] lane_in,
  input  logic        capture_en,
  input  logic [5:0]  delay,
  input  logic        isolated,
  output logic [63:0] lane_out,
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic        bist_wbit,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_cmp_en,
  input  logic        bist_expect_bit,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = capture_en | bist_en;

  pcn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // WRITE REGISTER
  logic [63:0] wdata_q;

  always_ff @(posedge gated_clk) begin
    if (bist_en) begin
      wdata_q <= {64{bist_wbit}};
    end else begin
      wdata_q <= lane_in;
    end
  end

  // POINTERS
  // BIST operations are registered here with the pointers, so that every macro input comes
  // straight from a local flop. Each operation reaches the macro one edge after pcn_mbist
  // issues it.
  logic       bypass;
  logic       capture_q;
  logic       wen_q;
  logic [5:0] waddr_q;
  logic       ren_q;
  logic [5:0] raddr_q;

  assign bypass = (delay == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= capture_en;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= 1'b0;
      waddr_q <= '0;
      ren_q <= 1'b0;
      raddr_q <= '0;
    end else if (bist_en) begin
      wen_q <= bist_wen;
      waddr_q <= bist_waddr;
      ren_q <= bist_ren;
      raddr_q <= bist_raddr;
    end else begin
      wen_q <= capture_en;
      ren_q <= capture_en & !bypass;
      if (capture_q) begin
        waddr_q <= waddr_q + 6'd1;
        raddr_q <= raddr_q + 6'd1;
      end else begin
        // The read pointer trails the write pointer by exactly the delay.
        waddr_q <= '0;
        raddr_q <= 6'd0 - delay;
      end
    end
  end

  // MEMORY
  // A delay of 0 never reads the macro, because its read address would equal the write address.
  logic [63:0] rdata;

  pcn_delay_ram u_delay_ram (
    .clk   (gated_clk),
    .wen   (wen_q),
    .waddr (waddr_q),
    .wdata (wdata_q),
    .ren   (ren_q),
    .raddr (raddr_q),
    .rdata (rdata)
  );

  // BYPASS REGISTER
  logic [63:0] bypass_q;

  always_ff @(posedge gated_clk) begin
    if (bypass) begin
      bypass_q <= wdata_q;
    end
  end

  // READ-DATA REGISTER
  // This register runs on the free clock so that it clears on the edge after capture_en
  // falls, when the gate is already closed.
  logic [63:0] lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !capture_en || isolated) begin
      lane_q <= '0;
    end else if (bypass) begin
      lane_q <= bypass_q;
    end else begin
      lane_q <= rdata;
    end
  end

  assign lane_out = lane_q;

  // BIST COMPARE
  // The compare takes two edges, a mismatch flag for each byte and then the sticky flag,
  // to keep the 64-bit reduction off the macro output path.
  logic       cmp_q;
  logic       expect_q;
  logic [7:0] byte_fail_q;
  logic       check_q;
  logic       fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_q <= 1'b0;
      expect_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      cmp_q <= bist_cmp_en;
      expect_q <= bist_expect_bit;
      check_q <= cmp_q;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_byte
    always_ff @(posedge clk) begin
      if (cmp_q) begin
        byte_fail_q[b] <= |(rdata[8*b +: 8] ^ {8{expect_q}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      fail_q <= 1'b0;
    end else begin
      fail_q <= fail_q | (check_q & |byte_fail_q);
    end
  end

  assign bist_fail = fail_q;

endmodule
