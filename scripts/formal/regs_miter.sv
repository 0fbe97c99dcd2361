// Equivalence miter of pcn_regs against a variant that differs only in delay_hold_q.
module regs_miter (
  input logic        clk,
  input logic        bus_rst_n,
  input logic        rst_n,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,
  input logic [2:0]  pwr_state,
  input logic        pwr_ack,
  input logic        tiles_on,
  input logic        capture_allowed,
  input logic        pwr_error,
  input logic        trace_reset,
  input logic        trace_armed,
  input logic        trace_valid,
  input logic        cfg_busy,
  input logic        cmd_ack,
  input logic [31:0] cfg_readback,
  input logic        bist_done_toggle,
  input logic [7:0]  bist_fail_mask
);

  // BUS
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [9:0]  lookup_addr;
  logic        write_en;
  logic [9:0]  write_addr;
  logic [31:0] write_data;

  // ORIGINAL AND VARIANT OUTPUTS
  typedef struct packed {
    logic            lookup_mapped;
    logic            lookup_held;
    logic [31:0]     lookup_data;
    logic            held_okay;
    logic            held_error;
    logic            pwr_on;
    logic            arm;
    logic [7:0]      capture_hold;
    logic            cmd_req;
    logic            cmd_update;
    logic            cmd_bist;
    logic [31:0]     cmd_word;
    logic [7:0]      cmd_mask;
    logic [2:0]      cmd_tile;
    logic            stat_irq;
    logic            stat_bist_done;
    logic            stat_bist_fail;
  } regs_out_t;

  regs_out_t       out_a;
  regs_out_t       out_b;
  logic [7:0][5:0] hold_a;
  logic [7:0][5:0] hold_b;
  logic [223:0]    probe_a;
  logic [223:0]    probe_b;

  // The slave answers from the original copy. The variant sees the same bus, and its own
  // answers are checked equal below, so one slave stands for both.
  pcn_ahb_slave u_slave (
    .clk           (clk),
    .bus_rst_n     (bus_rst_n),
    .rst_n         (rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .lookup_addr   (lookup_addr),
    .lookup_mapped (out_a.lookup_mapped),
    .lookup_held   (out_a.lookup_held),
    .lookup_data   (out_a.lookup_data),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .held_okay     (out_a.held_okay),
    .held_error    (out_a.held_error)
  );

  pcn_regs_original u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_addr      (lookup_addr),
    .lookup_mapped    (out_a.lookup_mapped),
    .lookup_held      (out_a.lookup_held),
    .lookup_data      (out_a.lookup_data),
    .write_en         (write_en),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .held_okay        (out_a.held_okay),
    .held_error       (out_a.held_error),
    .pwr_on           (out_a.pwr_on),
    .pwr_state        (pwr_state),
    .pwr_ack          (pwr_ack),
    .tiles_on         (tiles_on),
    .capture_allowed  (capture_allowed),
    .pwr_error        (pwr_error),
    .trace_reset      (trace_reset),
    .trace_armed      (trace_armed),
    .trace_valid      (trace_valid),
    .cfg_busy         (cfg_busy),
    .arm              (out_a.arm),
    .capture_hold     (out_a.capture_hold),
    .delay_hold       (hold_a),
    .cmd_req          (out_a.cmd_req),
    .cmd_update       (out_a.cmd_update),
    .cmd_bist         (out_a.cmd_bist),
    .cmd_word         (out_a.cmd_word),
    .cmd_mask         (out_a.cmd_mask),
    .cmd_tile         (out_a.cmd_tile),
    .cmd_ack          (cmd_ack),
    .cfg_readback     (cfg_readback),
    .bist_done_toggle (bist_done_toggle),
    .bist_fail_mask   (bist_fail_mask),
    .stat_irq         (out_a.stat_irq),
    .stat_bist_done   (out_a.stat_bist_done),
    .stat_bist_fail   (out_a.stat_bist_fail),
    .state_probe      (probe_a)
  );

  pcn_regs_variant u_variant (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_addr      (lookup_addr),
    .lookup_mapped    (out_b.lookup_mapped),
    .lookup_held      (out_b.lookup_held),
    .lookup_data      (out_b.lookup_data),
    .write_en         (write_en),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .held_okay        (out_b.held_okay),
    .held_error       (out_b.held_error),
    .pwr_on           (out_b.pwr_on),
    .pwr_state        (pwr_state),
    .pwr_ack          (pwr_ack),
    .tiles_on         (tiles_on),
    .capture_allowed  (capture_allowed),
    .pwr_error        (pwr_error),
    .trace_reset      (trace_reset),
    .trace_armed      (trace_armed),
    .trace_valid      (trace_valid),
    .cfg_busy         (cfg_busy),
    .arm              (out_b.arm),
    .capture_hold     (out_b.capture_hold),
    .delay_hold       (hold_b),
    .cmd_req          (out_b.cmd_req),
    .cmd_update       (out_b.cmd_update),
    .cmd_bist         (out_b.cmd_bist),
    .cmd_word         (out_b.cmd_word),
    .cmd_mask         (out_b.cmd_mask),
    .cmd_tile         (out_b.cmd_tile),
    .cmd_ack          (cmd_ack),
    .cfg_readback     (cfg_readback),
    .bist_done_toggle (bist_done_toggle),
    .bist_fail_mask   (bist_fail_mask),
    .stat_irq         (out_b.stat_irq),
    .stat_bist_done   (out_b.stat_bist_done),
    .stat_bist_fail   (out_b.stat_bist_fail),
    .state_probe      (probe_b)
  );

  // ARM WINDOW
  // delay_hold is compared only from the edge on which ARM rises until the ARM write ends.
  // pcn_capture_ctrl samples it once per arm, on the third trace_clk edge after that fabric
  // edge (at most 3 ns), so the sample falls inside the first fabric_clk cycle of the window.
  logic started = 1'b0;
  logic arm_before = 1'b0;
  logic window_q = 1'b0;
  logic in_window;

  assign in_window = (started && out_a.arm && !arm_before) || window_q;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    arm_before <= out_a.arm;
    window_q <= in_window && !hreadyout;
  end

  // CHECKS
  always_comb begin
    if (!started) begin
      assume (!bus_rst_n && !rst_n);
      assume (probe_a == probe_b);
      assume (hold_a == hold_b);
    end
    assert (out_a == out_b);
    assert (probe_a == probe_b);
    if (in_window) begin
      assert (hold_a == hold_b);
    end
    cover (started && out_a.arm && !arm_before && hold_a != '0);
    cover (hold_a != hold_b);
  end

endmodule
