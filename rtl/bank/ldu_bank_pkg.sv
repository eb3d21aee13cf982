// =============================================================================
// ldu_bank_pkg.sv : bank pipeline fields and SEC-DED code
// =============================================================================

package ldu_bank_pkg;

  // Request fields carried down the pipeline
  typedef struct packed {
    logic [2:0]  op;
    logic [7:0]  set;
    logic [14:0] tag;
    logic [4:0]  byte_index;
    logic [2:0]  size;
    logic        extend_sign;
    logic [5:0]  dest;
    logic        lane;
    logic [5:0]  seq;
  } bank_meta_t;

  // ---------------------------------------------------------------------------
  // SEC-DED (72,64) Hsiao code
  // ---------------------------------------------------------------------------

  // Data bit j has column j of the parity-check matrix. Columns 0 to 55 are
  // the 56 patterns of weight three in ascending order. Columns 56 to 63 have
  // weight five, the complements of {i, i+1, i+3} mod 8, so that every check
  // bit covers exactly 26 data bits. Check bit k has the unit column 1 << k.
  function automatic logic [511:0] secded_columns();
    logic [511:0] columns;
    logic [7:0]   pattern;
    int           count;
    columns = '0;
    count   = 0;
    for (int value = 0; value < 256; value++) begin
      pattern = 8'(value);
      if ($countones(pattern) == 3) begin
        columns[8*count +: 8] = pattern;
        count++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      pattern = '0;
      pattern[i]         = 1'b1;
      pattern[(i+1) % 8] = 1'b1;
      pattern[(i+3) % 8] = 1'b1;
      columns[8*(56+i) +: 8] = ~pattern;
    end
    return columns;
  endfunction

  localparam logic [511:0] SECDED_COLUMNS = secded_columns();

  // Row k marks the data bits that check bit k covers
  function automatic logic [511:0] secded_rows();
    logic [511:0] rows;
    rows = '0;
    for (int j = 0; j < 64; j++) begin
      for (int k = 0; k < 8; k++) begin
        rows[64*k + j] = SECDED_COLUMNS[8*j + k];
      end
    end
    return rows;
  endfunction

  localparam logic [511:0] SECDED_ROWS = secded_rows();

  // Flipping two check bits gives an even syndrome, which always decodes as
  // uncorrectable, so a store writes an uncorrectable granule back with it.
  localparam logic [7:0] SECDED_POISON = 8'h03;

endpackage
