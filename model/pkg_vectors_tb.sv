// ============================================================================
// pkg_vectors_tb.sv : package hash and code functions against the vectors
// ============================================================================
module pkg_vectors_tb;
  import sbl_pkg::*;

  localparam int HASH_LINES = 256;
  localparam int ECC_LINES  = 320;

  logic [211:0] hash_vec [HASH_LINES];
  logic [259:0] ecc_vec  [ECC_LINES];

  // ------------------------------------------------------------------------
  // Package expansion
  // ------------------------------------------------------------------------
  function automatic logic [15:0] way_hash(input logic [63:0] seed, input logic [KEY_BITS-1:0] key);
    logic [15:0] h;
    h = '0;
    for (int r = 0; r < HASH_BITS; r++) begin
      for (int c = 0; c < KEY_BITS; c++) begin
        if (key[c] && (seed[hash_tap_a(r, c)] ^ seed[hash_tap_b(r, c)])) h[r] = ~h[r];
      end
    end
    return h;
  endfunction

  function automatic logic [7:0] check_bits(input logic [DATA_BITS-1:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      if (data[i]) check = check ^ ecc_column(i);
    end
    return check;
  endfunction

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  initial begin
    int errors;
    int encoded;
    logic [97:0] key;
    logic [15:0] h;
    logic [7:0]  field;
    logic [2:0]  bank;
    logic [127:0] word;
    string cases;

    errors = 0;
    encoded = 0;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    $readmemh({cases, "/model_hash.hex"}, hash_vec);
    $readmemh({cases, "/model_ecc.hex"}, ecc_vec);

    for (int n = 0; n < HASH_LINES; n++) begin
      key = hash_vec[n][97:0];
      for (int w = 0; w < WAYS; w++) begin
        h = way_hash(SBL_SEED[w], key);
        field = h[15:8];
        bank = 3'((16'(field) * 16'(BANKS_PER_WAY)) >> 8);
        if (h !== hash_vec[n][100 + 16 * w +: 16] || {1'b0, bank, h[7:0]} !== hash_vec[n][164 + 12 * w +: 12]) begin
          $display("hash mismatch: line %0d way %0d key %h", n, w, key);
          errors++;
        end
      end
    end

    for (int n = 0; n < ECC_LINES; n++) begin
      word = ecc_vec[n][127:0];
      if (ecc_vec[n][257:256] == 2'b00) begin
        encoded++;
        if (check_bits(word[119:0]) !== word[127:120]) begin
          $display("check bit mismatch: line %0d", n);
          errors++;
        end
      end
    end

    if (encoded == 0 || hash_vec[HASH_LINES-1] === 'x) begin
      $display("vectors not read");
      errors++;
    end
    if (errors == 0) $display("PKG VECTORS PASS: %0d hash lines, %0d encoder lines", HASH_LINES, encoded);
    else $fatal(1, "PKG VECTORS FAIL: %0d errors", errors);
    $finish;
  end

endmodule
