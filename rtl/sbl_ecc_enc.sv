// ============================================================================
// sbl_ecc_enc.sv : Hsiao (128,120) SEC-DED check bit encoder
// ============================================================================
module sbl_ecc_enc
  import sbl_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  output logic [ENTRY_BITS-1:0] codeword
);

  // data bits that feed check bit j
  function automatic logic [DATA_BITS-1:0] check_mask(input logic [2:0] j);
    logic [7:0] column;
    check_mask = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      column = ecc_column(i);
      check_mask[i] = column[j];
    end
  endfunction

  assign codeword[DATA_BITS-1:0] = data;

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = check_mask(3'(j));
    assign codeword[ENT_CHECK_LSB+j] = ^(data & MASK);
  end

endmodule
