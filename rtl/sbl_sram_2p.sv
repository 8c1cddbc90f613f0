// ============================================================================
// sbl_sram_2p.sv : two-port register file wrapper, one clock
// ============================================================================
module sbl_sram_2p #(
  parameter int WORDS = 128,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     wen,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [BITS-1:0]          wdata,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [BITS-1:0]          rdata
);

  if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeregfile_128x64 u_ram (
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({BITS{1'b1}}),
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata)
    );
  end else begin : g_unsupported
    $error("sbl_sram_2p: no macro of this size");
  end

endmodule
