// Scan shift bench for the top netlist with its tile netlists, recording the scan outputs and the supply request.
`timescale 1ns / 1ps

module pcn_top_scan_tb;

  // TIMING
  localparam realtime SHIFT_HALF = 5.0;  // both clocks at 100 MHz in shift
  localparam int RESET_CYCLES = 8;
  localparam int ENABLE_SETTLE = 10;     // trace_clk cycles after a change of scan_en
  localparam int CHAINS = 33;
  localparam int MAX_CYCLES = 65536;

  // DESIGN PORTS
  logic              trace_clk = 1'b0;
  logic              fabric_clk = 1'b0;
  logic              trace_rst_n;
  logic              fabric_rst_n;
  logic [8191:0]     probe;
  logic [511:0]      trace_lane;
  logic              trace_valid;
  logic              ahb_hsel;
  logic [11:0]       ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [2:0]        ahb_hburst;
  logic [3:0]        ahb_hprot;
  logic [31:0]       ahb_hwdata;
  logic              ahb_hready;
  logic              ahb_hreadyout;
  logic [31:0]       ahb_hrdata;
  logic              ahb_hresp;
  logic              prb_pwr_req;
  logic              prb_pwr_ack;
  logic              stat_irq;
  logic              stat_bist_done;
  logic              stat_bist_fail;
  logic              scan_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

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

  // The chains never mix clocks, so the two clocks can run in phase.
  always #(SHIFT_HALF) trace_clk = ~trace_clk;
  always #(SHIFT_HALF) fabric_clk = ~fabric_clk;

  // SUPPLY REQUEST
  // Every change of the request during the shift is seen here, not only the sampled ones.
  int req_low_events = 0;

  always @(prb_pwr_req or scan_en) begin
    if (scan_en === 1'b1 && prb_pwr_req !== 1'b1) begin
      req_low_events++;
    end
  end

  // SCAN ENABLE SETTLING
  // The top and tile flows time the paths from scan_en with a ten-cycle multicycle setup. An
  // edge of either clock whose shift result is checked must therefore come at least ten
  // cycles after the last change of scan_en, and every such edge is held to that here.
  realtime enable_changed_at = 0.0;
  bit      relied = 1'b0;    // the edges now shift checked data
  int      enable_early = 0;

  always @(scan_en) begin
    enable_changed_at = $realtime;
  end

  function automatic void check_enable_settled(string clock);
    if (relied && $realtime - enable_changed_at < ENABLE_SETTLE * 2 * SHIFT_HALF) begin
      enable_early++;
      if (enable_early <= 5) begin
        $display("ERROR %0.1f ns: checked %s edge %0.1f ns after scan_en changed, %0d cycles needed",
                 $realtime, clock, $realtime - enable_changed_at, ENABLE_SETTLE);
      end
    end
  endfunction

  always @(posedge trace_clk) begin
    check_enable_settled("trace_clk");
  end

  always @(posedge fabric_clk) begin
    check_enable_settled("fabric_clk");
  end

  // RUN SETTINGS
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  string             trace_file;
  int                cycles;
  int                ack;
  int                enable_lead;
  int                trace;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("ack=%d", ack)
        || cycles > MAX_CYCLES) begin
      $display("ERROR the bench needs +pattern, +trace, +cycles (at most %0d) and +ack", MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("enable_lead=%d", enable_lead)) begin
      enable_lead = ENABLE_SETTLE;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    // RESET
    // The supply acknowledge is set before scan_mode, as the tester must.
    probe = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    prb_pwr_ack = (ack != 0);
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    trace_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge trace_clk);
    trace_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    @(negedge trace_clk);

    // SHIFT
    // The edges of the first enable_lead cycles shift unchecked data. Line n of the trace
    // holds prb_pwr_req and scan_out after n checked shift edges.
    scan_en = 1'b1;
    repeat (enable_lead) @(negedge trace_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(trace, "%b %b", prb_pwr_req, scan_out);
      scan_in = pattern[cycle];
      relied = 1'b1;
      @(negedge trace_clk);
    end
    $fdisplay(trace, "%b %b", prb_pwr_req, scan_out);
    $fclose(trace);
    $display("REQ_LOW %0d", req_low_events);
    $display("ENABLE_EARLY %0d", enable_early);
    $display("DONE %0d shift cycles", cycles);
    $finish;
  end

endmodule
