// =============================================================================
// ldu_bank_input.sv : B2 registers on every request and configuration input
// =============================================================================

module ldu_bank_input
  import ldu_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic [2:0]   req_op,
  input  logic [7:0]   req_set,
  input  logic [14:0]  req_tag,
  input  logic [4:0]   req_byte,
  input  logic [2:0]   req_size,
  input  logic         req_signed,
  input  logic [5:0]   req_dest,
  input  logic         req_lane,
  input  logic [5:0]   req_seq,
  input  logic [255:0] req_wdata,
  input  logic [31:0]  req_be,

  input  logic         cfg_check_en,
  input  logic         cfg_inject_en,
  input  logic         cfg_inject_double,
  input  logic [6:0]   cfg_inject_bit,
  input  logic [3:0]   cfg_inject_granule,

  output logic         valid,
  output bank_meta_t   meta,
  output logic [255:0] write_data,
  output logic [31:0]  byte_enable,
  output logic         check_enable,
  output logic         inject_enable,
  output logic         inject_double,
  output logic [6:0]   inject_bit,
  output logic [3:0]   inject_granule
);

  // Control fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid          <= 1'b0;
      meta           <= '0;
      check_enable   <= 1'b0;
      inject_enable  <= 1'b0;
      inject_double  <= 1'b0;
      inject_bit     <= '0;
      inject_granule <= '0;
    end else begin
      valid            <= req_valid;
      meta.op          <= req_op;
      meta.set         <= req_set;
      meta.tag         <= req_tag;
      meta.byte_index  <= req_byte;
      meta.size        <= req_size;
      meta.extend_sign <= req_signed;
      meta.dest        <= req_dest;
      meta.lane        <= req_lane;
      meta.seq         <= req_seq;
      check_enable     <= cfg_check_en;
      inject_enable    <= cfg_inject_en;
      inject_double    <= cfg_inject_double;
      inject_bit       <= cfg_inject_bit;
      inject_granule   <= cfg_inject_granule;
    end
  end

  // Store and install data
  always_ff @(posedge clk) begin
    write_data  <= req_wdata;
    byte_enable <= req_be;
  end

endmodule
