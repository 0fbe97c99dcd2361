// AHB-Lite protocol, wait states and responses, with the register map and write checks left to pcn_regs.
module pcn_ahb_slave (
  input  logic        clk,
  input  logic        bus_rst_n,     // HRESETn, taken as a synchronous reset
  input  logic        rst_n,         // internal fabric reset
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,    // NONSEQ and SEQ are taken alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic [9:0]  lookup_addr,
  input  logic        lookup_mapped,
  input  logic        lookup_held,
  input  logic [31:0] lookup_data,
  output logic        write_en,
  output logic [9:0]  write_addr,
  output logic [31:0] write_data,
  input  logic        held_okay,
  input  logic        held_error
);

  // STATE CODES
  // Bit 0 is HREADYOUT and bit 1 is HRESP, so both outputs come straight from flops.
  localparam logic [3:0] IDLE = 4'b0001;
  localparam logic [3:0] ERROR_FIRST = 4'b0010;
  localparam logic [3:0] ERROR_LAST = 4'b0011;
  localparam logic [3:0] READ_HOLD = 4'b0100;
  localparam logic [3:0] WRITE_START = 4'b1000;
  localparam logic [3:0] WRITE_HELD = 4'b1100;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [9:0] addr_q;
  logic       held_q;

  // ADDRESS PHASE
  logic accept;
  logic bad_access;

  assign accept = state[0] & ahb_hready & ahb_hsel & ahb_htrans[1];
  assign bad_access = !lookup_mapped || (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
  assign lookup_addr = (state == READ_HOLD) ? addr_q : ahb_haddr[11:2];

  // DATA PHASE
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        if (!accept) begin
          state_next = IDLE;
        end else if (bad_access) begin
          state_next = ERROR_FIRST;
        end else if (ahb_hwrite) begin
          state_next = WRITE_START;
        end else if (!rst_n) begin
          state_next = READ_HOLD;
        end else begin
          state_next = IDLE;
        end
      end
      READ_HOLD: begin
        if (rst_n) begin
          state_next = IDLE;
        end
      end
      WRITE_START: begin
        if (rst_n) begin
          state_next = held_q ? WRITE_HELD : IDLE;
        end
      end
      WRITE_HELD: begin
        if (held_error) begin
          state_next = ERROR_FIRST;
        end else if (held_okay) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      state <= IDLE;
      addr_q <= '0;
      held_q <= 1'b0;
    end else begin
      state <= state_next;
      if (accept) begin
        addr_q <= ahb_haddr[11:2];
        held_q <= lookup_held;
      end
    end
  end

  // READ DATA
  // Read data is taken at the end of the address phase, which is safe because every write
  // lands in the register file at least one edge before its own data phase ends.
  logic        load_rdata;
  logic [31:0] rdata_q;

  assign load_rdata = rst_n && ((accept && !bad_access && !ahb_hwrite) || (state == READ_HOLD));

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      rdata_q <= '0;
    end else if (load_rdata) begin
      rdata_q <= lookup_data;
    end
  end

  // WRITES
  assign write_en = (state == WRITE_START) && rst_n;
  assign write_addr = addr_q;
  assign write_data = ahb_hwdata;

  // OUTPUTS
  assign ahb_hreadyout = state[0];
  assign ahb_hresp = state[1];
  assign ahb_hrdata = rdata_q;

endmodule
