// Trace-side arm control, sampling the capture mask and delays when the arm level rises.
module pcn_capture_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            arm,            // fabric arm register
  input  logic [7:0]      capture_hold,   // fabric holding registers, static while armed
  input  logic [7:0][5:0] delay_hold,
  input  logic            isolated,
  output logic            armed,
  output logic [7:0]      capture_en,
  output logic [7:0][5:0] delay,
  output logic [5:0]      max_delay
);

  // ARM SYNCHRONIZER
  logic arm_sync;

  pcn_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_arm_sync (
    .clk (clk),
    .d   (arm),
    .q   (arm_sync)
  );

  // SAMPLE ON THE RISE
  // The holding registers were loaded on the fabric edge that set the arm level, so they have
  // been static for the two synchronizer edges before they are sampled here.
  logic [1:0]      arm_age_q;
  logic            arm_rise;
  logic [7:0]      mask_q;
  logic [7:0][5:0] delay_q;

  assign arm_rise = arm_sync && !arm_age_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_age_q <= '0;
      mask_q <= '0;
      delay_q <= '0;
    end else begin
      arm_age_q <= {arm_age_q[0], arm_sync};
      if (arm_rise) begin
        mask_q <= capture_hold;
        delay_q <= delay_hold;
      end
    end
  end

  // LARGEST ENABLED DELAY
  // The maximum is taken over two pipeline stages, and armed waits for both of them.
  function automatic logic [5:0] larger(logic [5:0] a, logic [5:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [7:0][5:0] enabled_delay;
  logic [3:0][5:0] pair_max_q;
  logic [5:0]      quad_max_low;
  logic [5:0]      quad_max_high;
  logic [5:0]      max_delay_q;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      enabled_delay[t] = mask_q[t] ? delay_q[t] : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_max_q[pair] <= larger(enabled_delay[2 * pair], enabled_delay[2 * pair + 1]);
    end
  end

  assign quad_max_low = larger(pair_max_q[0], pair_max_q[1]);
  assign quad_max_high = larger(pair_max_q[2], pair_max_q[3]);

  always_ff @(posedge clk) begin
    max_delay_q <= larger(quad_max_low, quad_max_high);
  end

  // ARMED
  logic       armed_next;
  logic       armed_q;
  logic [7:0] capture_en_q;

  assign armed_next = arm_sync && arm_age_q[0] && arm_age_q[1] && !isolated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      capture_en_q <= '0;
    end else begin
      armed_q <= armed_next;
      capture_en_q <= armed_next ? mask_q : '0;
    end
  end

  assign armed = armed_q;
  assign capture_en = capture_en_q;
  assign delay = delay_q;
  assign max_delay = max_delay_q;

endmodule
