// ============================================================================
// sbl_way_hash.sv : keyed GF(2) hash to bank and row
// ============================================================================
module sbl_way_hash
  import sbl_pkg::*;
(
  input  logic [SEED_BITS-1:0] seed,
  input  logic [KEY_BITS-1:0]  key,
  output logic [2:0]           bank,
  output logic [7:0]           row
);

  logic [HASH_BITS-1:0] hash;

  // matrix rows
  for (genvar r = 0; r < HASH_BITS; r++) begin : g_hash_bit
    logic [KEY_BITS-1:0] terms;

    for (genvar c = 0; c < KEY_BITS; c++) begin : g_term
      localparam int TAP_A = hash_tap_a(r, c);
      localparam int TAP_B = hash_tap_b(r, c);

      assign terms[c] = key[c] & (seed[TAP_A] ^ seed[TAP_B]);
    end

    assign hash[r] = ^terms;
  end

  // index
  // The bank field is scaled rather than truncated, so 6 or 7 banks are
  // loaded evenly.
  assign row  = hash[7:0];
  assign bank = 3'((11'(hash[15:8]) * 11'(BANKS_PER_WAY)) >> 8);

endmodule
