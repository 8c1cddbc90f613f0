// ============================================================================
// fakeram_256x128.v : behavioural model of the 256x128 SRAM macro
// ============================================================================
// A write replaces the word; the stock model ORs it into the old contents.
// The read port returns the old word on a write and holds when ce_in is low.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
