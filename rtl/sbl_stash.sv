// ============================================================================
// sbl_stash.sv : eight-entry stash with parallel key compare
// ============================================================================
module sbl_stash
  import sbl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               cfg_epoch,
  input  logic [7:0]               cfg_lease_limit,

  // lookup, c1 key in, c2 result out
  input  logic                     lk_valid,
  input  logic [KEY_BITS-1:0]      lk_key,
  output logic                     lk_hit,
  output logic                     lk_expired,
  output logic                     lk_static,
  output logic [2:0]               lk_index,
  output logic                     lk_match,

  // engine write
  input  logic                     wr_en,
  input  logic [2:0]               wr_index,
  input  logic                     wr_valid,
  input  logic                     wr_static,
  input  logic [7:0]               wr_stamp,
  input  logic [KEY_BITS-1:0]      wr_key,
  input  logic                     rotate,

  // engine read
  input  logic [2:0]               rd_index,
  output logic                     rd_valid,
  output logic                     rd_static,
  output logic [7:0]               rd_stamp,
  output logic [KEY_BITS-1:0]      rd_key,

  // state
  output logic [STASH_ENTRIES-1:0] expired,
  output logic [2:0]               oldest,
  output logic [2:0]               free_index,
  output logic                     full,
  output logic [3:0]               count
);

  logic [STASH_ENTRIES-1:0] entry_valid;
  logic [STASH_ENTRIES-1:0] entry_static;
  logic [7:0]               entry_stamp [STASH_ENTRIES];
  logic [KEY_BITS-1:0]      entry_key   [STASH_ENTRIES];
  logic [2:0]               order       [STASH_ENTRIES];

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // Each entry has its own gate. Reset opens every gate so that the valid bits
  // clear behind it.
  for (genvar i = 0; i < STASH_ENTRIES; i++) begin : g_entry
    logic gclk;

    sbl_clock_gate u_gate (
      .clk     (clk),
      .en      ((wr_en && wr_index == 3'(i)) || !rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    logic                valid_q;
    logic                static_q;
    logic [7:0]          stamp_q;
    logic [KEY_BITS-1:0] key_q;

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= wr_valid;
      end
    end

    always_ff @(posedge gclk) begin
      static_q <= wr_static;
      stamp_q  <= wr_stamp;
      key_q    <= wr_key;
    end

    assign entry_valid[i]  = valid_q;
    assign entry_static[i] = static_q;
    assign entry_stamp[i]  = stamp_q;
    assign entry_key[i]    = key_q;

    // lease check, dynamic entries only
    logic [7:0] age;
    assign age        = cfg_epoch - entry_stamp[i];
    assign expired[i] = entry_valid[i] & !entry_static[i] & (age > cfg_lease_limit);
  end

  // --------------------------------------------------------------------------
  // Lookup compare
  // --------------------------------------------------------------------------
  logic [STASH_ENTRIES-1:0] match;
  logic                     first_found;
  logic [2:0]               first_index;

  always_comb begin
    for (int i = 0; i < STASH_ENTRIES; i++)
      match[i] = entry_valid[i] && entry_key[i] == lk_key;
    first_found = 1'b0;
    first_index = '0;
    for (int i = STASH_ENTRIES - 1; i >= 0; i--) begin
      if (match[i]) begin
        first_found = 1'b1;
        first_index = 3'(i);
      end
    end
  end

  logic lk_valid_q;
  logic lk_match_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid_q <= 1'b0;
      lk_match_q <= 1'b0;
    end else begin
      lk_valid_q <= lk_valid;
      lk_match_q <= first_found;
    end
  end

  always_ff @(posedge clk) begin
    lk_index   <= first_index;
    lk_static  <= first_found & entry_static[first_index];
    lk_expired <= expired[first_index];
  end

  // The engine takes lk_match for its own probes whether or not the top
  // qualifies the c1 stage for them.
  assign lk_hit   = lk_valid_q & lk_match_q;
  assign lk_match = lk_match_q;

  // --------------------------------------------------------------------------
  // Engine read
  // --------------------------------------------------------------------------
  // A free entry reads as zero, like an invalid table word.
  assign rd_valid  = entry_valid[rd_index];
  assign rd_static = rd_valid & entry_static[rd_index];
  assign rd_stamp  = rd_valid ? entry_stamp[rd_index] : '0;
  assign rd_key    = rd_valid ? entry_key[rd_index] : '0;

  // --------------------------------------------------------------------------
  // Age order and occupancy
  // --------------------------------------------------------------------------
  // order[0 .. count-1] lists the valid entries, oldest first. A new entry
  // goes to the back, a cleared one leaves the list and a rotation moves the
  // oldest to the back.
  always_comb begin
    count = '0;
    for (int i = 0; i < STASH_ENTRIES; i++)
      count = count + 4'(entry_valid[i]);
    full       = &entry_valid;
    free_index = '0;
    for (int i = STASH_ENTRIES - 1; i >= 0; i--)
      if (!entry_valid[i])
        free_index = 3'(i);
  end

  assign oldest = order[0];

  logic                     insert;
  logic                     remove;
  logic [2:0]               remove_index;
  logic [STASH_ENTRIES-1:0] shift;
  logic [2:0]               order_next [STASH_ENTRIES];
  logic [3:0]               tail;

  assign insert       = (wr_en & wr_valid & !entry_valid[wr_index]) | rotate;
  assign remove       = (wr_en & !wr_valid & entry_valid[wr_index]) | rotate;
  assign remove_index = rotate ? order[0] : wr_index;
  assign tail         = remove ? count - 4'd1 : count;

  always_comb begin
    for (int k = 0; k < STASH_ENTRIES; k++) begin
      shift[k] = remove && 4'(k) < count && (order[k] == remove_index);
      if (k > 0)
        shift[k] = shift[k] | shift[k-1];
    end
    for (int k = 0; k < STASH_ENTRIES; k++) begin
      if (shift[k] && k < STASH_ENTRIES - 1)
        order_next[k] = order[k+1];
      else
        order_next[k] = order[k];
      if (insert && tail == 4'(k))
        order_next[k] = rotate ? order[0] : wr_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < STASH_ENTRIES; k++)
        order[k] <= 3'(k);
    end else begin
      for (int k = 0; k < STASH_ENTRIES; k++)
        order[k] <= order_next[k];
    end
  end

endmodule
