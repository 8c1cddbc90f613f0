// ============================================================================
// sbl_way_check.sv : Hsiao SEC-DED syndrome and correction
// ============================================================================
module sbl_way_check
  import sbl_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] word,
  output logic [ENTRY_BITS-1:0] corrected,
  output logic                  single_error,
  output logic                  double_error
);

  function automatic logic [CHECK_BITS-1:0][DATA_BITS-1:0] check_masks();
    logic [7:0] column;
    check_masks = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      column = ecc_column(i);
      for (int j = 0; j < CHECK_BITS; j++) begin
        check_masks[j][i] = column[j];
      end
    end
  endfunction

  localparam logic [CHECK_BITS-1:0][DATA_BITS-1:0] MASKS = check_masks();

  logic [CHECK_BITS-1:0] syndrome;
  logic [ENTRY_BITS-1:0] flip;

  // syndrome
  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_syndrome
    assign syndrome[j] = ^(word[DATA_BITS-1:0] & MASKS[j]) ^ word[ENT_CHECK_LSB+j];
  end

  // single-bit correction
  for (genvar i = 0; i < DATA_BITS; i++) begin : g_data_flip
    localparam logic [CHECK_BITS-1:0] COLUMN = ecc_column(i);

    assign flip[i] = (syndrome == COLUMN);
  end

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check_flip
    localparam logic [CHECK_BITS-1:0] COLUMN = CHECK_BITS'(1 << j);

    assign flip[ENT_CHECK_LSB+j] = (syndrome == COLUMN);
  end

  assign corrected = word ^ flip;

  // classification
  // Every odd-weight syndrome is a column of the code, so odd weight means a
  // single error and a non-zero even weight a double error.
  assign single_error = ^syndrome;
  assign double_error = (syndrome != '0) & ~(^syndrome);

endmodule
