// March C- memory test run on the eight delay-line macros in parallel.
module pcn_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done_toggle,
  output logic [7:0] fail_mask,
  output logic       bist_en,
  output logic       bist_wen,
  output logic [5:0] bist_waddr,
  output logic       bist_wbit,
  output logic       bist_ren,
  output logic [5:0] bist_raddr,
  output logic       bist_cmp_en,
  output logic       bist_expect_bit,
  output logic       bist_clear,
  input  logic [7:0] bist_fail
);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The last read reaches its macro two edges after it leaves here, and the fail flag of
  // its compare is ready two edges later. The mask is sampled on the fifth edge.
  localparam logic [2:0] DRAIN_LAST = 3'd4;

  // SEQUENCER STATE
  logic       busy_q;
  logic       issue_q;        // operations left to issue
  logic [2:0] element_q;
  logic [5:0] step_q;         // address count, reversed for down elements
  logic       write_phase_q;  // the read of a read-write pair is done
  logic [2:0] drain_q;
  logic       done_toggle_q;
  logic [7:0] fail_mask_q;

  // ELEMENT DECODE
  logic       down;
  logic       has_read;
  logic       has_write;
  logic       read_value;
  logic       write_value;
  logic       op_read;
  logic       step_end;
  logic [5:0] op_address;

  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign has_read = (element_q != 3'd0);
  assign has_write = (element_q != LAST_ELEMENT);
  assign read_value = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) || (element_q == 3'd3);
  assign op_read = has_read && !write_phase_q;
  assign step_end = !op_read || !has_write;
  assign op_address = down ? ~step_q : step_q;

  // SEQUENCER
  // Only one operation is issued per cycle, which keeps a read and a write of the same
  // word off one macro edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      issue_q <= 1'b0;
      element_q <= '0;
      step_q <= '0;
      write_phase_q <= 1'b0;
      drain_q <= '0;
      done_toggle_q <= 1'b0;
      fail_mask_q <= '0;
    end else if (!busy_q) begin
      if (start) begin
        busy_q <= 1'b1;
        issue_q <= 1'b1;
        element_q <= '0;
        step_q <= '0;
        write_phase_q <= 1'b0;
        drain_q <= '0;
        fail_mask_q <= '0;
      end
    end else if (issue_q) begin
      if (!step_end) begin
        write_phase_q <= 1'b1;
      end else begin
        write_phase_q <= 1'b0;
        step_q <= step_q + 6'd1;
        if (step_q == 6'd63) begin
          if (element_q == LAST_ELEMENT) begin
            issue_q <= 1'b0;
          end else begin
            element_q <= element_q + 3'd1;
          end
        end
      end
    end else begin
      drain_q <= drain_q + 3'd1;
      if (drain_q == DRAIN_LAST) begin
        busy_q <= 1'b0;
        done_toggle_q <= !done_toggle_q;
        fail_mask_q <= bist_fail;
      end
    end
  end

  assign busy = busy_q;
  assign done_toggle = done_toggle_q;
  assign fail_mask = fail_mask_q;

  // MACRO CONTROLS
  logic       wen_q;
  logic       wbit_q;
  logic       ren_q;
  logic [5:0] address_q;
  logic       read_expect_q;  // travels with the read
  logic       cmp_en_q;
  logic       expect_q;
  logic       clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= 1'b0;
      wbit_q <= 1'b0;
      ren_q <= 1'b0;
      address_q <= '0;
      read_expect_q <= 1'b0;
      cmp_en_q <= 1'b0;
      expect_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      wen_q <= issue_q && !op_read;
      wbit_q <= write_value;
      ren_q <= issue_q && op_read;
      address_q <= op_address;
      read_expect_q <= read_value;
      cmp_en_q <= ren_q;
      expect_q <= read_expect_q;
      clear_q <= start && !busy_q;
    end
  end

  assign bist_en = busy_q;
  assign bist_wen = wen_q;
  assign bist_waddr = address_q;
  assign bist_wbit = wbit_q;
  assign bist_ren = ren_q;
  assign bist_raddr = address_q;
  assign bist_cmp_en = cmp_en_q;
  assign bist_expect_bit = expect_q;
  assign bist_clear = clear_q;

endmodule
