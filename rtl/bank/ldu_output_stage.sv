// =============================================================================
// ldu_output_stage.sv : correction, load extract and the B6 response register
// =============================================================================

module ldu_output_stage
  import ldu_pkg::*;
  import ldu_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         b5_valid,
  input  bank_meta_t   b5_meta,
  input  logic         b5_check,
  input  logic         b5_hit,
  input  logic [1:0]   b5_way,
  input  logic [255:0] b5_data,
  input  logic [31:0]  b5_syndrome,

  output logic [255:0] corrected_data,
  output logic [3:0]   granule_uncorrectable,

  output logic         rsp_valid,
  output logic [2:0]   rsp_op,
  output logic         rsp_hit,
  output logic         rsp_lane,
  output logic [5:0]   rsp_dest,
  output logic [255:0] rsp_data,
  output logic         rsp_err,
  output logic [7:0]   rsp_set,
  output logic [14:0]  rsp_tag,
  output logic [4:0]   rsp_byte,
  output logic [2:0]   rsp_size,
  output logic         rsp_signed,
  output logic [5:0]   rsp_seq,

  output logic         ecc_valid,
  output logic         ecc_uncorr,
  output logic [7:0]   ecc_set,
  output logic [1:0]   ecc_way,
  output logic [1:0]   ecc_granule,
  output logic [7:0]   ecc_syndrome
);

  logic [3:0]   granule_error;
  logic [255:0] load_result;
  logic         event_valid;
  logic [1:0]   event_granule;
  logic         load_hit;
  logic         gated_clk;

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < 4; g++) begin : g_granule
    ldu_secded_correct u_correct (
      .enable        (b5_check),
      .data          (b5_data[64*g +: 64]),
      .syndrome      (b5_syndrome[8*g +: 8]),
      .corrected     (corrected_data[64*g +: 64]),
      .error         (granule_error[g]),
      .uncorrectable (granule_uncorrectable[g])
    );
  end

  // ---------------------------------------------------------------------------
  // Load result
  // ---------------------------------------------------------------------------

  ldu_subword_extract u_extract (
    .word        (corrected_data),
    .byte_index  (b5_meta.byte_index),
    .size        (b5_meta.size),
    .extend_sign (b5_meta.extend_sign),
    .result      (load_result)
  );

  // ---------------------------------------------------------------------------
  // Error event
  // ---------------------------------------------------------------------------

  assign event_valid = b5_valid && b5_hit && (|granule_error);

  // Lowest granule in error
  always_comb begin
    casez (granule_error)
      4'b???1: event_granule = 2'd0;
      4'b??10: event_granule = 2'd1;
      4'b?100: event_granule = 2'd2;
      default: event_granule = 2'd3;
    endcase
  end

  // ---------------------------------------------------------------------------
  // B6 registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      rsp_op     <= 3'd0;
      rsp_hit    <= 1'b0;
      rsp_lane   <= 1'b0;
      rsp_dest   <= 6'd0;
      rsp_err    <= 1'b0;
      rsp_set    <= 8'd0;
      rsp_tag    <= 15'd0;
      rsp_byte   <= 5'd0;
      rsp_size   <= 3'd0;
      rsp_signed <= 1'b0;
      rsp_seq    <= 6'd0;
      ecc_valid  <= 1'b0;
    end else begin
      rsp_valid  <= b5_valid;
      rsp_op     <= b5_meta.op;
      rsp_hit    <= b5_valid && b5_hit;
      rsp_lane   <= b5_meta.lane;
      rsp_dest   <= b5_meta.dest;
      rsp_err    <= b5_valid && b5_hit && (|granule_uncorrectable);
      rsp_set    <= b5_meta.set;
      rsp_tag    <= b5_meta.tag;
      rsp_byte   <= b5_meta.byte_index;
      rsp_size   <= b5_meta.size;
      rsp_signed <= b5_meta.extend_sign;
      rsp_seq    <= b5_meta.seq;
      ecc_valid  <= event_valid;
    end
  end

  // Event details hold until the next event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_uncorr   <= 1'b0;
      ecc_set      <= 8'd0;
      ecc_way      <= 2'd0;
      ecc_granule  <= 2'd0;
      ecc_syndrome <= 8'd0;
    end else if (event_valid) begin
      ecc_uncorr   <= |granule_uncorrectable;
      ecc_set      <= b5_meta.set;
      ecc_way      <= b5_way;
      ecc_granule  <= event_granule;
      ecc_syndrome <= b5_syndrome[8*event_granule +: 8];
    end
  end

  // Load data only changes on a load hit
  assign load_hit = b5_valid && b5_hit && b5_meta.op == OP_LOAD;

  ldu_clock_gate u_gate (
    .clk         (clk),
    .enable      (load_hit),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    rsp_data <= load_result;
  end

endmodule
