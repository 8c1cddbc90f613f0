// ============================================================================
// sbl_way.sv : cuckoo way partition
// ============================================================================
module sbl_way
  import sbl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // search
  input  logic                  srch_valid,
  input  logic                  srch_probe,
  input  logic [KEY_BITS-1:0]   srch_key,

  // access
  input  logic                  acc_valid,
  input  logic                  acc_write,
  input  logic [2:0]            acc_bank,
  input  logic [7:0]            acc_row,
  input  logic [ENTRY_BITS-1:0] acc_wdata,
  output logic                  acc_done,

  // configuration
  input  logic [SEED_BITS-1:0]  cfg_seed,
  input  logic [7:0]            cfg_epoch,
  input  logic [7:0]            cfg_lease_limit,

  // result
  output logic                  res_valid,
  output logic                  res_probe,
  output logic                  res_match,
  output logic                  res_expired,
  output logic                  res_static,
  output logic                  res_free,
  output logic [2:0]            res_bank,
  output logic [7:0]            res_row,
  output logic                  res_ecc_corr,
  output logic                  res_ecc_fail,

  // read data
  output logic                  rd_valid,
  output logic [ENTRY_BITS-1:0] rd_data,

  // status
  output logic                  init_done,

  // test
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // body: partition RTL

endmodule
