// Power-state machine against the state table and transitions of the interface.
module pwr_table (
  input logic clk,
  input logic rst_n,
  input logic prb_pwr_ack,
  input logic pwr_on,
  input logic trace_armed,
  input logic tile_reset_seen
);

  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] WAIT_ACK = 3'd1;
  localparam logic [2:0] SETTLE = 3'd2;
  localparam logic [2:0] RELEASE = 3'd3;
  localparam logic [2:0] ON = 3'd4;
  localparam logic [2:0] POWER_DOWN = 3'd5;
  localparam logic [2:0] WAIT_ACK_LOW = 3'd6;

  logic       prb_pwr_req;
  logic       isolate;
  logic       tile_reset;
  logic [2:0] state;
  logic       ack;
  logic       tiles_on;
  logic       capture_allowed;
  logic       pwr_error;

  // fabric_rst_n stays high and scan_mode low; rst_n is the synchronized fabric reset
  pcn_pwr_ctrl u_pwr_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .bus_rst_n       (1'b1),
    .scan_mode       (1'b0),
    .prb_pwr_ack     (prb_pwr_ack),
    .prb_pwr_req     (prb_pwr_req),
    .pwr_on          (pwr_on),
    .trace_armed     (trace_armed),
    .tile_reset_seen (tile_reset_seen),
    .isolate         (isolate),
    .tile_reset      (tile_reset),
    .state           (state),
    .ack             (ack),
    .tiles_on        (tiles_on),
    .capture_allowed (capture_allowed),
    .pwr_error       (pwr_error)
  );

  // RESET
  // The first cycle resets the machine; checks start on the edge after it.
  logic started = 1'b0;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // STATE TABLE
  always_comb begin
    if (started) begin
      case (state)
        OFF: assert (!prb_pwr_req && isolate && tile_reset);
        WAIT_ACK: assert (prb_pwr_req && isolate && tile_reset);
        SETTLE: assert (prb_pwr_req && isolate && tile_reset);
        RELEASE: assert (prb_pwr_req && !isolate);
        ON: assert (prb_pwr_req && !isolate && !tile_reset);
        POWER_DOWN: assert (prb_pwr_req);
        WAIT_ACK_LOW: assert (!prb_pwr_req && isolate && tile_reset);
        default: assert (1'b0);
      endcase
    end
  end

  // TRANSITIONS
  logic [2:0] state_last;
  logic       ack_last;
  logic       pwr_on_last;
  logic       rst_n_last;
  logic       checked = 1'b0;

  always_ff @(posedge clk) begin
    state_last <= state;
    ack_last <= ack;
    pwr_on_last <= pwr_on;
    rst_n_last <= rst_n;
    checked <= started;
  end

  always_comb begin
    if (checked && rst_n_last && state != state_last) begin
      case (state_last)
        OFF: assert (state == WAIT_ACK);
        WAIT_ACK: assert (state == SETTLE || state == WAIT_ACK_LOW);
        SETTLE: assert (state == RELEASE || state == WAIT_ACK_LOW);
        RELEASE: assert (state == ON || state == WAIT_ACK_LOW);
        ON: assert (state == POWER_DOWN || state == WAIT_ACK_LOW);
        POWER_DOWN: assert (state == WAIT_ACK_LOW);
        WAIT_ACK_LOW: assert (state == OFF);
        default: assert (1'b0);
      endcase
    end
  end

  // PWR.on = 0 ends WAIT_ACK, and SETTLE once the synchronized ack is low
  always_comb begin
    if (checked && rst_n_last) begin
      if (state_last == WAIT_ACK && !pwr_on_last) begin
        assert (state == WAIT_ACK_LOW);
      end
      if (state_last == SETTLE && !pwr_on_last && !ack_last) begin
        assert (state == WAIT_ACK_LOW);
      end
    end
  end

  // REACHED
  always_comb begin
    if (checked && rst_n_last) begin
      cover (state_last == SETTLE && state == WAIT_ACK_LOW);
      cover (state == POWER_DOWN);
    end
  end

endmodule
