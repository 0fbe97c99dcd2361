// Trace end of the command handshake, running configuration words, updates and BIST starts in order.
module pcn_cfg_engine (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cmd_req,       // fabric toggle
  input  logic            cmd_update,    // held with cmd_req
  input  logic            cmd_bist,
  input  logic [31:0]     cmd_word,
  input  logic [7:0]      cmd_mask,
  input  logic [2:0]      cmd_tile,
  output logic            cmd_ack,
  output logic            busy,
  input  logic [7:0][5:0] delay,         // delays sampled at the last arm
  input  logic [7:0]      cfg_out,       // clamped
  output logic            cfg_in,
  output logic [7:0]      cfg_shift,
  output logic [7:0]      cfg_update,
  output logic [31:0]     readback,
  output logic            bist_start,
  input  logic            bist_busy
);

  // REQUEST SYNCHRONIZER
  logic req_sync;
  logic ack_q;
  logic pending;

  pcn_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_req_sync (
    .clk (clk),
    .d   (cmd_req),
    .q   (req_sync)
  );

  assign pending = req_sync ^ ack_q;

  // STATE CODES
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SHIFT = 3'd1;
  localparam logic [2:0] FINISH = 3'd2;
  localparam logic [2:0] UPDATE_PAIR = 3'd3;
  localparam logic [2:0] UPDATE_MAX = 3'd4;
  localparam logic [2:0] UPDATE_OFFSET = 3'd5;
  localparam logic [2:0] UPDATE_RUN = 3'd6;
  localparam logic [2:0] BIST_WAIT = 3'd7;

  localparam logic [5:0] LAST_BIT = 6'd31;

  // LARGEST UPDATED DELAY
  function automatic logic [5:0] larger(logic [5:0] a, logic [5:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [7:0]      mask_q;
  logic [7:0][5:0] masked_delay;
  logic [3:0][5:0] pair_max_q;
  logic [5:0]      max_q;
  logic [7:0][5:0] offset_q;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      masked_delay[t] = mask_q[t] ? delay[t] : 6'd0;
    end
  end

  // SEQUENCER
  logic [2:0]  state;
  logic [5:0]  count_q;
  logic [31:0] word_q;
  logic [2:0]  tile_q;
  logic        busy_q;
  logic        cfg_in_q;
  logic [7:0]  cfg_shift_q;
  logic [7:0]  cfg_update_q;
  logic        shifting_q;
  logic        bist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_q <= 1'b0;
      busy_q <= 1'b0;
      count_q <= '0;
      mask_q <= '0;
      tile_q <= '0;
      cfg_shift_q <= '0;
      cfg_update_q <= '0;
      shifting_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      cfg_shift_q <= '0;
      cfg_update_q <= '0;
      shifting_q <= 1'b0;
      bist_start_q <= 1'b0;
      case (state)
        IDLE: begin
          if (pending) begin
            busy_q <= 1'b1;
            mask_q <= cmd_mask;
            tile_q <= cmd_tile;
            count_q <= '0;
            if (cmd_bist) begin
              bist_start_q <= 1'b1;
              state <= BIST_WAIT;
            end else if (cmd_update) begin
              state <= UPDATE_PAIR;
            end else begin
              state <= SHIFT;
            end
          end
        end
        SHIFT: begin
          cfg_shift_q <= mask_q;
          shifting_q <= 1'b1;
          count_q <= count_q + 6'd1;
          if (count_q == LAST_BIT) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          ack_q <= !ack_q;
          busy_q <= 1'b0;
          state <= IDLE;
        end
        UPDATE_PAIR: begin
          state <= UPDATE_MAX;
        end
        UPDATE_MAX: begin
          state <= UPDATE_OFFSET;
        end
        UPDATE_OFFSET: begin
          state <= UPDATE_RUN;
        end
        UPDATE_RUN: begin
          for (int t = 0; t < 8; t++) begin
            cfg_update_q[t] <= mask_q[t] && (count_q == offset_q[t]);
          end
          count_q <= count_q + 6'd1;
          if (count_q == max_q) begin
            state <= FINISH;
          end
        end
        BIST_WAIT: begin
          if (bist_busy) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // UPDATE OFFSETS
  // Tile t is updated max - delay[t] cycles after the first UPDATE_RUN edge. Every updated tile
  // then changes selection on the same output word.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_max_q[pair] <= larger(masked_delay[2 * pair], masked_delay[2 * pair + 1]);
    end
    max_q <= larger(larger(pair_max_q[0], pair_max_q[1]), larger(pair_max_q[2], pair_max_q[3]));
    for (int t = 0; t < 8; t++) begin
      offset_q[t] <= max_q - delay[t];
    end
  end

  // SHIFT DATA
  always_ff @(posedge clk) begin
    if ((state == IDLE) && pending) begin
      word_q <= cmd_word;
    end else if (state == SHIFT) begin
      cfg_in_q <= word_q[31];
      word_q <= {word_q[30:0], 1'b0};
    end
  end

  // READ-BACK
  // The read-back tile loses its top chain bit on every shifting edge, and the same edge
  // takes that bit in here.
  logic [31:0] readback_q;

  always_ff @(posedge clk) begin
    if (shifting_q) begin
      readback_q <= {readback_q[30:0], cfg_out[tile_q]};
    end
  end

  // OUTPUTS
  assign cmd_ack = ack_q;
  assign busy = busy_q;
  assign cfg_in = cfg_in_q;
  assign cfg_shift = cfg_shift_q;
  assign cfg_update = cfg_update_q;
  assign readback = readback_q;
  assign bist_start = bist_start_q;

endmodule
