// ============================================================================
// sbl_sram_sp.sv : single-port SRAM wrapper
// ============================================================================
module sbl_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS  = 128
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  if (WORDS == 256 && BITS == 128) begin : g_256x128
    fakeram_256x128 u_ram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    fakeram_256x64 u_ram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_unsupported
    $error("sbl_sram_sp: no macro of this size");
  end

endmodule
