// ============================================================================
// sbl_vlan.sv : VLAN inspection table and its access port
// ============================================================================
module sbl_vlan
  import sbl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lookup read at c0, enables at c1
  input  logic        lookup_read,
  input  logic [11:0] vlan_id,
  output logic [2:0]  enables,

  // clearing pass
  output logic        clear_done,

  // register access
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  word,
  input  logic [63:0] wdata,
  output logic        ack,
  output logic [63:0] rdata
);

  // --------------------------------------------------------------------------
  // Clearing pass
  // --------------------------------------------------------------------------
  logic       clearing;
  logic [7:0] clear_row;

  assign clearing = rst_n & ~clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row  <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_row  <= clear_row + 8'd1;
      clear_done <= &clear_row;
    end
  end

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  // A descriptor at c0 owns the port. Register accesses take cycles without
  // one, and nothing but the clearing pass runs before it ends.
  logic        read_now;
  logic        access_go;
  logic        issued;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  assign read_now   = lookup_read & clear_done;
  assign access_go  = req & ~issued & clear_done & ~lookup_read;
  assign sram_ce    = clearing | read_now | access_go;
  assign sram_we    = clearing | (access_go & write);
  assign sram_addr  = read_now ? vlan_id[11:4] : (clearing ? clear_row : word);
  assign sram_wdata = clearing ? '0 : wdata;

  sbl_sram_sp #(
    .WORDS (256),
    .BITS  (64)
  ) u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // --------------------------------------------------------------------------
  // c1 enable select
  // --------------------------------------------------------------------------
  // Descriptors that found the table still clearing read all enables as 0.
  logic       c1_read;
  logic [3:0] c1_nibble;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_read <= 1'b0;
    end else begin
      c1_read <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    c1_nibble <= vlan_id[3:0];
  end

  assign enables = c1_read ? sram_rdata[{c1_nibble, 2'b00}+:3] : 3'b000;

  // --------------------------------------------------------------------------
  // Access completion
  // --------------------------------------------------------------------------
  logic access_read;
  logic rdata_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued      <= 1'b0;
      access_read <= 1'b0;
      ack         <= 1'b0;
    end else begin
      issued      <= (issued | access_go) & ~ack;
      access_read <= access_go & ~write;
      ack         <= (access_go & write) | access_read;
    end
  end

  sbl_clock_gate u_gate_rdata (
    .clk     (clk),
    .en      (access_read),
    .test_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    rdata <= sram_rdata;
  end

endmodule
