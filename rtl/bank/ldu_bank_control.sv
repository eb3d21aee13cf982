// =============================================================================
// ldu_bank_control.sv : pipeline control from B2 to B5
// =============================================================================

module ldu_bank_control
  import ldu_pkg::*;
  import ldu_bank_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       b2_valid,
  input  bank_meta_t b2_meta,
  input  logic       b2_check_enable,

  input  logic [3:0] s3_hit,

  output logic       rmw_start,
  output logic       rmw_start_install,

  output logic       s3_valid,
  output bank_meta_t s3_meta,
  output logic       s3_read_ways,
  output logic       s3_rmw,

  output bank_meta_t b4_meta,
  output logic [3:0] b4_hit,
  output logic       b4_select,
  output logic       b4_rmw,

  output logic       b5_valid,
  output bank_meta_t b5_meta,
  output logic       b5_check,
  output logic       b5_hit,
  output logic [1:0] b5_way,
  output logic       b5_rmw_live
);

  logic       b2_read;
  logic       b2_rmw;
  logic       b2_write;
  logic       b2_check;
  logic       b4_valid;
  logic [1:0] rmw_id;
  logic [1:0] rmw_id_next;

  logic       s3_check;
  logic [1:0] s3_rmw_id;
  logic       b4_check;
  logic [1:0] b4_rmw_id;
  logic [1:0] b5_rmw_id;

  // ---------------------------------------------------------------------------
  // B2 decode
  // ---------------------------------------------------------------------------

  // WRITE and CLEAR end in the SRAM cycle and give no response
  assign b2_read  = b2_valid && (b2_meta.op == OP_LOAD || b2_meta.op == OP_STORE ||
                                 b2_meta.op == OP_INSTALL);
  assign b2_rmw   = b2_valid && (b2_meta.op == OP_STORE || b2_meta.op == OP_INSTALL);
  assign b2_write = b2_valid && b2_meta.op == OP_WRITE;

  // A store read always checks and corrects
  assign b2_check = (b2_meta.op == OP_LOAD && b2_check_enable) || b2_meta.op == OP_STORE;

  assign rmw_start         = b2_rmw;
  assign rmw_start_install = b2_meta.op == OP_INSTALL;

  // Each read half takes a new identifier, and a WRITE retires it. The
  // buffer only takes the steps of a read half whose identifier is current,
  // so neither a cancelled read half nor one whose WRITE came early can
  // change it later.
  assign rmw_id_next = rmw_id + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_id <= 2'd0;
    end else if (b2_rmw || b2_write) begin
      rmw_id <= rmw_id_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      s3_meta   <= '0;
      s3_check  <= 1'b0;
      s3_rmw_id <= 2'd0;
      b4_valid  <= 1'b0;
      b4_meta   <= '0;
      b4_check  <= 1'b0;
      b4_rmw_id <= 2'd0;
      b4_hit    <= 4'h0;
      b5_valid  <= 1'b0;
      b5_meta   <= '0;
      b5_check  <= 1'b0;
      b5_rmw_id <= 2'd0;
      b5_hit    <= 1'b0;
      b5_way    <= 2'd0;
    end else begin
      s3_valid  <= b2_read;
      s3_meta   <= b2_meta;
      s3_check  <= b2_check;
      s3_rmw_id <= rmw_id_next;
      b4_valid  <= s3_valid;
      b4_meta   <= s3_meta;
      b4_check  <= s3_check;
      b4_rmw_id <= s3_rmw_id;
      b4_hit    <= s3_hit;
      b5_valid  <= b4_valid;
      b5_meta   <= b4_meta;
      b5_check  <= b4_check;
      b5_rmw_id <= b4_rmw_id;
      b5_hit    <= |b4_hit;
      b5_way    <= way_number(b4_hit);
    end
  end

  function automatic logic [1:0] way_number(input logic [3:0] onehot);
    way_number = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage conditions
  // ---------------------------------------------------------------------------

  assign s3_read_ways = s3_valid && (s3_meta.op == OP_LOAD || s3_meta.op == OP_STORE);
  assign b4_select    = b4_valid && (b4_meta.op == OP_LOAD || b4_meta.op == OP_STORE) && (|b4_hit);

  // Only the last step of a read half sets the buffer ready, so only it needs
  // the identifier. The earlier steps of a stale read half are always
  // overwritten by those of the newer one, which follow in pipeline order.
  assign s3_rmw      = s3_valid && (s3_meta.op == OP_STORE || s3_meta.op == OP_INSTALL);
  assign b4_rmw      = b4_valid && (b4_meta.op == OP_STORE || b4_meta.op == OP_INSTALL);
  assign b5_rmw_live = b5_valid && (b5_meta.op == OP_STORE || b5_meta.op == OP_INSTALL) &&
                       b5_rmw_id == rmw_id;

endmodule
