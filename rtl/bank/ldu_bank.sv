// =============================================================================
// ldu_bank.sv : one cache bank, four ways of 256 sets
// =============================================================================

module ldu_bank
  import ldu_pkg::*;
  import ldu_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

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
  output logic [7:0]   ecc_syndrome,

  input  logic         cfg_check_en,
  input  logic         cfg_inject_en,
  input  logic         cfg_inject_double,
  input  logic [6:0]   cfg_inject_bit,
  input  logic [3:0]   cfg_inject_granule
);

  // Scan chains are stitched in layout
  assign scan_out = 4'h0;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic              b2_valid;
  bank_meta_t        b2_meta;
  logic [255:0]      b2_write_data;
  logic [31:0]       b2_byte_enable;
  logic              b2_check_enable;
  logic              b2_inject_enable;
  logic              b2_inject_double;
  logic [6:0]        b2_inject_bit;
  logic [3:0]        b2_inject_granule;

  logic              rmw_start;
  logic              rmw_start_install;
  logic              s3_valid;
  bank_meta_t        s3_meta;
  logic              s3_read_ways;
  logic              s3_rmw;
  logic [3:0]        s3_hit;
  logic [63:0]       s3_tag_row;
  bank_meta_t        b4_meta;
  logic [3:0]        b4_hit;
  logic              b4_select;
  logic              b4_rmw;
  logic [3:0][255:0] b4_way_data;
  logic [3:0][31:0]  b4_way_check;
  logic              b5_valid;
  bank_meta_t        b5_meta;
  logic              b5_check;
  logic              b5_hit;
  logic [1:0]        b5_way;
  logic              b5_rmw_live;
  logic [255:0]      b5_data;
  logic [31:0]       b5_syndrome;
  logic [255:0]      corrected_data;
  logic [3:0]        granule_uncorrectable;

  logic              buffer_ready;
  logic              buffer_write;
  logic              buffer_install;
  logic [7:0]        buffer_set;
  logic [1:0]        buffer_way;
  logic [255:0]      buffer_data;
  logic [31:0]       buffer_check;
  logic [63:0]       buffer_tags;
  logic              write_seen;
  logic              install_written;

  logic [3:0]        way_enable;
  logic [3:0]        way_write_enable;
  logic [7:0]        way_address;
  logic [255:0]      data_write_data;
  logic [31:0]       check_write_data;
  logic [1:0]        tag_enable;
  logic [1:0]        tag_write_enable;
  logic [6:0]        tag_address;
  logic [63:0]       tag_write_data;
  logic [3:0][127:0] data_low_read;
  logic [3:0][127:0] data_high_read;
  logic [3:0][31:0]  check_read;
  logic [1:0][63:0]  tag_read;

  // ---------------------------------------------------------------------------
  // B2 input registers
  // ---------------------------------------------------------------------------

  ldu_bank_input u_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .req_valid          (req_valid),
    .req_op             (req_op),
    .req_set            (req_set),
    .req_tag            (req_tag),
    .req_byte           (req_byte),
    .req_size           (req_size),
    .req_signed         (req_signed),
    .req_dest           (req_dest),
    .req_lane           (req_lane),
    .req_seq            (req_seq),
    .req_wdata          (req_wdata),
    .req_be             (req_be),
    .cfg_check_en       (cfg_check_en),
    .cfg_inject_en      (cfg_inject_en),
    .cfg_inject_double  (cfg_inject_double),
    .cfg_inject_bit     (cfg_inject_bit),
    .cfg_inject_granule (cfg_inject_granule),
    .valid              (b2_valid),
    .meta               (b2_meta),
    .write_data         (b2_write_data),
    .byte_enable        (b2_byte_enable),
    .check_enable       (b2_check_enable),
    .inject_enable      (b2_inject_enable),
    .inject_double      (b2_inject_double),
    .inject_bit         (b2_inject_bit),
    .inject_granule     (b2_inject_granule)
  );

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  ldu_bank_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .b2_valid          (b2_valid),
    .b2_meta           (b2_meta),
    .b2_check_enable   (b2_check_enable),
    .s3_hit            (s3_hit),
    .rmw_start         (rmw_start),
    .rmw_start_install (rmw_start_install),
    .s3_valid          (s3_valid),
    .s3_meta           (s3_meta),
    .s3_read_ways      (s3_read_ways),
    .s3_rmw            (s3_rmw),
    .b4_meta           (b4_meta),
    .b4_hit            (b4_hit),
    .b4_select         (b4_select),
    .b4_rmw            (b4_rmw),
    .b5_valid          (b5_valid),
    .b5_meta           (b5_meta),
    .b5_check          (b5_check),
    .b5_hit            (b5_hit),
    .b5_way            (b5_way),
    .b5_rmw_live       (b5_rmw_live)
  );

  // ---------------------------------------------------------------------------
  // Cycle 3: macro pins
  // ---------------------------------------------------------------------------

  ldu_macro_drive u_drive (
    .request_valid    (b2_valid),
    .request_meta     (b2_meta),
    .inject_enable    (b2_inject_enable),
    .inject_double    (b2_inject_double),
    .inject_bit       (b2_inject_bit),
    .inject_granule   (b2_inject_granule),
    .buffer_ready     (buffer_ready),
    .buffer_write     (buffer_write),
    .buffer_install   (buffer_install),
    .buffer_set       (buffer_set),
    .buffer_way       (buffer_way),
    .buffer_data      (buffer_data),
    .buffer_check     (buffer_check),
    .buffer_tags      (buffer_tags),
    .way_enable       (way_enable),
    .way_write_enable (way_write_enable),
    .way_address      (way_address),
    .data_write_data  (data_write_data),
    .check_write_data (check_write_data),
    .tag_enable       (tag_enable),
    .tag_write_enable (tag_write_enable),
    .tag_address      (tag_address),
    .tag_write_data   (tag_write_data),
    .write_seen       (write_seen),
    .install_written  (install_written)
  );

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  ldu_sram_data u_data_w0_lo (
    .clk          (clk),
    .enable       (way_enable[0]),
    .write_enable (way_write_enable[0]),
    .address      (way_address),
    .write_data   (data_write_data[127:0]),
    .read_data    (data_low_read[0])
  );

  ldu_sram_data u_data_w0_hi (
    .clk          (clk),
    .enable       (way_enable[0]),
    .write_enable (way_write_enable[0]),
    .address      (way_address),
    .write_data   (data_write_data[255:128]),
    .read_data    (data_high_read[0])
  );

  ldu_sram_data u_data_w1_lo (
    .clk          (clk),
    .enable       (way_enable[1]),
    .write_enable (way_write_enable[1]),
    .address      (way_address),
    .write_data   (data_write_data[127:0]),
    .read_data    (data_low_read[1])
  );

  ldu_sram_data u_data_w1_hi (
    .clk          (clk),
    .enable       (way_enable[1]),
    .write_enable (way_write_enable[1]),
    .address      (way_address),
    .write_data   (data_write_data[255:128]),
    .read_data    (data_high_read[1])
  );

  ldu_sram_data u_data_w2_lo (
    .clk          (clk),
    .enable       (way_enable[2]),
    .write_enable (way_write_enable[2]),
    .address      (way_address),
    .write_data   (data_write_data[127:0]),
    .read_data    (data_low_read[2])
  );

  ldu_sram_data u_data_w2_hi (
    .clk          (clk),
    .enable       (way_enable[2]),
    .write_enable (way_write_enable[2]),
    .address      (way_address),
    .write_data   (data_write_data[255:128]),
    .read_data    (data_high_read[2])
  );

  ldu_sram_data u_data_w3_lo (
    .clk          (clk),
    .enable       (way_enable[3]),
    .write_enable (way_write_enable[3]),
    .address      (way_address),
    .write_data   (data_write_data[127:0]),
    .read_data    (data_low_read[3])
  );

  ldu_sram_data u_data_w3_hi (
    .clk          (clk),
    .enable       (way_enable[3]),
    .write_enable (way_write_enable[3]),
    .address      (way_address),
    .write_data   (data_write_data[255:128]),
    .read_data    (data_high_read[3])
  );

  ldu_sram_check u_check_w0 (
    .clk          (clk),
    .enable       (way_enable[0]),
    .write_enable (way_write_enable[0]),
    .address      (way_address),
    .write_data   (check_write_data),
    .read_data    (check_read[0])
  );

  ldu_sram_check u_check_w1 (
    .clk          (clk),
    .enable       (way_enable[1]),
    .write_enable (way_write_enable[1]),
    .address      (way_address),
    .write_data   (check_write_data),
    .read_data    (check_read[1])
  );

  ldu_sram_check u_check_w2 (
    .clk          (clk),
    .enable       (way_enable[2]),
    .write_enable (way_write_enable[2]),
    .address      (way_address),
    .write_data   (check_write_data),
    .read_data    (check_read[2])
  );

  ldu_sram_check u_check_w3 (
    .clk          (clk),
    .enable       (way_enable[3]),
    .write_enable (way_write_enable[3]),
    .address      (way_address),
    .write_data   (check_write_data),
    .read_data    (check_read[3])
  );

  ldu_sram_tag u_tag_0 (
    .clk          (clk),
    .enable       (tag_enable[0]),
    .write_enable (tag_write_enable[0]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read[0])
  );

  ldu_sram_tag u_tag_1 (
    .clk          (clk),
    .enable       (tag_enable[1]),
    .write_enable (tag_write_enable[1]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read[1])
  );

  // ---------------------------------------------------------------------------
  // Cycle 4: tag compare and B4
  // ---------------------------------------------------------------------------

  ldu_tag_compare u_compare (
    .enable     (s3_valid),
    .upper_half (s3_meta.set[7]),
    .lower_row  (tag_read[0]),
    .upper_row  (tag_read[1]),
    .tag        (s3_meta.tag),
    .row        (s3_tag_row),
    .hit        (s3_hit)
  );

  ldu_way_registers u_ways (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (s3_read_ways),
    .data_low  (data_low_read),
    .data_high (data_high_read),
    .check     (check_read),
    .way_data  (b4_way_data),
    .way_check (b4_way_check)
  );

  // ---------------------------------------------------------------------------
  // Cycle 5: way select and syndromes into B5
  // ---------------------------------------------------------------------------

  ldu_syndrome_stage u_syndrome (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (b4_select),
    .hit       (b4_hit),
    .way_data  (b4_way_data),
    .way_check (b4_way_check),
    .data      (b5_data),
    .syndrome  (b5_syndrome)
  );

  // ---------------------------------------------------------------------------
  // Cycle 6: correction and extract into B6
  // ---------------------------------------------------------------------------

  ldu_output_stage u_output (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .b5_valid              (b5_valid),
    .b5_meta               (b5_meta),
    .b5_check              (b5_check),
    .b5_hit                (b5_hit),
    .b5_way                (b5_way),
    .b5_data               (b5_data),
    .b5_syndrome           (b5_syndrome),
    .corrected_data        (corrected_data),
    .granule_uncorrectable (granule_uncorrectable),
    .rsp_valid             (rsp_valid),
    .rsp_op                (rsp_op),
    .rsp_hit               (rsp_hit),
    .rsp_lane              (rsp_lane),
    .rsp_dest              (rsp_dest),
    .rsp_data              (rsp_data),
    .rsp_err               (rsp_err),
    .rsp_set               (rsp_set),
    .rsp_tag               (rsp_tag),
    .rsp_byte              (rsp_byte),
    .rsp_size              (rsp_size),
    .rsp_signed            (rsp_signed),
    .rsp_seq               (rsp_seq),
    .ecc_valid             (ecc_valid),
    .ecc_uncorr            (ecc_uncorr),
    .ecc_set               (ecc_set),
    .ecc_way               (ecc_way),
    .ecc_granule           (ecc_granule),
    .ecc_syndrome          (ecc_syndrome)
  );

  // ---------------------------------------------------------------------------
  // Read-modify-write buffer
  // ---------------------------------------------------------------------------

  ldu_rmw_buffer u_buffer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .start                 (rmw_start),
    .start_install         (rmw_start_install),
    .start_set             (b2_meta.set),
    .start_data            (b2_write_data),
    .start_byte_enable     (b2_byte_enable),
    .capture_tags          (s3_rmw),
    .tag_row               (s3_tag_row),
    .decide                (b4_rmw),
    .decide_hit            (b4_hit),
    .decide_tag            (b4_meta.tag),
    .merge                 (b5_rmw_live),
    .corrected_data        (corrected_data),
    .granule_uncorrectable (granule_uncorrectable),
    .write_seen            (write_seen),
    .install_written       (install_written),
    .ready                 (buffer_ready),
    .write                 (buffer_write),
    .install               (buffer_install),
    .set                   (buffer_set),
    .way                   (buffer_way),
    .data                  (buffer_data),
    .check                 (buffer_check),
    .tags                  (buffer_tags)
  );

endmodule
