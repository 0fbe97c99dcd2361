// Clamp simulation of pcn_top with every tile output unknown behind the isolation clamps.
`timescale 1ns / 1ps

module pcn_clamp_tb;

  // TIMING
  localparam realtime TRACE_HALF = 0.5;
  localparam realtime FABRIC_HALF = 2.0;
  localparam realtime FABRIC_PHASE = 0.25;  // keeps fabric edges off both trace edges
  localparam realtime RUN_LIMIT = 20000.0;
  localparam int AHB_TIMEOUT = 64;          // fabric cycles for one data phase
  localparam int STATE_TIMEOUT = 400;       // STATUS reads while waiting for a power state
  localparam int PRELOAD_CYCLES = 600;      // fabric_clk cycles, more than the longest chain
  localparam int ENABLE_SETTLE = 10;        // fabric_clk cycles after scan_en falls

  // The ack must stay high for 2 synchronizer edges, 1 edge into SETTLE and 64 settle
  // edges before isolation can drop, so the check is kept on for 60 cycles after the ack rises.
  localparam int SETTLE_CHECKED = 60;

  // REGISTERS
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_PWR = 12'h008;

  localparam logic [2:0] STATE_OFF = 3'd0;
  localparam logic [2:0] STATE_ON = 3'd4;
  localparam logic [2:0] STATE_WAIT_ACK_LOW = 3'd6;

  // DESIGN PORTS
  logic          trace_clk = 1'b0;
  logic          fabric_clk = 1'b0;
  logic          trace_rst_n;
  logic          fabric_rst_n;
  logic [8191:0] probe;
  logic [511:0]  trace_lane;
  logic          trace_valid;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic          prb_pwr_req;
  logic          prb_pwr_ack;
  logic          stat_irq;
  logic          stat_bist_done;
  logic          stat_bist_fail;
  logic          scan_mode;
  logic          scan_en;
  logic [32:0]   scan_in;
  logic [32:0]   scan_out;

  pcn_top u_dut (
    .trace_clk      (trace_clk),
    .fabric_clk     (fabric_clk),
    .trace_rst_n    (trace_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .probe          (probe),
    .trace_lane     (trace_lane),
    .trace_valid    (trace_valid),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .prb_pwr_req    (prb_pwr_req),
    .prb_pwr_ack    (prb_pwr_ack),
    .stat_irq       (stat_irq),
    .stat_bist_done (stat_bist_done),
    .stat_bist_fail (stat_bist_fail),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The design is the only slave on the bus.
  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  always #(TRACE_HALF) trace_clk = !trace_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_HALF) fabric_clk = !fabric_clk;
  end

  // PROBES
  always @(negedge trace_clk) begin
    for (int word = 0; word < 256; word++) begin
      probe[32*word +: 32] = $urandom;
    end
  end

  // CLAMP OUTPUTS
  // The runner writes clamp_nets.svh, which ties every bit of clamp_out to the output of one
  // clamp cell, so the clamps are judged even where no port shows them.
  localparam int CLAMP_BITS = 8 * 69;

  wire [CLAMP_BITS-1:0] clamp_out;

  `include "clamp_nets.svh"

  // RESULTS
  bit checking = 1'b0;
  bit released = 1'b0;      // isolation may be released, so the check is suspended
  int checked_cycles = 0;
  int released_unknown = 0; // suspended cycles with unknown clamp outputs
  int isolated_before = 0;  // cycles checked before the power-up
  int unknown_samples = 0;
  int bad_transfers = 0;
  int status_reads = 0;
  int preload_unknown = 0;  // scan_out bits still unknown after the preload

  function automatic void report_unknown(string name, logic [1023:0] value);
    int first;
    int count;

    first = -1;
    count = 0;
    for (int bit_index = 1023; bit_index >= 0; bit_index--) begin
      if ($isunknown(value[bit_index])) begin
        first = bit_index;
        count++;
      end
    end
    unknown_samples++;
    if (unknown_samples <= 20) begin
      $display("%0.1f ns: %s has %0d unknown bits, the lowest is bit %0d", $realtime, name, count, first);
    end
  endfunction

  function automatic void expect_known(string name, logic [1023:0] value);
    if ($isunknown(value)) begin
      report_unknown(name, value);
    end
  endfunction

  // X MONITOR
  // Outputs are judged mid-cycle on the falling trace_clk edge, when every flop has settled.
  always @(negedge trace_clk) begin
    if (checking) begin
      checked_cycles++;
      expect_known("trace_lane", trace_lane);
      expect_known("trace_valid", trace_valid);
      expect_known("scan_out", scan_out);
      expect_known("stat_irq", stat_irq);
      expect_known("stat_bist_done", stat_bist_done);
      expect_known("stat_bist_fail", stat_bist_fail);
      expect_known("prb_pwr_req", prb_pwr_req);
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      expect_known("clamp_out", clamp_out);
    end else if (released && $isunknown(clamp_out)) begin
      released_unknown++;
    end
  end

  // AHB MASTER
  // Every step runs on the falling fabric_clk edge, so HREADYOUT there is the value that the
  // next rising edge samples.
  task automatic bus_idle(int cycles, logic select);
    ahb_hsel = select;
    ahb_htrans = 2'b00;
    repeat (cycles) @(negedge fabric_clk);
  endtask

  task automatic wait_ready(string what);
    int waited;

    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (waited == AHB_TIMEOUT) begin
        $display("%0.1f ns: %s still waiting after %0d fabric_clk cycles", $realtime, what, AHB_TIMEOUT);
        bad_transfers++;
        return;
      end
      waited++;
      @(negedge fabric_clk);
    end
  endtask

  task automatic bus_transfer(logic write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    wait_ready("address phase");
    @(negedge fabric_clk);

    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    wait_ready("data phase");
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      $display("%0.1f ns: transfer to 0x%03h ended with HRESP %b", $realtime, addr, ahb_hresp);
      bad_transfers++;
    end
    if (!write && checking) begin
      expect_known("ahb_hrdata", rdata);
    end
    @(negedge fabric_clk);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;

    bus_transfer(1'b1, addr, data, unused);
  endtask

  task automatic read_status(output logic [2:0] state);
    logic [31:0] data;

    bus_transfer(1'b0, ADDR_STATUS, 32'h0, data);
    status_reads++;
    state = data[2:0];
  endtask

  task automatic wait_state(logic [2:0] wanted);
    logic [2:0] state;

    for (int reads = 0; reads < STATE_TIMEOUT; reads++) begin
      read_status(state);
      if (state === wanted) begin
        return;
      end
      bus_idle(2, 1'b1);
    end
    $display("%0.1f ns: power state %0d not reached, STATUS.pwr_state is %b", $realtime, wanted, state);
    bad_transfers++;
  endtask

  task automatic wait_request(logic level);
    for (int cycles = 0; cycles < 4 * STATE_TIMEOUT; cycles++) begin
      if (prb_pwr_req === level) begin
        return;
      end
      @(negedge fabric_clk);
    end
    $display("%0.1f ns: prb_pwr_req did not go to %b", $realtime, level);
    bad_transfers++;
  endtask

  task automatic traffic(int rounds);
    logic [2:0] state;

    for (int round = 0; round < rounds; round++) begin
      read_status(state);
      bus_idle(3, 1'b1);
      bus_idle(2, 1'b0);
    end
  endtask

  task automatic expect_state(logic [2:0] wanted);
    logic [2:0] state;

    read_status(state);
    if (state !== wanted) begin
      $display("%0.1f ns: STATUS.pwr_state is %b, expected %0d", $realtime, state, wanted);
      bad_transfers++;
    end
  endtask

  // STIMULUS
  initial begin
    trace_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    prb_pwr_ack = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;

    // SCAN PRELOAD
    // Every chain is filled with zeros first, in scan mode with the ack low so that the
    // clamps stay closed, and every scan output must be known at the end of it. Any
    // unknown value seen later has then come from the tiles.
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (PRELOAD_CYCLES) @(negedge fabric_clk);
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      if ($isunknown(scan_out[bit_index])) begin
        preload_unknown++;
      end
    end
    if (preload_unknown != 0) begin
      $display("%0.1f ns: %0d scan_out bits are unknown after %0d preload cycles", $realtime, preload_unknown,
               PRELOAD_CYCLES);
    end
    scan_en = 1'b0;
    repeat (ENABLE_SETTLE) @(negedge fabric_clk);
    scan_mode = 1'b0;

    // BOTH RESETS
    repeat (10) @(negedge fabric_clk);
    trace_rst_n = 1'b1;
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;

    // Both synchronizers have released two edges later. Four fabric_clk edges cover the
    // trace-reset flag as well.
    repeat (4) @(negedge fabric_clk);
    checking = 1'b1;

    // OFF WITH THE ACK LOW
    traffic(40);
    expect_state(STATE_OFF);
    isolated_before = checked_cycles;

    // POWER-UP
    write_reg(ADDR_PWR, 32'h1);
    wait_request(1'b1);
    bus_idle(5, 1'b0);
    prb_pwr_ack = 1'b1;
    bus_idle(SETTLE_CHECKED, 1'b1);
    checking = 1'b0;
    released = 1'b1;
    wait_state(STATE_ON);
    traffic(10);

    // POWER-DOWN
    // Isolation is asserted one fabric_clk edge before the request drops.
    write_reg(ADDR_PWR, 32'h0);
    wait_request(1'b0);
    released = 1'b0;
    checking = 1'b1;
    expect_state(STATE_WAIT_ACK_LOW);
    bus_idle(5, 1'b0);
    prb_pwr_ack = 1'b0;
    wait_state(STATE_OFF);
    traffic(40);

    finish_run();
  end

  initial begin
    #(RUN_LIMIT);
    $display("%0.1f ns: run limit reached", $realtime);
    bad_transfers++;
    finish_run();
  end

  // VERDICT
  function automatic void finish_run();
    int isolated_after;

    isolated_after = checked_cycles - isolated_before;

    // Unknown clamp outputs while isolation is released show that the stub really reaches the
    // clamps. Without them the run would prove nothing.
    if (released_unknown == 0) begin
      $display("%0.1f ns: the clamp outputs were never unknown while isolation was released", $realtime);
    end
    if (unknown_samples == 0 && bad_transfers == 0 && preload_unknown == 0 && released_unknown > 0 &&
        isolated_before >= 500 && isolated_after >= 500) begin
      $display("PASS clamp: %0d trace_clk cycles checked (%0d before power-up, %0d after power-down), %0d STATUS reads, clamp outputs unknown in %0d released cycles",
               checked_cycles, isolated_before, isolated_after, status_reads, released_unknown);
      $finish;
    end
    $display("FAIL clamp: %0d unknown samples, %0d bus or power errors, %0d scan_out bits unknown after the preload, %0d and %0d cycles checked, %0d released cycles with unknown clamp outputs",
             unknown_samples, bad_transfers, preload_unknown, isolated_before, isolated_after, released_unknown);
    $fatal(1, "clamp simulation failed");
  endfunction

endmodule
