// Amberjack-PCN top level, eight concentrator tiles with their delay lines, register file and power control.
module pcn_top (
  input  logic          trace_clk,
  input  logic          fabric_clk,
  input  logic          trace_rst_n,
  /* verilator lint_off SYNCASYNCNET */
  input  logic          fabric_rst_n,  // the AHB slave takes it synchronously, the synchronizers asynchronously
  /* verilator lint_on SYNCASYNCNET */
  input  logic [8191:0] probe,
  output logic [511:0]  trace_lane,
  output logic          trace_valid,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    ahb_hburst,   // bursts are taken as single transfers
  input  logic [3:0]    ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,
  output logic          prb_pwr_req,
  input  logic          prb_pwr_ack,
  output logic          stat_irq,
  output logic          stat_bist_done,
  output logic          stat_bist_fail,
  input  logic          scan_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [32:0]   scan_in,       // bit 32 starts the fabric_clk chain, stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [32:0]   scan_out
);

  // RESET SYNCHRONIZERS
  logic trace_rst_sync_n;
  logic fabric_rst_sync_n;
  logic fabric_rst_trace_n;   // fabric reset as seen on trace_clk
  logic trace_ctrl_rst_n;

  pcn_reset_sync u_trace_rst_sync (
    .clk       (trace_clk),
    .rst_n_in  (trace_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (trace_rst_sync_n)
  );

  pcn_reset_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_rst_sync_n)
  );

  pcn_reset_sync u_fabric_rst_trace_sync (
    .clk       (trace_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_rst_trace_n)
  );

  assign trace_ctrl_rst_n = trace_rst_sync_n && fabric_rst_trace_n;

  // TRACE-RESET FLAG
  // The flag is asserted without a clock edge and passes two more flops. Everything the fabric
  // waits on from the trace side crosses with three stages, so the flag always arrives first
  // and a trace reset is never taken for an acknowledge or a BIST result.
  logic trace_rst_fabric_n;
  logic trace_running;
  logic trace_reset_flag;

  pcn_reset_sync u_trace_flag_sync (
    .clk       (fabric_clk),
    .rst_n_in  (trace_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (trace_rst_fabric_n)
  );

  pcn_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_trace_flag_delay (
    .clk (fabric_clk),
    .d   (trace_rst_fabric_n),
    .q   (trace_running)
  );

  assign trace_reset_flag = !trace_running;

  // AHB SLAVE
  logic [9:0]  lookup_addr;
  logic        lookup_mapped;
  logic        lookup_held;
  logic [31:0] lookup_data;
  logic        write_en;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic        held_okay;
  logic        held_error;

  pcn_ahb_slave u_ahb_slave (
    .clk           (fabric_clk),
    .bus_rst_n     (fabric_rst_n),
    .rst_n         (fabric_rst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .lookup_addr   (lookup_addr),
    .lookup_mapped (lookup_mapped),
    .lookup_held   (lookup_held),
    .lookup_data   (lookup_data),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .held_okay     (held_okay),
    .held_error    (held_error)
  );

  // TRACE-TO-FABRIC CROSSINGS
  logic            armed;
  logic            armed_fabric;
  logic [7:0]      tile_rst_n_q;
  logic            tile_released_fabric;
  logic            tile_reset_seen;
  logic            cmd_ack;
  logic            cmd_ack_fabric;
  logic            bist_done_toggle;
  logic            bist_done_fabric;
  logic            cfg_busy;
  logic            cfg_busy_fabric;
  logic            trace_valid_fabric;

  pcn_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_handshake_sync (
    .clk (fabric_clk),
    .d   ({armed, tile_rst_n_q[0], cmd_ack, bist_done_toggle}),
    .q   ({armed_fabric, tile_released_fabric, cmd_ack_fabric, bist_done_fabric})
  );

  assign tile_reset_seen = !tile_released_fabric;

  pcn_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_status_sync (
    .clk (fabric_clk),
    .d   ({cfg_busy, trace_valid}),
    .q   ({cfg_busy_fabric, trace_valid_fabric})
  );

  // POWER CONTROL
  logic       pwr_on;
  logic       isolate;
  logic       tile_reset;
  logic [2:0] pwr_state;
  logic       pwr_ack;
  logic       tiles_on;
  logic       capture_allowed;
  logic       pwr_error;

  pcn_pwr_ctrl u_pwr_ctrl (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_sync_n),
    .bus_rst_n       (fabric_rst_n),
    .scan_mode       (scan_mode),
    .prb_pwr_ack     (prb_pwr_ack),
    .prb_pwr_req     (prb_pwr_req),
    .pwr_on          (pwr_on),
    .trace_armed     (armed_fabric),
    .tile_reset_seen (tile_reset_seen),
    .isolate         (isolate),
    .tile_reset      (tile_reset),
    .state           (pwr_state),
    .ack             (pwr_ack),
    .tiles_on        (tiles_on),
    .capture_allowed (capture_allowed),
    .pwr_error       (pwr_error)
  );

  // REGISTER FILE
  logic            arm;
  logic [7:0]      capture_hold;
  logic [7:0][5:0] delay_hold;
  logic            cmd_req;
  logic            cmd_update;
  logic            cmd_bist;
  logic [31:0]     cmd_word;
  logic [7:0]      cmd_mask;
  logic [2:0]      cmd_tile;
  logic [31:0]     cfg_readback;
  logic [7:0]      bist_fail_mask;

  pcn_regs u_regs (
    .clk              (fabric_clk),
    .rst_n            (fabric_rst_sync_n),
    .lookup_addr      (lookup_addr),
    .lookup_mapped    (lookup_mapped),
    .lookup_held      (lookup_held),
    .lookup_data      (lookup_data),
    .write_en         (write_en),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .held_okay        (held_okay),
    .held_error       (held_error),
    .pwr_on           (pwr_on),
    .pwr_state        (pwr_state),
    .pwr_ack          (pwr_ack),
    .tiles_on         (tiles_on),
    .capture_allowed  (capture_allowed),
    .pwr_error        (pwr_error),
    .trace_reset      (trace_reset_flag),
    .trace_armed      (armed_fabric),
    .trace_valid      (trace_valid_fabric),
    .cfg_busy         (cfg_busy_fabric),
    .arm              (arm),
    .capture_hold     (capture_hold),
    .delay_hold       (delay_hold),
    .cmd_req          (cmd_req),
    .cmd_update       (cmd_update),
    .cmd_bist         (cmd_bist),
    .cmd_word         (cmd_word),
    .cmd_mask         (cmd_mask),
    .cmd_tile         (cmd_tile),
    .cmd_ack          (cmd_ack_fabric),
    .cfg_readback     (cfg_readback),
    .bist_done_toggle (bist_done_fabric),
    .bist_fail_mask   (bist_fail_mask),
    .stat_irq         (stat_irq),
    .stat_bist_done   (stat_bist_done),
    .stat_bist_fail   (stat_bist_fail)
  );

  // FABRIC-TO-TRACE LEVELS
  logic isolated;
  logic tile_reset_trace;

  pcn_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_power_sync (
    .clk (trace_clk),
    .d   ({isolate, tile_reset}),
    .q   ({isolated, tile_reset_trace})
  );

  // TILE RESETS
  // Every tile takes its reset from its own flop. The flops carry keep because synthesis
  // would otherwise merge the eight identical flops into one.
  logic tile_rst_n_next;

  assign tile_rst_n_next = trace_rst_sync_n && !tile_reset_trace;

  for (genvar t = 0; t < 8; t++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge trace_clk) begin
      tile_rst_n_q[t] <= tile_rst_n_next;
    end
  end

  // CAPTURE CONTROL
  logic [7:0]      capture_en;
  logic [7:0][5:0] delay;
  logic [5:0]      max_delay;

  pcn_capture_ctrl u_capture_ctrl (
    .clk          (trace_clk),
    .rst_n        (trace_ctrl_rst_n),
    .arm          (arm),
    .capture_hold (capture_hold),
    .delay_hold   (delay_hold),
    .isolated     (isolated),
    .armed        (armed),
    .capture_en   (capture_en),
    .delay        (delay),
    .max_delay    (max_delay)
  );

  // CONFIGURATION ENGINE
  logic [7:0] tile_cfg_out;
  logic       cfg_in;
  logic [7:0] cfg_shift;
  logic [7:0] cfg_update;
  logic       bist_start;
  logic       bist_busy;

  pcn_cfg_engine u_cfg_engine (
    .clk        (trace_clk),
    .rst_n      (trace_ctrl_rst_n),
    .cmd_req    (cmd_req),
    .cmd_update (cmd_update),
    .cmd_bist   (cmd_bist),
    .cmd_word   (cmd_word),
    .cmd_mask   (cmd_mask),
    .cmd_tile   (cmd_tile),
    .cmd_ack    (cmd_ack),
    .busy       (cfg_busy),
    .delay      (delay),
    .cfg_out    (tile_cfg_out),
    .cfg_in     (cfg_in),
    .cfg_shift  (cfg_shift),
    .cfg_update (cfg_update),
    .readback   (cfg_readback),
    .bist_start (bist_start),
    .bist_busy  (bist_busy)
  );

  // TILES
  logic [7:0][63:0] tile_lane_raw;
  logic [7:0]       tile_cfg_out_raw;
  logic [7:0][3:0]  tile_scan_out_raw;

  pcn_tile u_tile_0 (
    .trace_clk   (trace_clk),
    .trace_rst_n (tile_rst_n_q[0]),
    .probe       (probe[1023:0]),
    .lane        (tile_lane_raw[0]),
    .cfg_shift   (cfg_shift[0]),
    .cfg_in      (cfg_in),
    .cfg_update  (cfg_update[0]),
    .cfg_out     (tile_cfg_out_raw[0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (tile_scan_out_raw[0])
  );

  pcn_tile u_tile_1 (
    .trace_clk   (trace_clk),
    .trace_rst_n (tile_rst_n_q[1]),
    .probe       (probe[2047:1024]),
    .lane        (tile_lane_raw[1]),
    .cfg_shift   (cfg_shift[1]),
    .cfg_in      (cfg_in),
    .cfg_update  (cfg_update[1]),
    .cfg_out     (tile_cfg_out_raw[1]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (tile_scan_out_raw[1])
  );

  pcn_tile u_tile_2 (
    .trace_clk   (trace_clk),
    .trace_rst_n (tile_rst_n_q[2]),
    .probe       (probe[3071:2048]),
    .lane        (tile_lane_raw[2]),
    .cfg_shift   (cfg_shift[2]),
    .cfg_in      (cfg_in),
    .cfg_update  (cfg_update[2]),
    .cfg_out     (tile_cfg_out_raw[2]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (tile_scan_out_raw[2])
  );

  pcn_tile u_tile_3 (
    .trace_clk   (trace_clk),
    .trace_rst_n (tile_rst_n_q[3]),
    .probe       (probe[4095:3072]),
    .lane        (tile_lane_raw[3]),
    .cfg_shift   (cfg_shift[3]),
    .cfg_in      (cfg_in),
    .cfg_update  (cfg_update[3]),
    .cfg_out     (tile_cfg_out_raw[3]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (tile_scan_out_raw[3])
  );

  pcn_tile u_tile_4 (
    .trace_clk   (trace_clk),
    .trace_rst_n (tile_rst_n_q[4]),
    .probe       (probe[5119:4096]),
    .lane        (tile_lane_raw[4]),
    .cfg_shift   (cfg_shift[4]),
    .cfg_in      (cfg_in),
    .cfg_update  (cfg_update[4]),
    .cfg_out     (tile_cfg_out_raw[4]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (tile_scan_out_raw[4])
  );

  pcn_tile u_tile_5 (
    .trace_clk   (trace_clk),
    .trace_rst_n (tile_rst_n_q[5]),
    .probe       (probe[6143:5120]),
    .lane        (tile_lane_raw[5]),
    .cfg_shift   (cfg_shift[5]),
    .cfg_in      (cfg_in),
    .cfg_update  (cfg_update[5]),
    .cfg_out     (tile_cfg_out_raw[5]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (tile_scan_out_raw[5])
  );

  pcn_tile u_tile_6 (
    .trace_clk   (trace_clk),
    .trace_rst_n (tile_rst_n_q[6]),
    .probe       (probe[7167:6144]),
    .lane        (tile_lane_raw[6]),
    .cfg_shift   (cfg_shift[6]),
    .cfg_in      (cfg_in),
    .cfg_update  (cfg_update[6]),
    .cfg_out     (tile_cfg_out_raw[6]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (tile_scan_out_raw[6])
  );

  pcn_tile u_tile_7 (
    .trace_clk   (trace_clk),
    .trace_rst_n (tile_rst_n_q[7]),
    .probe       (probe[8191:7168]),
    .lane        (tile_lane_raw[7]),
    .cfg_shift   (cfg_shift[7]),
    .cfg_in      (cfg_in),
    .cfg_update  (cfg_update[7]),
    .cfg_out     (tile_cfg_out_raw[7]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (tile_scan_out_raw[7])
  );

  // ISOLATION CLAMPS
  localparam int CLAMP_WIDTH = 64 + 1 + 4;

  logic             clamp_pass;
  logic [7:0][63:0] tile_lane;
  logic [7:0][3:0]  tile_scan_out;

  assign clamp_pass = !isolate;

  pcn_iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp_0 (
    .pass     (clamp_pass),
    .data_in  ({tile_lane_raw[0], tile_cfg_out_raw[0], tile_scan_out_raw[0]}),
    .data_out ({tile_lane[0], tile_cfg_out[0], tile_scan_out[0]})
  );

  pcn_iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp_1 (
    .pass     (clamp_pass),
    .data_in  ({tile_lane_raw[1], tile_cfg_out_raw[1], tile_scan_out_raw[1]}),
    .data_out ({tile_lane[1], tile_cfg_out[1], tile_scan_out[1]})
  );

  pcn_iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp_2 (
    .pass     (clamp_pass),
    .data_in  ({tile_lane_raw[2], tile_cfg_out_raw[2], tile_scan_out_raw[2]}),
    .data_out ({tile_lane[2], tile_cfg_out[2], tile_scan_out[2]})
  );

  pcn_iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp_3 (
    .pass     (clamp_pass),
    .data_in  ({tile_lane_raw[3], tile_cfg_out_raw[3], tile_scan_out_raw[3]}),
    .data_out ({tile_lane[3], tile_cfg_out[3], tile_scan_out[3]})
  );

  pcn_iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp_4 (
    .pass     (clamp_pass),
    .data_in  ({tile_lane_raw[4], tile_cfg_out_raw[4], tile_scan_out_raw[4]}),
    .data_out ({tile_lane[4], tile_cfg_out[4], tile_scan_out[4]})
  );

  pcn_iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp_5 (
    .pass     (clamp_pass),
    .data_in  ({tile_lane_raw[5], tile_cfg_out_raw[5], tile_scan_out_raw[5]}),
    .data_out ({tile_lane[5], tile_cfg_out[5], tile_scan_out[5]})
  );

  pcn_iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp_6 (
    .pass     (clamp_pass),
    .data_in  ({tile_lane_raw[6], tile_cfg_out_raw[6], tile_scan_out_raw[6]}),
    .data_out ({tile_lane[6], tile_cfg_out[6], tile_scan_out[6]})
  );

  pcn_iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp_7 (
    .pass     (clamp_pass),
    .data_in  ({tile_lane_raw[7], tile_cfg_out_raw[7], tile_scan_out_raw[7]}),
    .data_out ({tile_lane[7], tile_cfg_out[7], tile_scan_out[7]})
  );

  // The fabric_clk chain has no tile segment, so its output is driven only once the flow stitches it.
  assign scan_out = {1'b0, tile_scan_out};

  // MEMORY BIST
  logic       bist_en;
  logic       bist_wen;
  logic [5:0] bist_waddr;
  logic       bist_wbit;
  logic       bist_ren;
  logic [5:0] bist_raddr;
  logic       bist_cmp_en;
  logic       bist_expect_bit;
  logic       bist_clear;
  logic [7:0] bist_fail;

  pcn_mbist u_mbist (
    .clk             (trace_clk),
    .rst_n           (trace_ctrl_rst_n),
    .start           (bist_start),
    .busy            (bist_busy),
    .done_toggle     (bist_done_toggle),
    .fail_mask       (bist_fail_mask),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_waddr      (bist_waddr),
    .bist_wbit       (bist_wbit),
    .bist_ren        (bist_ren),
    .bist_raddr      (bist_raddr),
    .bist_cmp_en     (bist_cmp_en),
    .bist_expect_bit (bist_expect_bit),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // DELAY LINES
  logic [7:0][63:0] delayed_lane;

  pcn_delay_line u_delay_line_0 (
    .clk             (trace_clk),
    .rst_n           (trace_rst_sync_n),
    .scan_en         (scan_en),
    .lane_in         (tile_lane[0]),
    .capture_en      (capture_en[0]),
    .delay           (delay[0]),
    .isolated        (isolated),
    .lane_out        (delayed_lane[0]),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_waddr      (bist_waddr),
    .bist_wbit       (bist_wbit),
    .bist_ren        (bist_ren),
    .bist_raddr      (bist_raddr),
    .bist_cmp_en     (bist_cmp_en),
    .bist_expect_bit (bist_expect_bit),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[0])
  );

  pcn_delay_line u_delay_line_1 (
    .clk             (trace_clk),
    .rst_n           (trace_rst_sync_n),
    .scan_en         (scan_en),
    .lane_in         (tile_lane[1]),
    .capture_en      (capture_en[1]),
    .delay           (delay[1]),
    .isolated        (isolated),
    .lane_out        (delayed_lane[1]),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_waddr      (bist_waddr),
    .bist_wbit       (bist_wbit),
    .bist_ren        (bist_ren),
    .bist_raddr      (bist_raddr),
    .bist_cmp_en     (bist_cmp_en),
    .bist_expect_bit (bist_expect_bit),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[1])
  );

  pcn_delay_line u_delay_line_2 (
    .clk             (trace_clk),
    .rst_n           (trace_rst_sync_n),
    .scan_en         (scan_en),
    .lane_in         (tile_lane[2]),
    .capture_en      (capture_en[2]),
    .delay           (delay[2]),
    .isolated        (isolated),
    .lane_out        (delayed_lane[2]),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_waddr      (bist_waddr),
    .bist_wbit       (bist_wbit),
    .bist_ren        (bist_ren),
    .bist_raddr      (bist_raddr),
    .bist_cmp_en     (bist_cmp_en),
    .bist_expect_bit (bist_expect_bit),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[2])
  );

  pcn_delay_line u_delay_line_3 (
    .clk             (trace_clk),
    .rst_n           (trace_rst_sync_n),
    .scan_en         (scan_en),
    .lane_in         (tile_lane[3]),
    .capture_en      (capture_en[3]),
    .delay           (delay[3]),
    .isolated        (isolated),
    .lane_out        (delayed_lane[3]),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_waddr      (bist_waddr),
    .bist_wbit       (bist_wbit),
    .bist_ren        (bist_ren),
    .bist_raddr      (bist_raddr),
    .bist_cmp_en     (bist_cmp_en),
    .bist_expect_bit (bist_expect_bit),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[3])
  );

  pcn_delay_line u_delay_line_4 (
    .clk             (trace_clk),
    .rst_n           (trace_rst_sync_n),
    .scan_en         (scan_en),
    .lane_in         (tile_lane[4]),
    .capture_en      (capture_en[4]),
    .delay           (delay[4]),
    .isolated        (isolated),
    .lane_out        (delayed_lane[4]),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_waddr      (bist_waddr),
    .bist_wbit       (bist_wbit),
    .bist_ren        (bist_ren),
    .bist_raddr      (bist_raddr),
    .bist_cmp_en     (bist_cmp_en),
    .bist_expect_bit (bist_expect_bit),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[4])
  );

  pcn_delay_line u_delay_line_5 (
    .clk             (trace_clk),
    .rst_n           (trace_rst_sync_n),
    .scan_en         (scan_en),
    .lane_in         (tile_lane[5]),
    .capture_en      (capture_en[5]),
    .delay           (delay[5]),
    .isolated        (isolated),
    .lane_out        (delayed_lane[5]),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_waddr      (bist_waddr),
    .bist_wbit       (bist_wbit),
    .bist_ren        (bist_ren),
    .bist_raddr      (bist_raddr),
    .bist_cmp_en     (bist_cmp_en),
    .bist_expect_bit (bist_expect_bit),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[5])
  );

  pcn_delay_line u_delay_line_6 (
    .clk             (trace_clk),
    .rst_n           (trace_rst_sync_n),
    .scan_en         (scan_en),
    .lane_in         (tile_lane[6]),
    .capture_en      (capture_en[6]),
    .delay           (delay[6]),
    .isolated        (isolated),
    .lane_out        (delayed_lane[6]),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_waddr      (bist_waddr),
    .bist_wbit       (bist_wbit),
    .bist_ren        (bist_ren),
    .bist_raddr      (bist_raddr),
    .bist_cmp_en     (bist_cmp_en),
    .bist_expect_bit (bist_expect_bit),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[6])
  );

  pcn_delay_line u_delay_line_7 (
    .clk             (trace_clk),
    .rst_n           (trace_rst_sync_n),
    .scan_en         (scan_en),
    .lane_in         (tile_lane[7]),
    .capture_en      (capture_en[7]),
    .delay           (delay[7]),
    .isolated        (isolated),
    .lane_out        (delayed_lane[7]),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_waddr      (bist_waddr),
    .bist_wbit       (bist_wbit),
    .bist_ren        (bist_ren),
    .bist_raddr      (bist_raddr),
    .bist_cmp_en     (bist_cmp_en),
    .bist_expect_bit (bist_expect_bit),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[7])
  );

  // LANE OUTPUT
  pcn_lane_out u_lane_out (
    .clk         (trace_clk),
    .rst_n       (trace_rst_sync_n),
    .lane_in     (delayed_lane),
    .armed       (armed),
    .capture_en  (capture_en),
    .max_delay   (max_delay),
    .isolated    (isolated),
    .trace_lane  (trace_lane),
    .trace_valid (trace_valid)
  );

endmodule
