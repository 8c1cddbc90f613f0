// ============================================================================
// sbl_apb.sv : APB slave and request side of the core crossing
// ============================================================================
module sbl_apb
  import sbl_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  // APB
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // core crossing
  input  logic        core_up,
  output logic        req,
  output logic [9:0]  req_word,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        core_free,
  input  logic [31:0] ack_rdata
);

  // --------------------------------------------------------------------------
  // Synchronizers from the core
  // --------------------------------------------------------------------------
  // Both reset to "core not free", so after presetn no request is raised
  // until the core has finished any request of before the reset.
  logic ack_seen;
  logic free_seen;

  sbl_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_seen)
  );

  sbl_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_free (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_free),
    .q     (free_seen)
  );

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------
  // After a timeout the request stays high until the core acknowledges it, so
  // the held registers stay stable while the core may still copy them.
  logic       busy;
  logic       started;
  logic       orphan;
  logic [6:0] wait_count;
  logic       setup;
  logic       can_raise;
  logic       raise;
  logic       core_fail;
  logic       done;
  logic       timeout;
  logic       finish;

  assign setup     = apb_sel & ~apb_enable & ~busy;
  assign can_raise = core_up & free_seen & ~ack_seen & ~req;
  assign core_fail = busy & ~core_up;
  assign done      = busy & started & ack_seen & core_up;
  assign timeout   = busy & (wait_count == 7'(APB_TIMEOUT_CYCLES - 1)) & ~core_fail & ~done;
  assign finish    = core_fail | done | timeout;
  assign raise     = can_raise & (setup | (busy & ~started & ~finish));

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      busy       <= 1'b0;
      started    <= 1'b0;
      orphan     <= 1'b0;
      req        <= 1'b0;
      wait_count <= '0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;

      if (setup) begin
        busy       <= 1'b1;
        wait_count <= 7'd1;
      end else if (busy) begin
        wait_count <= wait_count + 7'd1;
      end

      if (raise) begin
        req     <= 1'b1;
        started <= 1'b1;
      end

      if (finish) begin
        busy       <= 1'b0;
        started    <= 1'b0;
        apb_ready  <= 1'b1;
        apb_slverr <= ~done;
        if (started & timeout) begin
          orphan <= 1'b1;
        end else if (started) begin
          req <= 1'b0;
        end
      end

      if (orphan & (ack_seen | ~core_up)) begin
        orphan <= 1'b0;
        req    <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held request registers
  // --------------------------------------------------------------------------
  logic held_gclk;

  sbl_clock_gate u_gate_held (
    .clk     (pclk),
    .en      (raise),
    .test_en (scan_en),
    .gclk    (held_gclk)
  );

  logic [1:0] unused_byte_offset;

  assign unused_byte_offset = apb_addr[1:0];

  always_ff @(posedge held_gclk) begin
    req_word  <= apb_addr[11:2];
    req_write <= apb_write;
    req_wdata <= apb_wdata;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic rdata_gclk;

  sbl_clock_gate u_gate_rdata (
    .clk     (pclk),
    .en      (finish | ~presetn),
    .test_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (!presetn) begin
      apb_rdata <= '0;
    end else if (done & ~req_write) begin
      apb_rdata <= ack_rdata;
    end else begin
      apb_rdata <= '0;
    end
  end

endmodule
