// ============================================================================
// sbl_entry_flags_tb.sv : entry read error flags across both resets
// ============================================================================
module sbl_entry_flags_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sbl_pkg::DESC_BITS;
  import sbl_pkg::VERDICT_BITS;
  import sbl_pkg::SCAN_CHAINS_TOP;

  // ==========================================================================
  // Registers and limits
  // ==========================================================================
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] ENTRY_SEL   = 12'h050;
  localparam logic [11:0] ENTRY_DATA0 = 12'h054;
  localparam logic [11:0] ENTRY_CMD   = 12'h064;

  localparam logic [31:0] ID_VALUE        = 32'h5342_4C01;
  localparam logic [31:0] ENTRY_READ      = 32'd1;
  localparam logic [31:0] ENTRY_RAW_WRITE = 32'd3;
  localparam logic [31:0] ECC_CORR        = 32'h0000_0100;
  localparam logic [31:0] ECC_FAIL        = 32'h0000_0200;

  localparam int RESET_CLK_CYCLES  = 50;
  localparam int RESET_PCLK_CYCLES = 6;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int APB_SETTLE_CYCLES = 4;
  localparam int CLEARING_MIN      = 256;
  localparam int CLEARING_MAX      = 264;
  localparam int APB_TIMEOUT       = 400;
  localparam int WATCHDOG_NS       = 40_000;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real period_ns;
  int  clk_high_ps;
  int  clk_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps  = int'(period_ns * 1000.0) - clk_high_ps;
  end

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    clk = 1'b0;
    #1ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  // Start pclk at an odd offset so that its edges walk across clk.
  initial begin
    pclk = 1'b0;
    #3217ps;
    forever begin
      #5ns pclk = 1'b1;
      #5ns pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                       desc_valid;
  logic [DESC_BITS-1:0]       desc_data;
  logic                       vrd_valid;
  logic [VERDICT_BITS-1:0]    vrd_data;
  logic                       lrn_valid;
  logic [127:0]               lrn_data;
  logic                       lrn_ready;
  logic                       lst_valid;
  logic [31:0]                lst_data;
  logic [11:0]                apb_addr;
  logic                       apb_sel;
  logic                       apb_enable;
  logic                       apb_write;
  logic [31:0]                apb_wdata;
  logic [31:0]                apb_rdata;
  logic                       apb_ready;
  logic                       apb_slverr;
  logic                       scan_en;
  logic [SCAN_CHAINS_TOP-1:0] scan_in;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  sbl dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .vrd_valid  (vrd_valid),
    .vrd_data   (vrd_data),
    .lrn_valid  (lrn_valid),
    .lrn_data   (lrn_data),
    .lrn_ready  (lrn_ready),
    .lst_valid  (lst_valid),
    .lst_data   (lst_data),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Idle ports
  initial begin
    desc_valid = 1'b0;
    desc_data  = '0;
    lrn_valid  = 1'b0;
    lrn_data   = '0;
    scan_en    = 1'b0;
    scan_in    = '0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;

  function automatic void expect_value(string what, logic [31:0] value, logic [31:0] want);
    if (value !== want) begin
      $display("BENCH ERROR: %s: read 0x%08h, expected 0x%08h", what, value, want);
      errors++;
    end
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input string what, output logic [31:0] rdata);
    int   waited;
    logic slverr;
    rdata  = 'x;
    slverr = 'x;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_ready === 1'b1) begin
        rdata  = apb_rdata;
        slverr = apb_slverr;
        break;
      end
      waited++;
      if (waited == APB_TIMEOUT) begin
        $display("BENCH ERROR: apb_ready of %s: read none in %0d pclk cycles, expected one",
                 what, APB_TIMEOUT);
        errors++;
        break;
      end
    end
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    if (waited < APB_TIMEOUT)
      expect_value({"apb_slverr of ", what}, 32'(slverr), 32'd0);
  endtask

  task automatic register_write(logic [11:0] addr, logic [31:0] data, string what);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, {"write of ", what}, unused);
  endtask

  task automatic register_check(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] data;
    apb_access(1'b0, addr, '0, {"read of ", what}, data);
    expect_value(what, data, want);
  endtask

  // ==========================================================================
  // Entry registers
  // ==========================================================================
  // Index 0 is ENTRY_SEL, 1 to 4 ENTRY_DATA0 to 3 and 5 ENTRY_CMD, which lie
  // at consecutive words.
  localparam string ENTRY_NAMES [6] = '{"ENTRY_SEL", "ENTRY_DATA0", "ENTRY_DATA1",
                                        "ENTRY_DATA2", "ENTRY_DATA3", "ENTRY_CMD"};

  task automatic entry_check(logic [31:0] sel, logic [127:0] data, logic [31:0] cmd, string when);
    logic [31:0] want [6];
    want[0] = sel;
    for (int w = 0; w < 4; w++)
      want[w + 1] = data[32*w +: 32];
    want[5] = cmd;
    for (int i = 0; i < 6; i++)
      register_check(ENTRY_SEL + 12'(4 * i), want[i], {ENTRY_NAMES[i], " ", when});
  endtask

  task automatic entry_load(logic [31:0] sel, logic [127:0] data, string when);
    register_write(ENTRY_SEL, sel, {"ENTRY_SEL ", when});
    for (int w = 0; w < 4; w++)
      register_write(ENTRY_DATA0 + 12'(4 * w), data[32*w +: 32], {ENTRY_NAMES[w + 1], " ", when});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Count from the first clk cycle with rst_n high to the cycle in which
  // lrn_ready is high, sampling at the falling edge of clk so that the count
  // does not depend on how the simulator orders a rising edge.
  task automatic clearing_wait(string when);
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (lrn_ready !== 1'b1 && cycles <= CLEARING_MAX);
    if (cycles < CLEARING_MIN || cycles > CLEARING_MAX) begin
      $display("BENCH ERROR: lrn_ready rise %s: read cycle t + %0d, expected t + %0d to t + %0d",
               when, cycles, CLEARING_MIN, CLEARING_MAX);
      errors++;
    end
    repeat (APB_SETTLE_CYCLES) @(posedge pclk);
  endtask

  task automatic core_reset(string when);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CLK_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    clearing_wait(when);
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Words of way 1 that start empty after the clearing pass. Each is the
  // all-zero codeword with data bits inverted: bit 70 for the single-bit
  // error, bits 17 and 101 for the double-bit error. A corrected read gives
  // the zero word back, an uncorrectable read the raw word.
  localparam string        CASE_NAMES [2] = '{"single-bit error", "double-bit error"};
  localparam logic [31:0]  CASE_SEL   [2] = '{32'h0000_0A15, 32'h0000_0DC3};
  localparam logic [127:0] CASE_RAW   [2] = '{128'h1 << 70, (128'h1 << 17) | (128'h1 << 101)};
  localparam logic [127:0] CASE_READ  [2] = '{128'h0, (128'h1 << 17) | (128'h1 << 101)};
  localparam logic [31:0]  CASE_CMD   [2] = '{ENTRY_READ | ECC_CORR, ENTRY_READ | ECC_FAIL};

  // Keep assertions off until the reset has reached the design, so that the
  // random start state is not taken as a fault.
  initial begin
    $assertoff;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #1ps;

    // Power-up reset
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(negedge clk);
        $asserton;
        rst_n = 1'b1;
        clearing_wait("after the power-up reset");
      end
      begin
        repeat (RESET_PCLK_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // Reset values
    register_check(ID, ID_VALUE, "ID after the power-up reset");
    entry_check('0, '0, '0, "after the power-up reset");

    // Error flags
    for (int c = 0; c < 2; c++) begin
      entry_load(CASE_SEL[c], CASE_RAW[c], {"(", CASE_NAMES[c], ")"});
      register_write(ENTRY_CMD, ENTRY_RAW_WRITE, {"ENTRY_CMD operation 3 (", CASE_NAMES[c], ")"});
      register_write(ENTRY_CMD, ENTRY_READ, {"ENTRY_CMD operation 1 (", CASE_NAMES[c], ")"});
      entry_check(CASE_SEL[c], CASE_READ[c], CASE_CMD[c], {"after the read (", CASE_NAMES[c], ")"});

      apb_reset();
      entry_check(CASE_SEL[c], CASE_READ[c], CASE_CMD[c], {"after the APB reset (", CASE_NAMES[c], ")"});

      core_reset({"after the core reset (", CASE_NAMES[c], ")"});
      entry_check('0, '0, '0, {"after the core reset (", CASE_NAMES[c], ")"});
    end

    if (errors != 0)
      $display("BENCH FAIL (%0d errors)", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BENCH FAIL watchdog: still running after %0d ns", WATCHDOG_NS);
    $finish;
  end

endmodule
