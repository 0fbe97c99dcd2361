// Scan shift bench for the tile netlist, recording every scan output once a cycle.
`timescale 1ns / 1ps

module pcn_tile_scan_tb;

  // TIMING
  localparam realtime SHIFT_HALF = 5.0;  // trace_clk at 100 MHz in shift
  localparam int RESET_CYCLES = 4;
  localparam int ENABLE_SETTLE = 10;     // trace_clk cycles after a change of scan_en
  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 65536;

  // DESIGN PORTS
  logic              trace_clk = 1'b0;
  logic              trace_rst_n;
  logic [1023:0]     probe;
  logic [63:0]       lane;
  logic              cfg_shift;
  logic              cfg_in;
  logic              cfg_update;
  logic              cfg_out;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  pcn_tile u_dut (
    .trace_clk   (trace_clk),
    .trace_rst_n (trace_rst_n),
    .probe       (probe),
    .lane        (lane),
    .cfg_shift   (cfg_shift),
    .cfg_in      (cfg_in),
    .cfg_update  (cfg_update),
    .cfg_out     (cfg_out),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(SHIFT_HALF) trace_clk = ~trace_clk;

  // SCAN ENABLE SETTLING
  // The tile flow times the path from scan_en with a ten-cycle multicycle setup. An edge
  // whose shift result is checked must therefore come at least ten trace_clk cycles after
  // the last change of scan_en, and every such edge is held to that here.
  realtime enable_changed_at = 0.0;
  bit      relied = 1'b0;    // the edges now shift checked data
  int      enable_early = 0;

  always @(scan_en) begin
    enable_changed_at = $realtime;
  end

  always @(posedge trace_clk) begin
    if (relied && $realtime - enable_changed_at < ENABLE_SETTLE * 2 * SHIFT_HALF) begin
      enable_early++;
      if (enable_early <= 5) begin
        $display("ERROR %0.1f ns: checked trace_clk edge %0.1f ns after scan_en changed, %0d cycles needed",
                 $realtime, $realtime - enable_changed_at, ENABLE_SETTLE);
      end
    end
  end

  // RUN SETTINGS
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  string             trace_file;
  int                cycles;
  int                enable_lead;
  int                trace;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("ERROR the bench needs +pattern, +trace and +cycles (at most %0d)", MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("enable_lead=%d", enable_lead)) begin
      enable_lead = ENABLE_SETTLE;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    // RESET
    // Capture edges with the reset low clear every flop that has a reset.
    probe = '0;
    cfg_shift = 1'b0;
    cfg_in = 1'b0;
    cfg_update = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    trace_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge trace_clk);
    trace_rst_n = 1'b1;
    @(negedge trace_clk);

    // SHIFT
    // The edges of the first enable_lead cycles shift unchecked data. Line n of the trace
    // holds scan_out after n checked shift edges.
    scan_en = 1'b1;
    repeat (enable_lead) @(negedge trace_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      relied = 1'b1;
      @(negedge trace_clk);
    end
    $fdisplay(trace, "%b", scan_out);
    $fclose(trace);
    $display("ENABLE_EARLY %0d", enable_early);
    $display("DONE %0d shift cycles", cycles);
    $finish;
  end

endmodule
