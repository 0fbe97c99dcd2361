// Isolation clamp built from one AND cell per bit.
module pcn_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             pass,      // 0 clamps every bit to 0
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The clamp is made of kit cells so that synthesis keeps one gate on every crossing net.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (pass),
      .Y (data_out[i])
    );
  end

endmodule
