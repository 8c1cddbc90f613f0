// ============================================================================
// sbl_reset.sv : core reset copies and the reset crossing to pclk
// ============================================================================
module sbl_reset
  import sbl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             presetn,

  output logic             rst_core_n,
  output logic [WAYS-1:0]  rst_way_n,
  output logic             core_up_pclk
);

  // core copies
  always_ff @(posedge clk) begin
    rst_core_n <= rst_n;
    rst_way_n  <= {WAYS{rst_n}};
  end

  // core reset state seen from pclk
  // The crossing starts at the core reset register, not at the port. It
  // resets to "core running", so an access in the first cycles after presetn
  // is not refused. No request is raised before the core is seen free.
  sbl_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_core (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (rst_core_n),
    .q     (core_up_pclk)
  );

endmodule
