// Reset check of pcn_top from an all-unknown start with both resets at their minimum lengths.
`timescale 1ns / 1ps

module pcn_reset_x_tb;

  // TIMING
  localparam realtime TRACE_HALF = 0.5;
  localparam realtime FABRIC_HALF = 2.0;
  localparam realtime FABRIC_PHASE = 0.25;  // keeps fabric edges off both trace edges
  localparam realtime TRACE_RESET_LOW = 24.0;
  localparam realtime FABRIC_RESET_LOW = 16.0;
  localparam int UNRESET_CYCLES = 8;        // fabric_clk cycles run before any reset
  localparam int SETTLE_CYCLES = 3;         // fabric_clk cycles from the last release to the check
  localparam int CHECK_CYCLES = 300;        // fabric_clk cycles checked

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

  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  always #(TRACE_HALF) trace_clk = !trace_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_HALF) fabric_clk = !fabric_clk;
  end

  // PROBES AND IDLE BUS
  always @(negedge trace_clk) begin
    for (int word = 0; word < 256; word++) begin
      probe[32*word +: 32] = $urandom;
    end
  end

  // Idle transfers alternate between selected and not selected.
  always @(negedge fabric_clk) begin
    ahb_hsel = !ahb_hsel;
  end

  // CONTROL OUTPUTS
  localparam int CONTROL_BITS = 7 + 33;

  logic [CONTROL_BITS-1:0] control;

  assign control = {prb_pwr_req, stat_irq, stat_bist_done, stat_bist_fail, trace_valid,
                    ahb_hreadyout, ahb_hresp, scan_out};

  function automatic string control_name(int bit_index);
    case (bit_index)
      39: return "prb_pwr_req";
      38: return "stat_irq";
      37: return "stat_bist_done";
      36: return "stat_bist_fail";
      35: return "trace_valid";
      34: return "ahb_hreadyout";
      33: return "ahb_hresp";
      default: return $sformatf("scan_out[%0d]", bit_index);
    endcase
  endfunction

  // X MONITOR
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_samples = 0;
  logic [CONTROL_BITS-1:0] ever_unknown = '0;

  always @(negedge trace_clk) begin
    if (checking) begin
      checked_cycles++;
      for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          unknown_samples++;
          ever_unknown[bit_index] = 1'b1;
          if (unknown_samples <= 20) begin
            $display("%0.1f ns: %s is %b", $realtime, control_name(bit_index), control[bit_index]);
          end
        end
      end
    end
  end

  // STIMULUS
  // +order=trace_first releases trace_rst_n first; otherwise fabric_rst_n is released first.
  string order;
  string unknown_at_start;
  string unknown_names;

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "fabric_first";
    end

    trace_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    prb_pwr_ack = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h004;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;

    // UNRESET START
    repeat (UNRESET_CYCLES) @(negedge fabric_clk);
    unknown_at_start = "";
    for (int bit_index = CONTROL_BITS - 1; bit_index >= 0; bit_index--) begin
      if ($isunknown(control[bit_index])) begin
        unknown_at_start = {unknown_at_start, " ", control_name(bit_index)};
      end
    end

    // MINIMUM-LENGTH RESETS
    // fabric_rst_n is asserted and released just after a rising fabric_clk edge, as HRESETn is.
    @(posedge fabric_clk);
    #0.1;
    if (order == "trace_first") begin
      trace_rst_n = 1'b0;
      #(TRACE_RESET_LOW - FABRIC_RESET_LOW);
      fabric_rst_n = 1'b0;
      #(FABRIC_RESET_LOW);
      trace_rst_n = 1'b1;
      #(TRACE_RESET_LOW - FABRIC_RESET_LOW);
      fabric_rst_n = 1'b1;
    end else begin
      trace_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      #(FABRIC_RESET_LOW);
      fabric_rst_n = 1'b1;
      #(TRACE_RESET_LOW - FABRIC_RESET_LOW);
      trace_rst_n = 1'b1;
    end

    // CHECK WINDOW
    repeat (SETTLE_CYCLES) @(negedge fabric_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge fabric_clk);
    checking = 1'b0;

    // VERDICT
    if (unknown_at_start == "") begin
      $display("FAIL reset X (%s): every control output was known before reset, so the start was not unknown", order);
      $fatal(1, "reset X check failed");
    end
    if (unknown_samples != 0 || checked_cycles < 4 * CHECK_CYCLES) begin
      unknown_names = "";
      for (int bit_index = CONTROL_BITS - 1; bit_index >= 0; bit_index--) begin
        if (ever_unknown[bit_index]) begin
          unknown_names = {unknown_names, " ", control_name(bit_index)};
        end
      end
      $display("FAIL reset X (%s): %0d unknown samples in %0d trace_clk cycles, unknown after reset:%s",
               order, unknown_samples, checked_cycles, unknown_names);
      $fatal(1, "reset X check failed");
    end
    $display("PASS reset X (%s): %0d control bits known in %0d trace_clk cycles, unknown before reset:%s",
             order, CONTROL_BITS, checked_cycles, unknown_at_start);
    $finish;
  end

endmodule
