// Reset synchronizer, asserted asynchronously and released on the second clk edge.
module pcn_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  // SYNCHRONIZER
  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q <= '0;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // TEST BYPASS
  // In scan mode the reset is taken straight from the port so that the tester controls it.
  assign rst_n_out = scan_mode ? rst_n_in : sync_q[1];

endmodule
