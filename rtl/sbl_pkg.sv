// ============================================================================
// sbl_pkg.sv : sizes, encodings, seeds and hash and code tables
// ============================================================================
package sbl_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int BANKS_PER_WAY   = 8;
  localparam int WAYS            = 4;
  localparam int ROWS            = 256;
  localparam int KEY_BITS        = 98;
  localparam int DESC_BITS       = 118;
  localparam int VERDICT_BITS    = 36;
  localparam int ENTRY_BITS      = 128;
  localparam int DATA_BITS       = 120;
  localparam int CHECK_BITS      = 8;
  localparam int HASH_BITS       = 16;
  localparam int SEED_BITS       = 64;
  localparam int STASH_ENTRIES   = 8;
  localparam int QUEUE_DEPTH     = 128;
  localparam int WAY_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 32;
  localparam int SCAN_CHAINS_TOP = WAYS * WAY_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // ------------------------------------------------------------------------
  // Descriptor fields
  // ------------------------------------------------------------------------
  localparam int DESC_MAC_LSB   = 70;
  localparam int DESC_IP_LSB    = 38;
  localparam int DESC_VLAN_LSB  = 26;
  localparam int DESC_PORT_LSB  = 20;
  localparam int DESC_CLASS_LSB = 16;
  localparam int DESC_KEY_LSB   = 20;

  // key bit positions (key = desc_data[117:20])
  localparam int KEY_MAC_LSB  = 50;
  localparam int KEY_IP_LSB   = 18;
  localparam int KEY_VLAN_LSB = 6;

  localparam logic [3:0] CLASS_IPV4 = 4'd1;
  localparam logic [3:0] CLASS_ARP  = 4'd2;
  localparam logic [3:0] CLASS_DHCP = 4'd3;

  // VLAN enable bits within a VLAN's nibble
  localparam int VLAN_SG = 0;
  localparam int VLAN_AI = 1;
  localparam int VLAN_DI = 2;

  // ------------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------------
  localparam logic [1:0] ACT_PERMIT = 2'd0;
  localparam logic [1:0] ACT_DROP   = 2'd1;
  localparam logic [1:0] ACT_COPY   = 2'd2;

  localparam logic [2:0] RSN_NONE    = 3'd0;
  localparam logic [2:0] RSN_HIT     = 3'd1;
  localparam logic [2:0] RSN_MISS    = 3'd2;
  localparam logic [2:0] RSN_EXPIRED = 3'd3;
  localparam logic [2:0] RSN_ECC     = 3'd4;
  localparam logic [2:0] RSN_DHCP    = 3'd5;

  // ------------------------------------------------------------------------
  // Table entry
  // ------------------------------------------------------------------------
  localparam int ENT_VALID     = 98;
  localparam int ENT_STATIC    = 99;
  localparam int ENT_STAMP_LSB = 100;
  localparam int ENT_CHECK_LSB = 120;

  // ------------------------------------------------------------------------
  // Learn command and status
  // ------------------------------------------------------------------------
  localparam logic [1:0] OP_ADD    = 2'b01;
  localparam logic [1:0] OP_DELETE = 2'b10;

  localparam int LRN_OP_LSB  = 126;
  localparam int LRN_STATIC  = 125;
  localparam int LRN_TAG_LSB = 117;

  localparam logic [3:0] LST_ADDED     = 4'd0;
  localparam logic [3:0] LST_UPDATED   = 4'd1;
  localparam logic [3:0] LST_STASHED   = 4'd2;
  localparam logic [3:0] LST_REJECTED  = 4'd3;
  localparam logic [3:0] LST_DELETED   = 4'd4;
  localparam logic [3:0] LST_NOT_FOUND = 4'd5;
  localparam logic [3:0] LST_INVALID   = 4'd6;

  // ------------------------------------------------------------------------
  // APB register offsets (word address = byte offset >> 2)
  // ------------------------------------------------------------------------
  localparam logic [31:0] SBL_ID = 32'h5342_4C01;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_EPOCH_PERIOD = 12'h00C;
  localparam logic [11:0] REG_LEASE_LIMIT  = 12'h010;
  localparam logic [11:0] REG_EPOCH        = 12'h014;
  localparam logic [11:0] REG_CNT_LOOKUP   = 12'h020;
  localparam logic [11:0] REG_CNT_HIT      = 12'h024;
  localparam logic [11:0] REG_CNT_DROP     = 12'h028;
  localparam logic [11:0] REG_CNT_ADD      = 12'h02C;
  localparam logic [11:0] REG_CNT_DELETE   = 12'h030;
  localparam logic [11:0] REG_CNT_REJECT   = 12'h034;
  localparam logic [11:0] REG_CNT_AGED     = 12'h038;
  localparam logic [11:0] REG_CNT_ECC_CORR = 12'h03C;
  localparam logic [11:0] REG_CNT_ECC_FAIL = 12'h040;
  localparam logic [11:0] REG_ENTRY_SEL    = 12'h050;
  localparam logic [11:0] REG_ENTRY_DATA0  = 12'h054;
  localparam logic [11:0] REG_ENTRY_DATA1  = 12'h058;
  localparam logic [11:0] REG_ENTRY_DATA2  = 12'h05C;
  localparam logic [11:0] REG_ENTRY_DATA3  = 12'h060;
  localparam logic [11:0] REG_ENTRY_CMD    = 12'h064;
  localparam logic [11:0] REG_VLAN_SEL     = 12'h070;
  localparam logic [11:0] REG_VLAN_DATA0   = 12'h074;
  localparam logic [11:0] REG_VLAN_DATA1   = 12'h078;
  localparam logic [11:0] REG_VLAN_CMD     = 12'h07C;

  localparam logic [1:0] ENT_OP_READ  = 2'd1;
  localparam logic [1:0] ENT_OP_WRITE = 2'd2;
  localparam logic [1:0] ENT_OP_RAW   = 2'd3;

  localparam int APB_TIMEOUT_CYCLES = 64;

  // ------------------------------------------------------------------------
  // Hash seeds, one per way; chosen by model/seeds.py, which checks their ranks
  // ------------------------------------------------------------------------
  localparam logic [63:0] SBL_SEED [WAYS] = '{
    64'h854a_6c62_0544_84e9,
    64'h0b3d_4baf_cab2_804e,
    64'h7592_b2e2_1380_ab66,
    64'h14ee_13fe_56dc_9cdd
  };

  // ------------------------------------------------------------------------
  // Hash matrix expansion
  // ------------------------------------------------------------------------
  // Entry M[r][c] is the XOR of two seed bits whose positions come from a fixed
  // integer mix of (r, c). Only the seed is an input, so one partition serves
  // every way.
  function automatic logic [31:0] hash_mix(input int r, input int c);
    logic [31:0] x;
    x = 32'(r * KEY_BITS + c) * 32'h9E37_79B1 + 32'h7F4A_7C15;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic int hash_tap_a(input int r, input int c);
    return int'(hash_mix(r, c) & 32'd63);
  endfunction

  function automatic int hash_tap_b(input int r, input int c);
    int a;
    int b;
    a = int'(hash_mix(r, c) & 32'd63);
    b = int'((hash_mix(r, c) >> 6) & 32'd63);
    if (b == a) b = (a + 1) % 64;
    return b;
  endfunction

  // ------------------------------------------------------------------------
  // Hsiao (128,120) columns
  // ------------------------------------------------------------------------
  // Data bits 0..55 take the weight-3 columns, 56..111 the weight-5 columns and
  // 112..119 the weight-7 columns, each group in increasing numeric order.
  function automatic logic [7:0] ecc_column(input int i);
    int n;
    int w;
    int first;
    logic [7:0] pattern;
    if (i < 56) begin
      w = 3;
      first = 0;
    end else if (i < 112) begin
      w = 5;
      first = 56;
    end else begin
      w = 7;
      first = 112;
    end
    n = first;
    ecc_column = 8'h00;
    for (int v = 1; v < 256; v++) begin
      pattern = 8'(v);
      if ($countones(pattern) == w) begin
        if (n == i) ecc_column = pattern;
        n++;
      end
    end
  endfunction

endpackage
