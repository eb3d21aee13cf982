// =============================================================================
// ldu_macro_drive.sv : SRAM enables, addresses and write data
// =============================================================================

// The macros register these pins at the end of the fan-out cycle, and every
// input comes from the B2 or read-modify-write buffer registers.
module ldu_macro_drive
  import ldu_pkg::*;
  import ldu_bank_pkg::*;
(
  input  logic         request_valid,
  input  bank_meta_t   request_meta,
  input  logic         inject_enable,
  input  logic         inject_double,
  input  logic [6:0]   inject_bit,
  input  logic [3:0]   inject_granule,

  input  logic         buffer_ready,
  input  logic         buffer_write,
  input  logic         buffer_install,
  input  logic [7:0]   buffer_set,
  input  logic [1:0]   buffer_way,
  input  logic [255:0] buffer_data,
  input  logic [31:0]  buffer_check,
  input  logic [63:0]  buffer_tags,

  output logic [3:0]   way_enable,
  output logic [3:0]   way_write_enable,
  output logic [7:0]   way_address,
  output logic [255:0] data_write_data,
  output logic [31:0]  check_write_data,
  output logic [1:0]   tag_enable,
  output logic [1:0]   tag_write_enable,
  output logic [6:0]   tag_address,
  output logic [63:0]  tag_write_data,

  output logic         write_seen,
  output logic         install_written
);

  logic         is_load;
  logic         is_store;
  logic         is_install;
  logic         is_write;
  logic         is_clear;
  logic         read_ways;
  logic         read_tags;
  logic         write_word;
  logic         write_tags;
  logic [3:0]   write_way;
  logic [1:0]   read_half;
  logic [1:0]   write_half;
  logic [255:0] inject_data;
  logic [31:0]  inject_check;

  // Operation decode
  assign is_load    = request_valid && request_meta.op == OP_LOAD;
  assign is_store   = request_valid && request_meta.op == OP_STORE;
  assign is_install = request_valid && request_meta.op == OP_INSTALL;
  assign is_write   = request_valid && request_meta.op == OP_WRITE;
  assign is_clear   = request_valid && request_meta.op == OP_CLEAR;

  assign read_ways  = is_load || is_store;
  assign read_tags  = is_load || is_store || is_install;
  assign write_word = is_write && buffer_ready && buffer_write;
  assign write_tags = write_word && buffer_install;

  // Data and check-bit macros
  assign write_way        = 4'(1 << buffer_way) & {4{write_word}};
  assign way_enable       = {4{read_ways}} | write_way;
  assign way_write_enable = write_way;
  assign way_address      = is_write ? buffer_set : request_meta.set;

  ldu_ecc_inject u_inject (
    .enable       (inject_enable),
    .double       (inject_double),
    .bit_index    (inject_bit),
    .granule_mask (inject_granule),
    .data_mask    (inject_data),
    .check_mask   (inject_check)
  );

  assign data_write_data  = buffer_data ^ inject_data;
  assign check_write_data = buffer_check ^ inject_check;

  // Tag macros, selected by set bit 7
  assign read_half  = request_meta.set[7] ? 2'b10 : 2'b01;
  assign write_half = buffer_set[7] ? 2'b10 : 2'b01;

  // CLEAR writes the row in both tag macros
  assign tag_enable       = ({2{read_tags}} & read_half) | ({2{write_tags}} & write_half) | {2{is_clear}};
  assign tag_write_enable = ({2{write_tags}} & write_half) | {2{is_clear}};
  assign tag_address      = is_write ? buffer_set[6:0] : request_meta.set[6:0];
  assign tag_write_data   = is_clear ? 64'h0 : buffer_tags;

  // Buffer handshake
  assign write_seen      = is_write;
  assign install_written = write_tags;

endmodule
