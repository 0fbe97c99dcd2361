// Register map, arm and BIST state and the checks on writes that cross to the trace side, behind pcn_ahb_slave.
module pcn_regs (
  input  logic            clk,
  input  logic            rst_n,
  // BUS
  input  logic [9:0]      lookup_addr,      // word address
  output logic            lookup_mapped,
  output logic            lookup_held,      // writes wait for the trace side
  output logic [31:0]     lookup_data,
  input  logic            write_en,
  input  logic [9:0]      write_addr,
  input  logic [31:0]     write_data,
  output logic            held_okay,
  output logic            held_error,
  // POWER
  output logic            pwr_on,
  input  logic [2:0]      pwr_state,
  input  logic            pwr_ack,
  input  logic            tiles_on,
  input  logic            capture_allowed,
  input  logic            pwr_error,
  // TRACE-SIDE STATUS
  input  logic            trace_reset,
  input  logic            trace_armed,
  input  logic            trace_valid,
  input  logic            cfg_busy,
  // ARM
  output logic            arm,
  output logic [7:0]      capture_hold,
  output logic [7:0][5:0] delay_hold,
  // COMMANDS
  output logic            cmd_req,
  output logic            cmd_update,
  output logic            cmd_bist,
  output logic [31:0]     cmd_word,
  output logic [7:0]      cmd_mask,
  output logic [2:0]      cmd_tile,
  input  logic            cmd_ack,
  input  logic [31:0]     cfg_readback,
  // BIST
  input  logic            bist_done_toggle,
  input  logic [7:0]      bist_fail_mask,
  // STATUS PINS
  output logic            stat_irq,
  output logic            stat_bist_done,
  output logic            stat_bist_fail
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_STATUS = 10'd1;
  localparam logic [9:0] ADDR_PWR = 10'd2;
  localparam logic [9:0] ADDR_ARM = 10'd3;
  localparam logic [9:0] ADDR_CAPTURE_EN = 10'd4;
  localparam logic [9:0] ADDR_BIST_START = 10'd5;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'd6;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'd7;
  localparam logic [9:0] ADDR_DELAY = 10'd8;
  localparam logic [9:0] ADDR_CFG_CTRL = 10'd16;
  localparam logic [9:0] ADDR_CFG_DATA = 10'd17;
  localparam logic [9:0] ADDR_CFG_UPDATE = 10'd18;
  localparam logic [9:0] ADDR_CFG_READBACK = 10'd19;

  localparam logic [31:0] ID_VALUE = 32'h50434E01;

  // IRQ BITS
  localparam int IRQ_PWR_ERROR = 0;
  localparam int IRQ_BIST_DONE = 1;
  localparam int IRQ_ARM_REFUSED = 2;
  localparam int IRQ_BIST_REFUSED = 3;
  localparam int IRQ_CFG_REFUSED = 4;

  // HELD-WRITE TARGETS
  localparam logic [1:0] TARGET_ARM = 2'd0;
  localparam logic [1:0] TARGET_BIST = 2'd1;
  localparam logic [1:0] TARGET_DATA = 2'd2;
  localparam logic [1:0] TARGET_UPDATE = 2'd3;

  // ADDRESS CLASSES
  function automatic logic is_held(logic [9:0] addr);
    return (addr == ADDR_ARM) || (addr == ADDR_BIST_START) || (addr == ADDR_CFG_DATA) || (addr == ADDR_CFG_UPDATE);
  endfunction

  function automatic logic [1:0] target_of(logic [9:0] addr);
    case (addr)
      ADDR_ARM: return TARGET_ARM;
      ADDR_BIST_START: return TARGET_BIST;
      ADDR_CFG_DATA: return TARGET_DATA;
      default: return TARGET_UPDATE;
    endcase
  endfunction

  // PLAIN REGISTERS
  logic            pwr_on_q;
  logic [7:0]      capture_en_q;
  logic [7:0][5:0] delay_q;
  logic [4:0]      irq_enable_q;
  logic [7:0]      cfg_target_q;
  logic [2:0]      cfg_tile_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_on_q <= 1'b0;
      capture_en_q <= '0;
      delay_q <= '0;
      irq_enable_q <= 5'h1F;
      cfg_target_q <= '0;
      cfg_tile_q <= '0;
    end else if (write_en) begin
      case (write_addr)
        ADDR_PWR: pwr_on_q <= write_data[0];
        ADDR_CAPTURE_EN: capture_en_q <= write_data[7:0];
        ADDR_IRQ_ENABLE: irq_enable_q <= write_data[4:0];
        ADDR_CFG_CTRL: begin
          cfg_target_q <= write_data[7:0];
          cfg_tile_q <= write_data[10:8];
        end
        default: begin
          if (write_addr[9:3] == ADDR_DELAY[9:3]) begin
            delay_q[write_addr[2:0]] <= write_data[5:0];
          end
        end
      endcase
    end
  end

  assign pwr_on = pwr_on_q;

  // HELD WRITES
  localparam logic [2:0] HELD_IDLE = 3'd0;
  localparam logic [2:0] HELD_CHECK = 3'd1;
  localparam logic [2:0] HELD_ARM_ON = 3'd2;
  localparam logic [2:0] HELD_ARM_OFF = 3'd3;
  localparam logic [2:0] HELD_COMMAND = 3'd4;

  logic [2:0]  held_state;
  logic [2:0]  held_next;
  logic [1:0]  held_target_q;
  logic [31:0] held_data_q;
  logic [7:0]  held_mask_q;
  logic        held_write;

  assign held_write = write_en && is_held(write_addr);

  always_ff @(posedge clk) begin
    if (held_write) begin
      held_target_q <= target_of(write_addr);
      held_data_q <= write_data;
      held_mask_q <= (write_addr == ADDR_CFG_DATA) ? cfg_target_q : write_data[7:0];
    end
  end

  logic        cmd_req_q;
  logic        cmd_update_q;
  logic        cmd_bist_q;
  logic [31:0] cmd_word_q;
  logic [7:0]  cmd_mask_q;
  logic [2:0]  cmd_tile_q;

  logic arm_q;
  logic bist_running_q;
  logic ack_seen_q;
  logic ack_event;

  assign ack_event = cmd_ack ^ ack_seen_q;

  logic arm_set;
  logic arm_clear;
  logic bist_accept;
  logic command_send;
  logic readback_load;
  logic [4:0] refused;

  always_comb begin
    held_next = held_state;
    held_okay = 1'b0;
    held_error = 1'b0;
    arm_set = 1'b0;
    arm_clear = 1'b0;
    bist_accept = 1'b0;
    command_send = 1'b0;
    readback_load = 1'b0;
    refused = '0;
    case (held_state)
      HELD_IDLE: begin
        if (held_write) begin
          held_next = HELD_CHECK;
        end
      end
      HELD_CHECK: begin
        held_next = HELD_IDLE;
        case (held_target_q)
          TARGET_ARM: begin
            if (!held_data_q[0]) begin
              arm_clear = 1'b1;
              held_next = HELD_ARM_OFF;
            end else if (trace_reset || !capture_allowed || bist_running_q) begin
              refused[IRQ_ARM_REFUSED] = 1'b1;
              held_error = 1'b1;
            end else if (arm_q) begin
              held_okay = 1'b1;
            end else begin
              arm_set = 1'b1;
              held_next = HELD_ARM_ON;
            end
          end
          TARGET_BIST: begin
            if (trace_reset || (held_data_q[0] && (arm_q || bist_running_q))) begin
              refused[IRQ_BIST_REFUSED] = 1'b1;
              held_error = 1'b1;
            end else if (!held_data_q[0]) begin
              held_okay = 1'b1;
            end else begin
              bist_accept = 1'b1;
              command_send = 1'b1;
              held_next = HELD_COMMAND;
            end
          end
          default: begin
            if (held_mask_q == '0) begin
              held_okay = 1'b1;
            end else if (trace_reset || !tiles_on) begin
              refused[IRQ_CFG_REFUSED] = 1'b1;
              held_error = 1'b1;
            end else begin
              command_send = 1'b1;
              held_next = HELD_COMMAND;
            end
          end
        endcase
      end
      HELD_ARM_ON: begin
        // A power fault or a trace reset can clear the arm before the trace side has armed.
        // The write then ends with ERROR instead of waiting for an arm that will not come.
        if (trace_reset || !capture_allowed || !arm_q) begin
          refused[IRQ_ARM_REFUSED] = 1'b1;
          held_error = 1'b1;
          held_next = HELD_IDLE;
        end else if (trace_armed) begin
          held_okay = 1'b1;
          held_next = HELD_IDLE;
        end
      end
      HELD_ARM_OFF: begin
        if (!trace_armed) begin
          held_okay = 1'b1;
          held_next = HELD_IDLE;
        end
      end
      HELD_COMMAND: begin
        if (trace_reset) begin
          refused[IRQ_BIST_REFUSED] = (held_target_q == TARGET_BIST);
          refused[IRQ_CFG_REFUSED] = (held_target_q != TARGET_BIST);
          held_error = 1'b1;
          held_next = HELD_IDLE;
        end else if (ack_event) begin
          // A word that skips the read-back tile leaves the read-back word as it was.
          readback_load = (held_target_q == TARGET_DATA) && cmd_mask_q[cmd_tile_q];
          held_okay = 1'b1;
          held_next = HELD_IDLE;
        end
      end
      default: begin
        held_next = HELD_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_state <= HELD_IDLE;
    end else begin
      held_state <= held_next;
    end
  end

  // ARM AND HOLDING REGISTERS
  logic [7:0]      capture_hold_q;
  logic [7:0][5:0] delay_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n || trace_reset || !capture_allowed || arm_clear) begin
      arm_q <= 1'b0;
    end else if (arm_set) begin
      arm_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_hold_q <= '0;
      delay_hold_q <= '0;
    end else if (arm_set) begin
      capture_hold_q <= capture_en_q;
      delay_hold_q <= delay_q;
    end
  end

  assign arm = arm_q;
  assign capture_hold = capture_hold_q;
  assign delay_hold = delay_hold_q;

  // COMMAND REQUEST
  // The acknowledge copy follows the synchronized toggle in every cycle. A toggle change caused
  // by a trace reset arrives after the flag has already ended the command, and is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n || trace_reset) begin
      cmd_req_q <= 1'b0;
      cmd_update_q <= 1'b0;
      cmd_bist_q <= 1'b0;
      cmd_word_q <= '0;
      cmd_mask_q <= '0;
      cmd_tile_q <= '0;
    end else if (command_send) begin
      cmd_req_q <= !cmd_req_q;
      cmd_update_q <= (held_target_q == TARGET_UPDATE);
      cmd_bist_q <= (held_target_q == TARGET_BIST);
      cmd_word_q <= held_data_q;
      cmd_mask_q <= held_mask_q;
      cmd_tile_q <= cfg_tile_q;
    end
  end

  always_ff @(posedge clk) begin
    ack_seen_q <= cmd_ack;
  end

  assign cmd_req = cmd_req_q;
  assign cmd_update = cmd_update_q;
  assign cmd_bist = cmd_bist_q;
  assign cmd_word = cmd_word_q;
  assign cmd_mask = cmd_mask_q;
  assign cmd_tile = cmd_tile_q;

  // READ-BACK WORD
  logic [31:0] readback_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_q <= '0;
    end else if (readback_load) begin
      readback_q <= cfg_readback;
    end
  end

  // BIST RESULT
  logic       done_seen_q;
  logic       bist_finished;
  logic       bist_done_q;
  logic       bist_fail_q;
  logic [7:0] bist_mask_q;

  always_ff @(posedge clk) begin
    done_seen_q <= bist_done_toggle;
  end

  assign bist_finished = bist_running_q && (bist_done_toggle ^ done_seen_q) && !trace_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_running_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
      bist_mask_q <= '0;
    end else if (bist_accept) begin
      bist_running_q <= 1'b1;
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
      bist_mask_q <= '0;
    end else if (trace_reset) begin
      bist_running_q <= 1'b0;
    end else if (bist_finished) begin
      bist_running_q <= 1'b0;
      bist_done_q <= 1'b1;
      bist_fail_q <= |bist_fail_mask;
      bist_mask_q <= bist_fail_mask;
    end
  end

  // INTERRUPTS
  logic [4:0] irq_set;
  logic [4:0] irq_clear;
  logic [4:0] irq_status_q;
  logic       stat_irq_q;

  always_comb begin
    irq_set = refused;
    irq_set[IRQ_PWR_ERROR] = pwr_error;
    irq_set[IRQ_BIST_DONE] = bist_finished;
  end

  assign irq_clear = (write_en && (write_addr == ADDR_IRQ_STATUS)) ? write_data[4:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      stat_irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      stat_irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign stat_irq = stat_irq_q;
  assign stat_bist_done = bist_done_q;
  assign stat_bist_fail = bist_fail_q;

  // READ MAP
  logic [31:0] status_word;

  always_comb begin
    status_word = '0;
    status_word[2:0] = pwr_state;
    status_word[3] = arm_q;
    status_word[4] = trace_valid;
    status_word[5] = cfg_busy;
    status_word[6] = bist_running_q;
    status_word[7] = bist_done_q;
    status_word[8] = bist_fail_q;
    status_word[9] = trace_reset;
    status_word[10] = pwr_ack;
    status_word[23:16] = bist_mask_q;
  end

  always_comb begin
    lookup_data = '0;
    case (lookup_addr)
      ADDR_ID: lookup_data = ID_VALUE;
      ADDR_STATUS: lookup_data = status_word;
      ADDR_PWR: lookup_data[0] = pwr_on_q;
      ADDR_ARM: lookup_data[0] = arm_q;
      ADDR_CAPTURE_EN: lookup_data[7:0] = capture_en_q;
      ADDR_IRQ_STATUS: lookup_data[4:0] = irq_status_q;
      ADDR_IRQ_ENABLE: lookup_data[4:0] = irq_enable_q;
      ADDR_CFG_CTRL: lookup_data[10:0] = {cfg_tile_q, cfg_target_q};
      ADDR_CFG_READBACK: lookup_data = readback_q;
      default: begin
        if (lookup_addr[9:3] == ADDR_DELAY[9:3]) begin
          lookup_data[5:0] = delay_q[lookup_addr[2:0]];
        end
      end
    endcase
  end

  assign lookup_mapped = (lookup_addr <= ADDR_CFG_READBACK);
  assign lookup_held = is_held(lookup_addr);

endmodule
