// ============================================================================
// sbl.sv : source-binding lookup engine, top level
// ============================================================================
module sbl
  import sbl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  // descriptor in
  input  logic                       desc_valid,
  input  logic [DESC_BITS-1:0]       desc_data,

  // verdict out
  output logic                       vrd_valid,
  output logic [VERDICT_BITS-1:0]    vrd_data,

  // learn command
  input  logic                       lrn_valid,
  input  logic [127:0]               lrn_data,
  output logic                       lrn_ready,

  // learn status
  output logic                       lst_valid,
  output logic [31:0]                lst_data,

  // APB
  input  logic [11:0]                apb_addr,
  input  logic                       apb_sel,
  input  logic                       apb_enable,
  input  logic                       apb_write,
  input  logic [31:0]                apb_wdata,
  output logic [31:0]                apb_rdata,
  output logic                       apb_ready,
  output logic                       apb_slverr,

  // scan
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  // body: top-level RTL

endmodule
