// Single-port SRAM wrapper

module tpc_ram_sp #(
  parameter int WORDS = 128,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  // pick the macro by shape
  if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeram7_128x64 u_ram (.clk(clk), .ce_in(enable), .we_in(write), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else if (WORDS == 256 && BITS == 128) begin : g_256x128
    fakeram_256x128 u_ram (.clk(clk), .ce_in(enable), .we_in(write), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else if (WORDS == 64 && BITS == 256) begin : g_64x256
    fakeram7_64x256 u_ram (.clk(clk), .ce_in(enable), .we_in(write), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else if (WORDS == 256 && BITS == 256) begin : g_256x256
    fakeram7_256x256 u_ram (.clk(clk), .ce_in(enable), .we_in(write), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else begin : g_no_macro
    $error("tpc_ram_sp: no macro of %0d x %0d", WORDS, BITS);
  end

endmodule
