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

  // --------------------------------------------------------------------------
  // Reset and configuration
  // --------------------------------------------------------------------------
  logic                 rst_q;
  logic [SEED_BITS-1:0] seed_q;
  logic [7:0]           epoch_q;
  logic [7:0]           lease_limit_q;

  always_ff @(posedge clk) begin
    rst_q         <= rst_n;
    seed_q        <= cfg_seed;
    epoch_q       <= cfg_epoch;
    lease_limit_q <= cfg_lease_limit;
  end

  // Scan is stitched after placement, so scan_in has no load in RTL.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // --------------------------------------------------------------------------
  // Clearing pass
  // --------------------------------------------------------------------------
  logic       cleared;
  logic       clear_write;
  logic [7:0] clear_row;

  assign clear_write = rst_q & ~cleared;

  // init_done is a copy of cleared, so the port register drives the pin alone.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      clear_row <= '0;
      cleared   <= 1'b0;
      init_done <= 1'b0;
    end else if (!cleared) begin
      clear_row <= clear_row + 8'd1;
      cleared   <= &clear_row;
      init_done <= &clear_row;
    end
  end

  // --------------------------------------------------------------------------
  // c2 search input register
  // --------------------------------------------------------------------------
  logic                c2_valid;
  logic                c2_probe;
  logic [KEY_BITS-1:0] c2_key;

  always_ff @(posedge clk) begin
    c2_valid <= srch_valid;
    c2_probe <= srch_probe;
    c2_key   <= srch_key;
  end

  // --------------------------------------------------------------------------
  // c3 hash index register
  // --------------------------------------------------------------------------
  logic                c3_valid;
  logic                c3_probe;
  logic [2:0]          c3_bank;
  logic [7:0]          c3_row;
  logic [KEY_BITS-1:0] c3_key;
  logic [2:0]          hash_bank;
  logic [7:0]          hash_row;
  logic                c3_gclk;

  sbl_way_hash u_hash (
    .seed (seed_q),
    .key  (c2_key),
    .bank (hash_bank),
    .row  (hash_row)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  sbl_clock_gate u_gate_c3 (
    .clk     (clk),
    .en      (c2_valid),
    .test_en (scan_en),
    .gclk    (c3_gclk)
  );

  always_ff @(posedge c3_gclk) begin
    c3_probe <= c2_probe;
    c3_bank  <= hash_bank;
    c3_row   <= hash_row;
    c3_key   <= c2_key;
  end

  // --------------------------------------------------------------------------
  // Access input register and buffer
  // --------------------------------------------------------------------------
  logic                  acc_valid_q;
  logic                  acc_write_q;
  logic [2:0]            acc_bank_q;
  logic [7:0]            acc_row_q;
  logic [ENTRY_BITS-1:0] acc_wdata_q;
  logic                  buffer_pending;
  logic                  buffer_write;
  logic [2:0]            buffer_bank;
  logic [7:0]            buffer_row;
  logic [ENTRY_BITS-1:0] buffer_wdata;
  logic                  buffer_gclk;

  always_ff @(posedge clk) begin
    acc_valid_q <= acc_valid;
    acc_write_q <= acc_write;
    acc_bank_q  <= acc_bank;
    acc_row_q   <= acc_row;
    acc_wdata_q <= acc_wdata;
  end

  sbl_clock_gate u_gate_buffer (
    .clk     (clk),
    .en      (acc_valid_q),
    .test_en (scan_en),
    .gclk    (buffer_gclk)
  );

  always_ff @(posedge buffer_gclk) begin
    buffer_write <= acc_write_q;
    buffer_bank  <= acc_bank_q;
    buffer_row   <= acc_row_q;
    buffer_wdata <= acc_wdata_q;
  end

  // --------------------------------------------------------------------------
  // Bank arbiter
  // --------------------------------------------------------------------------
  // The search at c4 owns its bank. A write takes any other bank in the same
  // cycle, and a read needs a cycle with no search at c4, because both would
  // land in the one c5 read-data register.
  logic write_fire;
  logic read_fire;
  logic access_fire;

  assign write_fire  = buffer_pending & buffer_write & cleared & ~(c3_valid & (c3_bank == buffer_bank));
  assign read_fire   = buffer_pending & ~buffer_write & cleared & ~c3_valid;
  assign access_fire = write_fire | read_fire;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      buffer_pending <= 1'b0;
    end else if (acc_valid_q) begin
      buffer_pending <= 1'b1;
    end else if (access_fire) begin
      buffer_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // c4 SRAM banks
  // --------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] sram_wdata;
  logic [ENTRY_BITS-1:0] bank_rdata [BANKS_PER_WAY];

  assign sram_wdata = clear_write ? '0 : buffer_wdata;

  for (genvar b = 0; b < BANKS_PER_WAY; b++) begin : g_bank
    logic       search_select;
    logic       access_select;
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign search_select = c3_valid & (c3_bank == 3'(b));
    assign access_select = access_fire & (buffer_bank == 3'(b));
    assign ce            = clear_write | search_select | access_select;
    assign we            = clear_write | (access_select & buffer_write);
    assign addr          = clear_write ? clear_row : (access_select ? buffer_row : c3_row);

    sbl_sram_sp #(
      .WORDS (ROWS),
      .BITS  (ENTRY_BITS)
    ) u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (sram_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // c4 key copy
  // --------------------------------------------------------------------------
  logic                c4_valid;
  logic                c4_live;
  logic                c4_read;
  logic                c4_probe;
  logic [2:0]          c4_bank;
  logic [7:0]          c4_row;
  logic [KEY_BITS-1:0] c4_key;
  logic                c4_gclk;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      c4_valid <= 1'b0;
      c4_live  <= 1'b0;
      c4_read  <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
      c4_live  <= c3_valid & cleared;
      c4_read  <= read_fire;
    end
  end

  sbl_clock_gate u_gate_c4 (
    .clk     (clk),
    .en      (c3_valid | read_fire),
    .test_en (scan_en),
    .gclk    (c4_gclk)
  );

  always_ff @(posedge c4_gclk) begin
    c4_probe <= c3_probe;
    c4_bank  <= read_fire ? buffer_bank : c3_bank;
    c4_row   <= read_fire ? buffer_row : c3_row;
    c4_key   <= c3_key;
  end

  // --------------------------------------------------------------------------
  // c5 read-data register
  // --------------------------------------------------------------------------
  logic                  c5_valid;
  logic                  c5_live;
  logic                  c5_read;
  logic                  c5_probe;
  logic [2:0]            c5_bank;
  logic [7:0]            c5_row;
  logic [KEY_BITS-1:0]   c5_key;
  logic [ENTRY_BITS-1:0] c5_word;
  logic [ENTRY_BITS-1:0] read_word;
  logic                  c5_gclk;

  // bank select
  always_comb begin
    read_word = '0;
    for (int b = 0; b < BANKS_PER_WAY; b++) begin
      read_word = read_word | (bank_rdata[b] & {ENTRY_BITS{c4_bank == 3'(b)}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      c5_valid <= 1'b0;
      c5_live  <= 1'b0;
      c5_read  <= 1'b0;
    end else begin
      c5_valid <= c4_valid;
      c5_live  <= c4_live;
      c5_read  <= c4_read;
    end
  end

  sbl_clock_gate u_gate_c5 (
    .clk     (clk),
    .en      (c4_valid | c4_read),
    .test_en (scan_en),
    .gclk    (c5_gclk)
  );

  always_ff @(posedge c5_gclk) begin
    c5_probe <= c4_probe;
    c5_bank  <= c4_bank;
    c5_row   <= c4_row;
    c5_key   <= c4_key;
    c5_word  <= read_word;
  end

  // --------------------------------------------------------------------------
  // c6 check and correction register
  // --------------------------------------------------------------------------
  logic                  c6_valid;
  logic                  c6_live;
  logic                  c6_read;
  logic                  c6_probe;
  logic [2:0]            c6_bank;
  logic [7:0]            c6_row;
  logic [KEY_BITS-1:0]   c6_key;
  logic [ENTRY_BITS-1:0] c6_word;
  logic                  c6_single;
  logic                  c6_double;
  logic [ENTRY_BITS-1:0] corrected_word;
  logic                  single_error;
  logic                  double_error;
  logic                  c6_gclk;

  sbl_way_check u_check (
    .word         (c5_word),
    .corrected    (corrected_word),
    .single_error (single_error),
    .double_error (double_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      c6_valid <= 1'b0;
      c6_live  <= 1'b0;
      c6_read  <= 1'b0;
    end else begin
      c6_valid <= c5_valid;
      c6_live  <= c5_live;
      c6_read  <= c5_read;
    end
  end

  sbl_clock_gate u_gate_c6 (
    .clk     (clk),
    .en      (c5_valid | c5_read),
    .test_en (scan_en),
    .gclk    (c6_gclk)
  );

  always_ff @(posedge c6_gclk) begin
    c6_probe  <= c5_probe;
    c6_bank   <= c5_bank;
    c6_row    <= c5_row;
    c6_key    <= c5_key;
    c6_word   <= corrected_word;
    c6_single <= single_error;
    c6_double <= double_error;
  end

  // --------------------------------------------------------------------------
  // c7 compare and result registers
  // --------------------------------------------------------------------------
  logic       entry_checked;
  logic       entry_valid;
  logic       entry_static;
  logic [7:0] entry_stamp;
  logic       key_equal;
  logic [7:0] lease_age;
  logic       lease_expired;
  logic       read_out;
  logic       rd_gclk;

  assign entry_checked = c6_live | c6_read;
  assign entry_valid   = c6_word[ENT_VALID];
  assign entry_static  = c6_word[ENT_STATIC];
  assign entry_stamp   = c6_word[ENT_STAMP_LSB+:8];
  assign key_equal     = (c6_word[KEY_BITS-1:0] == c6_key);
  assign lease_age     = epoch_q - entry_stamp;
  assign read_out      = (c6_live & c6_probe) | c6_read;

  // lease expiry
  // Static entries age out as well in this version of the design.
  assign lease_expired = (lease_age > lease_limit_q);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      res_valid    <= 1'b0;
      res_probe    <= 1'b0;
      res_match    <= 1'b0;
      res_expired  <= 1'b0;
      res_static   <= 1'b0;
      res_free     <= 1'b0;
      res_ecc_corr <= 1'b0;
      res_ecc_fail <= 1'b0;
      rd_valid     <= 1'b0;
      acc_done     <= 1'b0;
    end else begin
      res_valid    <= c6_valid;
      res_probe    <= c6_valid & c6_probe;
      res_match    <= c6_live & entry_valid & key_equal & ~c6_double;
      res_expired  <= entry_checked & entry_valid & ~c6_double & lease_expired;
      res_static   <= entry_checked & entry_static;
      res_free     <= entry_checked & ~entry_valid & ~c6_double;
      res_ecc_corr <= entry_checked & c6_single;
      res_ecc_fail <= entry_checked & c6_double;
      rd_valid     <= read_out;
      acc_done     <= write_fire | c6_read;
    end
  end

  always_ff @(posedge clk) begin
    res_bank <= c6_bank;
    res_row  <= c6_row;
  end

  sbl_clock_gate u_gate_rd (
    .clk     (clk),
    .en      (read_out),
    .test_en (scan_en),
    .gclk    (rd_gclk)
  );

  always_ff @(posedge rd_gclk) begin
    rd_data <= c6_word;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Checks wait for the reset at the port, so a random start state before it is
  // not taken as a fault.
  a_c5_single_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_q !== 1'b1)
    !(c4_valid && c4_read));

  a_one_access : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_q !== 1'b1)
    !(acc_valid_q && buffer_pending));

endmodule
