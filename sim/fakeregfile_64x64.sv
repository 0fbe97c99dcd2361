module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];
  logic [63:0] stuck_mask;  // bits that read as 0

  function automatic bit path_has(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CONTENTS AND FAULT INJECTION
  // +ram_stuck_tile=T +ram_stuck_bit=B makes bit B of every word read as 0 in the macro
  // under u_delay_line_T (or u_delay_line[T] where the lines are a generate array).
  // +ram_stuck_until_ns=N releases the bit at N ns, after which the macro reads correctly.
  initial begin
    int    stuck_tile;
    int    stuck_bit;
    int    stuck_until_ns;
    string path;

    for (int word = 0; word < 64; word++) begin
      mem[word] = 'x;
    end
    stuck_mask = '0;

    if ($value$plusargs("ram_stuck_tile=%d", stuck_tile) && $value$plusargs("ram_stuck_bit=%d", stuck_bit)) begin
      path = $sformatf("%m.");
      if (path_has(path, $sformatf("u_delay_line_%0d.", stuck_tile)) ||
          path_has(path, $sformatf("u_delay_line[%0d].", stuck_tile))) begin
        if (stuck_bit < 0 || stuck_bit > 63) begin
          $fatal(1, "%m: ram_stuck_bit=%0d is outside 0 to 63", stuck_bit);
        end
        stuck_mask[stuck_bit] = 1'b1;
        $display("%m: bit %0d stuck at 0", stuck_bit);
      end
    end

    if (stuck_mask != '0 && $value$plusargs("ram_stuck_until_ns=%d", stuck_until_ns)) begin
      if (stuck_until_ns < 0) begin
        $fatal(1, "%m: ram_stuck_until_ns=%0d is negative", stuck_until_ns);
      end
      #(stuck_until_ns * 1ns);
      stuck_mask = '0;
      $display("%m: bit %0d released at %0t", stuck_bit, $realtime);
    end
  end

  // WRITE PORT
  // An unknown enable or address destroys the whole array, as it would in silicon.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 64; word++) begin
        mem[word] <= 'x;
      end
    end
  end

  // READ PORT
  // The write port is checked on the read edge. That is right only while wclk and rclk are
  // one net, as they are in pcn_delay_ram.
  logic write_collides;

  assign write_collides = (wen_in !== 1'b0) && ((waddr_in == raddr_in) !== 1'b0);

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in) && !write_collides) begin
      rdata_out <= mem[raddr_in] & ~stuck_mask;
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
