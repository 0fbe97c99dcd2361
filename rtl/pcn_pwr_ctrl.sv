// Power-state machine for VDD_PRB, driving the supply request, the isolation enable and the tile reset.
module pcn_pwr_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bus_rst_n,         // fabric_rst_n as it arrives
  input  logic       scan_mode,
  input  logic       prb_pwr_ack,
  output logic       prb_pwr_req,
  input  logic       pwr_on,
  input  logic       trace_armed,       // synchronized
  input  logic       tile_reset_seen,   // synchronized
  output logic       isolate,
  output logic       tile_reset,
  output logic [2:0] state,
  output logic       ack,
  output logic       tiles_on,
  output logic       capture_allowed,
  output logic       pwr_error
);

  // STATE CODES
  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] WAIT_ACK = 3'd1;
  localparam logic [2:0] SETTLE = 3'd2;
  localparam logic [2:0] RELEASE = 3'd3;
  localparam logic [2:0] ON = 3'd4;
  localparam logic [2:0] POWER_DOWN = 3'd5;
  localparam logic [2:0] WAIT_ACK_LOW = 3'd6;

  localparam logic [5:0] SETTLE_LAST = 6'd63;

  // ACK SYNCHRONIZER
  logic ack_sync;

  pcn_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk (clk),
    .d   (prb_pwr_ack),
    .q   (ack_sync)
  );

  // NEXT STATE
  logic [2:0] state_q;
  logic [2:0] state_next;
  logic [5:0] settle_q;
  logic [5:0] settle_next;
  logic       iso_q;
  logic       iso_next;
  logic       req_q;
  logic       req_next;
  logic       tile_reset_q;
  logic       tile_reset_next;
  logic       fault;

  assign fault = ((state_q == RELEASE) || (state_q == ON)) && !ack_sync;

  always_comb begin
    state_next = state_q;
    settle_next = settle_q;
    iso_next = iso_q;
    req_next = req_q;
    tile_reset_next = tile_reset_q;
    case (state_q)
      OFF: begin
        if (pwr_on && !ack_sync) begin
          state_next = WAIT_ACK;
          req_next = 1'b1;
        end
      end
      WAIT_ACK: begin
        if (!pwr_on) begin
          state_next = WAIT_ACK_LOW;
          req_next = 1'b0;
        end else if (ack_sync) begin
          state_next = SETTLE;
          settle_next = '0;
        end
      end
      SETTLE: begin
        // A lost ack restarts the count. With PWR.on = 0 it ends the power-up as in
        // WAIT_ACK, since the rail may never come back.
        if (!ack_sync && !pwr_on) begin
          state_next = WAIT_ACK_LOW;
          req_next = 1'b0;
        end else if (!ack_sync) begin
          settle_next = '0;
        end else if (settle_q == SETTLE_LAST) begin
          state_next = RELEASE;
          iso_next = 1'b0;
        end else begin
          settle_next = settle_q + 6'd1;
        end
      end
      RELEASE: begin
        if (tile_reset_q) begin
          tile_reset_next = 1'b0;
        end else if (!tile_reset_seen) begin
          state_next = ON;
        end
      end
      ON: begin
        if (!pwr_on) begin
          state_next = POWER_DOWN;
        end
      end
      POWER_DOWN: begin
        if (!tile_reset_q) begin
          tile_reset_next = !trace_armed;
        end else if (tile_reset_seen) begin
          if (!iso_q) begin
            iso_next = 1'b1;
          end else begin
            state_next = WAIT_ACK_LOW;
            req_next = 1'b0;
          end
        end
      end
      WAIT_ACK_LOW: begin
        if (!ack_sync) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase

    if (fault) begin
      state_next = WAIT_ACK_LOW;
      iso_next = 1'b1;
      req_next = 1'b0;
      tile_reset_next = 1'b1;
    end

    if (!rst_n) begin
      state_next = OFF;
      settle_next = '0;
      iso_next = 1'b1;
      req_next = 1'b0;
      tile_reset_next = 1'b1;
    end
  end

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    state_q <= state_next;
    settle_q <= settle_next;
    tile_reset_q <= tile_reset_next;
  end

  // Isolation and the request are also forced from fabric_rst_n without a clock edge, so that
  // the tiles are clamped and the supply request drops the moment reset is asserted.
  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      iso_q <= 1'b1;
    end else begin
      iso_q <= iso_next;
    end
  end

  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= req_next;
    end
  end

  // OUTPUTS
  assign prb_pwr_req = req_q | scan_mode;
  assign isolate = scan_mode ? !prb_pwr_ack : iso_q;
  assign tile_reset = tile_reset_q;
  assign state = state_q;
  assign ack = ack_sync;
  assign tiles_on = (state_q == ON) && ack_sync;
  assign capture_allowed = tiles_on && pwr_on;
  assign pwr_error = fault;

endmodule
