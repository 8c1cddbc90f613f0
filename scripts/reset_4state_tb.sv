// ============================================================================
// reset_4state_tb.sv : idle top from all-X through reset
// ============================================================================
module reset_4state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sbl_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  int reset_cycles;
  int pclk_periods;
  int idle_cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 43;
    if (!$value$plusargs("pclk_periods=%d", pclk_periods))
      pclk_periods = 4;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 400;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #470ps clk = ~clk;

  // pclk starts out of phase with clk, as the two are asynchronous
  initial begin
    #3217ps;
    forever #5ns pclk = ~pclk;
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic                       rst_n;
  logic                       presetn;
  logic                       vrd_valid;
  logic [VERDICT_BITS-1:0]    vrd_data;
  logic                       lrn_ready;
  logic                       lst_valid;
  logic [31:0]                lst_data;
  logic [31:0]                apb_rdata;
  logic                       apb_ready;
  logic                       apb_slverr;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  sbl dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .desc_valid (1'b0),
    .desc_data  ('0),
    .vrd_valid  (vrd_valid),
    .vrd_data   (vrd_data),
    .lrn_valid  (1'b0),
    .lrn_data   ('0),
    .lrn_ready  (lrn_ready),
    .lst_valid  (lst_valid),
    .lst_data   (lst_data),
    .apb_addr   ('0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  ('0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Partition pins are read inside the top, because none of them reaches a
  // port of its own.
  logic [WAYS-1:0] way_res_valid;
  logic [WAYS-1:0] way_acc_done;
  logic [WAYS-1:0] way_rd_valid;
  logic [WAYS-1:0] way_init_done;

  assign way_res_valid = dut.res_valid;
  assign way_acc_done  = dut.acc_done;
  assign way_rd_valid  = dut.rd_valid;
  assign way_init_done = dut.way_init_done;

  bit checking_clk  = 1'b0;
  bit checking_pclk = 1'b0;
  int errors        = 0;
  int vrd_data_unknown  = 0;
  int lst_data_unknown  = 0;
  int scan_out_unknown  = 0;
  int apb_rdata_unknown = 0;
  int lrn_ready_at  = -1;
  int cycle         = 0;

  task automatic expect_known(string name, logic [63:0] value, int width);
    string bits = "";
    for (int i = width - 1; i >= 0; i--)
      bits = {bits, $sformatf("%b", value[i])};
    if ($isunknown(value & ((64'd1 << width) - 64'd1))) begin
      errors++;
      if (errors <= 20)
        $error("X at %0t: %s = %s", $realtime, name, bits);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking_clk) begin
      expect_known("vrd_valid", vrd_valid, 1);
      expect_known("lrn_ready", lrn_ready, 1);
      expect_known("lst_valid", lst_valid, 1);
      expect_known("res_valid", way_res_valid, WAYS);
      expect_known("acc_done", way_acc_done, WAYS);
      expect_known("rd_valid", way_rd_valid, WAYS);
      expect_known("init_done", way_init_done, WAYS);
      vrd_data_unknown += $isunknown(vrd_data);
      lst_data_unknown += $isunknown(lst_data);
      scan_out_unknown += $isunknown(scan_out);
      if (lrn_ready === 1'b1 && lrn_ready_at < 0)
        lrn_ready_at = cycle;
    end
  end

  always @(negedge pclk) begin
    if (checking_pclk) begin
      expect_known("apb_ready", apb_ready, 1);
      expect_known("apb_slverr", apb_slverr, 1);
      apb_rdata_unknown += $isunknown(apb_rdata);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int release_cycle;

    $timeformat(-9, 3, " ns", 0);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #1ps;

    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        #100ps rst_n = 1'b1;
      end
      begin
        repeat (pclk_periods) @(posedge pclk);
        #1ns presetn = 1'b1;
      end
    join

    // Each side is checked from its first edge after both resets are high.
    @(negedge clk);
    release_cycle = cycle;
    checking_clk  = 1'b1;
    @(negedge pclk);
    checking_pclk = 1'b1;

    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);

    $display("reset held %0d clk cycles and %0d pclk periods, checked %0d clk cycles after release",
             reset_cycles, pclk_periods, cycle - release_cycle);
    $display("init_done %b, lrn_ready high %0s", way_init_done,
             lrn_ready_at < 0 ? "never" : $sformatf("from cycle %0d after release", lrn_ready_at - release_cycle));
    $display("samples with an unknown bit, not checked: vrd_data %0d, lst_data %0d, scan_out %0d, apb_rdata %0d",
             vrd_data_unknown, lst_data_unknown, scan_out_unknown, apb_rdata_unknown);
    if (errors == 0)
      $display("RESET 4STATE PASS");
    else
      $display("RESET 4STATE FAIL: %0d unknown control samples", errors);
    $finish;
  end

endmodule
