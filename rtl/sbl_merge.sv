// ============================================================================
// sbl_merge.sv : partition result registers, verdict merge and policy
// ============================================================================
module sbl_merge
  import sbl_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // partition results
  input  logic [WAYS-1:0]                 res_valid,
  input  logic [WAYS-1:0]                 res_probe,
  input  logic [WAYS-1:0]                 res_match,
  input  logic [WAYS-1:0]                 res_expired,
  input  logic [WAYS-1:0]                 res_static,
  input  logic [WAYS-1:0]                 res_free,
  input  logic [WAYS-1:0][2:0]            res_bank,
  input  logic [WAYS-1:0][7:0]            res_row,
  input  logic [WAYS-1:0]                 res_ecc_corr,
  input  logic [WAYS-1:0]                 res_ecc_fail,
  input  logic [WAYS-1:0]                 rd_valid,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] rd_data,
  input  logic [WAYS-1:0]                 acc_done,

  // c8 result registers
  output logic [WAYS-1:0]                 w_res_valid,
  output logic [WAYS-1:0]                 w_res_probe,
  output logic [WAYS-1:0]                 w_res_match,
  output logic [WAYS-1:0]                 w_res_expired,
  output logic [WAYS-1:0]                 w_res_static,
  output logic [WAYS-1:0]                 w_res_free,
  output logic [WAYS-1:0][2:0]            w_res_bank,
  output logic [WAYS-1:0][7:0]            w_res_row,
  output logic [WAYS-1:0]                 w_res_ecc_corr,
  output logic [WAYS-1:0]                 w_res_ecc_fail,
  output logic [WAYS-1:0]                 w_rd_valid,
  output logic [WAYS-1:0][ENTRY_BITS-1:0] w_rd_data,
  output logic [WAYS-1:0]                 w_acc_done,

  // lookup state at c8
  input  logic                            m_valid,
  input  logic [15:0]                     m_tag,
  input  logic                            m_guard,
  input  logic                            m_dhcp,
  input  logic                            m_stash_live,
  input  logic                            m_stash_old,
  input  logic [2:0]                      m_stash_index,

  // verdict register
  output logic                            vrd_valid_q,
  output logic [VERDICT_BITS-1:0]         vrd_data_q,

  // check-bit events
  output logic                            ecc_corr_event,
  output logic                            ecc_fail_event
);

  localparam int SOURCES = WAYS + 1;

  // --------------------------------------------------------------------------
  // c8 result registers, one set beside each partition
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < WAYS; i++) begin : g_result
    logic                  probe;
    logic                  match;
    logic                  expired;
    logic                  entry_static;
    logic                  free;
    logic [2:0]            bank;
    logic [7:0]            row;
    logic                  ecc_corr;
    logic                  ecc_fail;
    logic [ENTRY_BITS-1:0] data;
    logic                  result_gclk;
    logic                  data_gclk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        w_res_valid[i] <= 1'b0;
        w_rd_valid[i]  <= 1'b0;
        w_acc_done[i]  <= 1'b0;
      end else begin
        w_res_valid[i] <= res_valid[i];
        w_rd_valid[i]  <= rd_valid[i];
        w_acc_done[i]  <= acc_done[i];
      end
    end

    sbl_clock_gate u_gate_result (
      .clk     (clk),
      .en      (res_valid[i] | rd_valid[i]),
      .test_en (scan_en),
      .gclk    (result_gclk)
    );

    always_ff @(posedge result_gclk) begin
      probe        <= res_probe[i];
      match        <= res_match[i];
      expired      <= res_expired[i];
      entry_static <= res_static[i];
      free         <= res_free[i];
      bank         <= res_bank[i];
      row          <= res_row[i];
      ecc_corr     <= res_ecc_corr[i];
      ecc_fail     <= res_ecc_fail[i];
    end

    assign w_res_probe[i]    = probe;
    assign w_res_match[i]    = match;
    assign w_res_expired[i]  = expired;
    assign w_res_static[i]   = entry_static;
    assign w_res_free[i]     = free;
    assign w_res_bank[i]     = bank;
    assign w_res_row[i]      = row;
    assign w_res_ecc_corr[i] = ecc_corr;
    assign w_res_ecc_fail[i] = ecc_fail;

    sbl_clock_gate u_gate_data (
      .clk     (clk),
      .en      (rd_valid[i]),
      .test_en (scan_en),
      .gclk    (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      data <= rd_data[i];
    end

    assign w_rd_data[i] = data;
  end

  // --------------------------------------------------------------------------
  // Merge over the stash and the four ways
  // --------------------------------------------------------------------------
  // Source 0 is the stash. The first live match in source order wins, because
  // a key can sit in two places while it is moved.
  logic [SOURCES-1:0]       live;
  logic [SOURCES-1:0]       old;
  logic [SOURCES-1:0][13:0] location;
  logic [13:0]              live_location;
  logic [13:0]              old_location;
  logic                     any_live;
  logic                     any_old;
  logic                     any_fail;

  assign live[0]     = m_stash_live;
  assign old[0]      = m_stash_old;
  assign location[0] = {1'b1, 2'd0, 3'd0, 5'd0, m_stash_index};

  for (genvar i = 0; i < WAYS; i++) begin : g_source
    assign live[i+1]     = w_res_match[i] & ~w_res_expired[i];
    assign old[i+1]      = w_res_match[i] & w_res_expired[i];
    assign location[i+1] = {1'b0, 2'(i), w_res_bank[i], w_res_row[i]};
  end

  always_comb begin
    live_location = '0;
    old_location  = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (live[s]) begin
        live_location = location[s];
      end
      if (old[s]) begin
        old_location = location[s];
      end
    end
  end

  assign any_live = |live;
  assign any_old  = |old;
  assign any_fail = |w_res_ecc_fail;

  // --------------------------------------------------------------------------
  // Policy
  // --------------------------------------------------------------------------
  logic [1:0]  action;
  logic [2:0]  reason;
  logic [13:0] hit_location;

  always_comb begin
    if (m_dhcp) begin
      action = ACT_COPY;
      reason = RSN_DHCP;
    end else if (!m_guard) begin
      action = ACT_PERMIT;
      reason = RSN_NONE;
    end else if (any_live) begin
      action = ACT_PERMIT;
      reason = RSN_HIT;
    end else if (any_old) begin
      action = ACT_DROP;
      reason = RSN_EXPIRED;
    end else if (any_fail) begin
      action = ACT_COPY;
      reason = RSN_ECC;
    end else begin
      action = ACT_DROP;
      reason = RSN_MISS;
    end
  end

  assign hit_location = any_live ? live_location : old_location;

  // --------------------------------------------------------------------------
  // c9 merge register and c10 verdict register
  // --------------------------------------------------------------------------
  logic                    c9_valid;
  logic [VERDICT_BITS-1:0] c9_data;
  logic                    c9_gclk;
  logic                    c10_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c9_valid    <= 1'b0;
      vrd_valid_q <= 1'b0;
    end else begin
      c9_valid    <= m_valid;
      vrd_valid_q <= c9_valid;
    end
  end

  sbl_clock_gate u_gate_c9 (
    .clk     (clk),
    .en      (m_valid),
    .test_en (scan_en),
    .gclk    (c9_gclk)
  );

  always_ff @(posedge c9_gclk) begin
    c9_data <= {m_tag, action, any_live, hit_location, reason};
  end

  sbl_clock_gate u_gate_c10 (
    .clk     (clk),
    .en      (c9_valid),
    .test_en (scan_en),
    .gclk    (c10_gclk)
  );

  always_ff @(posedge c10_gclk) begin
    vrd_data_q <= c9_data;
  end

  // --------------------------------------------------------------------------
  // Check-bit events
  // --------------------------------------------------------------------------
  // One event for each search or access read in which some way reports the
  // error, however many ways do.
  logic [WAYS-1:0] result_seen;

  assign result_seen = w_res_valid | w_rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corr_event <= 1'b0;
      ecc_fail_event <= 1'b0;
    end else begin
      ecc_corr_event <= |(w_res_ecc_corr & result_seen);
      ecc_fail_event <= |(w_res_ecc_fail & result_seen);
    end
  end

endmodule
