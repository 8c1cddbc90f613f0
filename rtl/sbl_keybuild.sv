// ============================================================================
// sbl_keybuild.sv : descriptor and key registers, partition input copies
// ============================================================================
module sbl_keybuild
  import sbl_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rst_core_n,
  input  logic                                scan_en,

  // descriptor in
  input  logic                                desc_valid,
  input  logic [DESC_BITS-1:0]                desc_data,

  // VLAN table
  output logic                                vlan_read,
  output logic [11:0]                         vlan_id,
  input  logic [2:0]                          vlan_enables,

  // probes
  input  logic                                prb_req,
  input  logic [KEY_BITS-1:0]                 prb_key,
  output logic                                prb_grant,

  // searches
  output logic [WAYS-1:0]                     srch_valid,
  output logic [WAYS-1:0]                     srch_probe,
  output logic [WAYS-1:0][KEY_BITS-1:0]       srch_key,

  // stash lookup
  output logic                                lk_valid,
  output logic [KEY_BITS-1:0]                 lk_key,
  input  logic                                lk_hit,
  input  logic                                lk_expired,
  input  logic                                lk_static,
  input  logic [2:0]                          lk_index,

  // accesses from the learning engine
  input  logic [WAYS-1:0]                     eng_acc_valid,
  input  logic                                eng_acc_write,
  input  logic [2:0]                          eng_acc_bank,
  input  logic [7:0]                          eng_acc_row,
  input  logic [ENTRY_BITS-1:0]               eng_acc_wdata,

  // accesses
  output logic [WAYS-1:0]                     acc_valid,
  output logic [WAYS-1:0]                     acc_write,
  output logic [WAYS-1:0][2:0]                acc_bank,
  output logic [WAYS-1:0][7:0]                acc_row,
  output logic [WAYS-1:0][ENTRY_BITS-1:0]     acc_wdata,

  // configuration
  input  logic [7:0]                          epoch,
  input  logic [7:0]                          lease_limit,
  output logic [WAYS-1:0][7:0]                cfg_epoch,
  output logic [WAYS-1:0][7:0]                cfg_lease_limit,

  // lookup state at c8
  output logic                                m_valid,
  output logic [15:0]                         m_tag,
  output logic                                m_guard,
  output logic                                m_dhcp,
  output logic                                m_stash_live,
  output logic                                m_stash_old,
  output logic [2:0]                          m_stash_index
);

  localparam int LINE_BITS = 16 + 2 + 5;
  localparam int LINE_LAST = 8;

  // --------------------------------------------------------------------------
  // c0 descriptor register
  // --------------------------------------------------------------------------
  // The valid bit takes the port reset, not the core copy, so a descriptor in
  // the first cycle after reset is taken.
  logic                 c0_valid;
  logic [DESC_BITS-1:0] c0_data;
  logic                 c0_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= desc_valid;
    end
  end

  sbl_clock_gate u_gate_c0 (
    .clk     (clk),
    .en      (desc_valid),
    .test_en (scan_en),
    .gclk    (c0_gclk)
  );

  always_ff @(posedge c0_gclk) begin
    c0_data <= desc_data;
  end

  assign vlan_read = c0_valid;
  assign vlan_id   = c0_data[DESC_VLAN_LSB+:12];

  // --------------------------------------------------------------------------
  // c1 key registers, one per partition
  // --------------------------------------------------------------------------
  // A probe takes the key register only in a cycle with no descriptor at c0.
  logic                search_load;
  logic [KEY_BITS-1:0] search_key;

  assign prb_grant   = prb_req & ~c0_valid;
  assign search_load = c0_valid | prb_req;
  assign search_key  = c0_valid ? c0_data[DESC_KEY_LSB+:KEY_BITS] : prb_key;

  for (genvar i = 0; i < WAYS; i++) begin : g_key
    logic [KEY_BITS-1:0] key;
    logic                key_gclk;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        srch_valid[i] <= 1'b0;
        srch_probe[i] <= 1'b0;
      end else begin
        srch_valid[i] <= search_load;
        srch_probe[i] <= prb_grant;
      end
    end

    sbl_clock_gate u_gate_key (
      .clk     (clk),
      .en      (search_load),
      .test_en (scan_en),
      .gclk    (key_gclk)
    );

    always_ff @(posedge key_gclk) begin
      key <= search_key;
    end

    assign srch_key[i] = key;
  end

  // --------------------------------------------------------------------------
  // c1 stash key and lookup state
  // --------------------------------------------------------------------------
  // The stash key copy takes probes as well, because the learning engine
  // reads the stash compare of its key probe. lk_valid marks lookups only.
  logic [15:0] c1_tag;
  logic [3:0]  c1_class;
  logic        stash_gclk;
  logic        c1_gclk;

  sbl_clock_gate u_gate_stash (
    .clk     (clk),
    .en      (search_load),
    .test_en (scan_en),
    .gclk    (stash_gclk)
  );

  always_ff @(posedge stash_gclk) begin
    lk_key <= search_key;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= c0_valid;
    end
  end

  sbl_clock_gate u_gate_c1 (
    .clk     (clk),
    .en      (c0_valid),
    .test_en (scan_en),
    .gclk    (c1_gclk)
  );

  always_ff @(posedge c1_gclk) begin
    c1_tag   <= c0_data[15:0];
    c1_class <= c0_data[DESC_CLASS_LSB+:4];
  end

  // --------------------------------------------------------------------------
  // c2 policy enables
  // --------------------------------------------------------------------------
  logic        guard;
  logic        dhcp;
  logic        c2_valid;
  logic [15:0] c2_tag;
  logic        c2_guard;
  logic        c2_dhcp;
  logic        c2_gclk;

  assign guard = ((c1_class == CLASS_IPV4) & vlan_enables[VLAN_SG]) | ((c1_class == CLASS_ARP) & vlan_enables[VLAN_AI]);
  assign dhcp  = (c1_class == CLASS_DHCP) & vlan_enables[VLAN_DI];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= lk_valid;
    end
  end

  sbl_clock_gate u_gate_c2 (
    .clk     (clk),
    .en      (lk_valid),
    .test_en (scan_en),
    .gclk    (c2_gclk)
  );

  always_ff @(posedge c2_gclk) begin
    c2_tag   <= c1_tag;
    c2_guard <= guard;
    c2_dhcp  <= dhcp;
  end

  // --------------------------------------------------------------------------
  // c3 to c8 delay line
  // --------------------------------------------------------------------------
  // The stash result joins at c3. Expiry counts for dynamic stash entries only.
  logic                 stash_live;
  logic                 stash_old;
  logic [LINE_LAST:3]                line_valid;
  logic [LINE_LAST:3][LINE_BITS-1:0] line_data;
  logic [LINE_BITS-1:0] line_in;

  assign stash_live = lk_hit & ~(lk_expired & ~lk_static);
  assign stash_old  = lk_hit & lk_expired & ~lk_static;
  assign line_in    = {c2_tag, c2_guard, c2_dhcp, stash_live, stash_old, lk_index};

  for (genvar s = 3; s <= LINE_LAST; s++) begin : g_line
    logic                 valid_in;
    logic [LINE_BITS-1:0] data_in;
    logic [LINE_BITS-1:0] data;
    logic                 line_gclk;

    if (s == 3) begin : g_first
      assign valid_in = c2_valid;
      assign data_in  = line_in;
    end else begin : g_next
      assign valid_in = line_valid[s-1];
      assign data_in  = line_data[s-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        line_valid[s] <= 1'b0;
      end else begin
        line_valid[s] <= valid_in;
      end
    end

    sbl_clock_gate u_gate_line (
      .clk     (clk),
      .en      (valid_in),
      .test_en (scan_en),
      .gclk    (line_gclk)
    );

    always_ff @(posedge line_gclk) begin
      data <= data_in;
    end

    assign line_data[s] = data;
  end

  assign m_valid = line_valid[LINE_LAST];
  assign {m_tag, m_guard, m_dhcp, m_stash_live, m_stash_old, m_stash_index} = line_data[LINE_LAST];

  // --------------------------------------------------------------------------
  // Access registers, one set per partition
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < WAYS; i++) begin : g_access
    logic                  write;
    logic [2:0]            bank;
    logic [7:0]            row;
    logic [ENTRY_BITS-1:0] wdata;
    logic                  access_gclk;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        acc_valid[i] <= 1'b0;
      end else begin
        acc_valid[i] <= eng_acc_valid[i];
      end
    end

    sbl_clock_gate u_gate_access (
      .clk     (clk),
      .en      (eng_acc_valid[i]),
      .test_en (scan_en),
      .gclk    (access_gclk)
    );

    always_ff @(posedge access_gclk) begin
      write <= eng_acc_write;
      bank  <= eng_acc_bank;
      row   <= eng_acc_row;
      wdata <= eng_acc_wdata;
    end

    assign acc_write[i] = write;
    assign acc_bank[i]  = bank;
    assign acc_row[i]   = row;
    assign acc_wdata[i] = wdata;
  end

  // --------------------------------------------------------------------------
  // Configuration copies
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    cfg_epoch       <= {WAYS{epoch}};
    cfg_lease_limit <= {WAYS{lease_limit}};
  end

endmodule
