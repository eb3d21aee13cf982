// =============================================================================
// tilapia_ldu.sv : load unit and four-bank L1 data cache
// =============================================================================

module tilapia_ldu
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Load slots
  input  logic         ld0_valid,
  input  logic [31:0]  ld0_base,
  input  logic [31:0]  ld0_offset,
  input  logic [2:0]   ld0_size,
  input  logic         ld0_signed,
  input  logic [5:0]   ld0_dest,
  input  logic         ld1_valid,
  input  logic [31:0]  ld1_base,
  input  logic [31:0]  ld1_offset,
  input  logic [2:0]   ld1_size,
  input  logic         ld1_signed,
  input  logic [5:0]   ld1_dest,
  output logic         ld_stall,

  // Store port
  input  logic         st_valid,
  input  logic [24:0]  st_addr,
  input  logic [255:0] st_data,
  input  logic [31:0]  st_be,
  output logic         st_stall,

  // Scoreboard
  input  logic [11:0]  sb_src_valid,
  input  logic [71:0]  sb_src_reg,
  input  logic [3:0]   sb_dst_valid,
  input  logic [23:0]  sb_dst_reg,
  output logic         sb_stall,

  // Hit write ports
  output logic         rf0_wen,
  output logic [5:0]   rf0_wreg,
  output logic [255:0] rf0_wdata,
  output logic         rf0_werr,
  output logic         rf1_wen,
  output logic [5:0]   rf1_wreg,
  output logic [255:0] rf1_wdata,
  output logic         rf1_werr,

  // Fill write port
  output logic         rff_wen,
  output logic [5:0]   rff_wreg,
  output logic [255:0] rff_wdata,

  // L2 link
  output logic         l2_req_valid,
  output logic         l2_req_write,
  output logic [4:0]   l2_req_id,
  output logic [25:0]  l2_req_addr,
  output logic [127:0] l2_req_data,
  output logic [15:0]  l2_req_be,
  input  logic         l2_req_credit,
  input  logic         l2_fill_valid,
  input  logic [4:0]   l2_fill_id,
  input  logic [1:0]   l2_fill_beat,
  input  logic [127:0] l2_fill_data,
  output logic         l2_fill_credit,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // Scan; the top's own chains are stitched in layout.
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Reset rank
  // ---------------------------------------------------------------------------

  logic [3:0] rst_bank_n;
  logic       rst_miss_n;
  logic       rst_issue_n;
  logic       rst_arbiter_n;
  logic       rst_return_n;
  logic       rst_scoreboard_n;
  logic       rst_regs_n;

  ldu_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_bank_n       (rst_bank_n),
    .rst_miss_n       (rst_miss_n),
    .rst_issue_n      (rst_issue_n),
    .rst_arbiter_n    (rst_arbiter_n),
    .rst_return_n     (rst_return_n),
    .rst_scoreboard_n (rst_scoreboard_n),
    .rst_regs_n       (rst_regs_n)
  );

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  logic [1:0]          ld_take_count;
  logic                st_take;
  logic [1:0]          i0_ld_valid;
  logic [1:0][14:0]    i0_ld_low;
  logic [1:0]          i0_ld_carry;
  logic [1:0][14:0]    i0_ld_base_high;
  logic [1:0][14:0]    i0_ld_offset_high;
  logic [1:0][3:0]     i0_ld_bank;
  logic [1:0][2:0]     i0_ld_size;
  logic [1:0]          i0_ld_signed;
  logic [1:0][5:0]     i0_ld_dest;
  logic                i0_st_valid;
  logic [24:0]         i0_st_addr;
  logic [255:0]        i0_st_data;
  logic [31:0]         i0_st_be;
  logic                i0_st_be_zero;
  logic [2:0]          i0_st_slot;
  logic [2:0]          st_slot_next;

  ldu_issue u_issue (
    .clk               (clk),
    .rst_n             (rst_issue_n),
    .scan_en           (scan_en),
    .ld0_valid         (ld0_valid),
    .ld0_base          (ld0_base),
    .ld0_offset        (ld0_offset),
    .ld0_size          (ld0_size),
    .ld0_signed        (ld0_signed),
    .ld0_dest          (ld0_dest),
    .ld1_valid         (ld1_valid),
    .ld1_base          (ld1_base),
    .ld1_offset        (ld1_offset),
    .ld1_size          (ld1_size),
    .ld1_signed        (ld1_signed),
    .ld1_dest          (ld1_dest),
    .st_valid          (st_valid),
    .st_addr           (st_addr),
    .st_data           (st_data),
    .st_be             (st_be),
    .st_slot_next      (st_slot_next),
    .ld_stall          (ld_stall),
    .sb_stall          (sb_stall),
    .st_stall          (st_stall),
    .ld_take_count     (ld_take_count),
    .st_take           (st_take),
    .i0_ld_valid       (i0_ld_valid),
    .i0_ld_low         (i0_ld_low),
    .i0_ld_carry       (i0_ld_carry),
    .i0_ld_base_high   (i0_ld_base_high),
    .i0_ld_offset_high (i0_ld_offset_high),
    .i0_ld_bank        (i0_ld_bank),
    .i0_ld_size        (i0_ld_size),
    .i0_ld_signed      (i0_ld_signed),
    .i0_ld_dest        (i0_ld_dest),
    .i0_st_valid       (i0_st_valid),
    .i0_st_addr        (i0_st_addr),
    .i0_st_data        (i0_st_data),
    .i0_st_be          (i0_st_be),
    .i0_st_be_zero     (i0_st_be_zero),
    .i0_st_slot        (i0_st_slot)
  );

  // ---------------------------------------------------------------------------
  // Arbiter and A1 request registers
  // ---------------------------------------------------------------------------

  logic                ld_hold;
  logic                st_hold;
  logic                be_idle;
  logic [3:0]          inst_valid;
  logic [7:0]          inst_set;
  logic [14:0]         inst_tag;
  logic [3:0][255:0]   inst_data;
  logic [3:0]          inst_done;
  logic                inval_start;
  logic                init_done;
  logic                inval_busy;
  logic                inval_done;
  logic [1:0]          conflict_count;
  logic                sq_write;
  logic [1:0]          sq_tail;
  logic [3:0]          wd_store;
  logic [1:0]          wd_slot;
  logic [255:0]        wd_data;
  logic [31:0]         wd_be;

  logic [3:0]          req_valid;
  logic [3:0][2:0]     req_op;
  logic [3:0][7:0]     req_set;
  logic [3:0][14:0]    req_tag;
  logic [3:0][4:0]     req_byte;
  logic [3:0][2:0]     req_size;
  logic [3:0]          req_signed;
  logic [3:0][5:0]     req_dest;
  logic [3:0]          req_lane;
  logic [3:0][5:0]     req_seq;
  logic [3:0][255:0]   req_wdata;
  logic [3:0][31:0]    req_be;

  ldu_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_arbiter_n),
    .rst_pin_n         (rst_n),
    .i0_ld_valid       (i0_ld_valid),
    .i0_ld_low         (i0_ld_low),
    .i0_ld_carry       (i0_ld_carry),
    .i0_ld_base_high   (i0_ld_base_high),
    .i0_ld_offset_high (i0_ld_offset_high),
    .i0_ld_bank        (i0_ld_bank),
    .i0_ld_size        (i0_ld_size),
    .i0_ld_signed      (i0_ld_signed),
    .i0_ld_dest        (i0_ld_dest),
    .ld_take_count     (ld_take_count),
    .i0_st_valid       (i0_st_valid),
    .i0_st_addr        (i0_st_addr),
    .i0_st_slot        (i0_st_slot),
    .i0_st_be_zero     (i0_st_be_zero),
    .st_take           (st_take),
    .ld_hold           (ld_hold),
    .st_hold           (st_hold),
    .be_idle           (be_idle),
    .inst_valid        (inst_valid),
    .inst_set          (inst_set),
    .inst_tag          (inst_tag),
    .inst_done         (inst_done),
    .inval_start       (inval_start),
    .init_done         (init_done),
    .inval_busy        (inval_busy),
    .inval_done        (inval_done),
    .conflict_count    (conflict_count),
    .ld_stall          (ld_stall),
    .st_stall          (st_stall),
    .sq_write          (sq_write),
    .sq_tail           (sq_tail),
    .wd_store          (wd_store),
    .wd_slot           (wd_slot),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_set           (req_set),
    .req_tag           (req_tag),
    .req_byte          (req_byte),
    .req_size          (req_size),
    .req_signed        (req_signed),
    .req_dest          (req_dest),
    .req_lane          (req_lane),
    .req_seq           (req_seq)
  );

  ldu_store_queue u_store_queue (
    .clk       (clk),
    .scan_en   (scan_en),
    .write     (sq_write),
    .tail      (sq_tail),
    .data_in   (i0_st_data),
    .be_in     (i0_st_be),
    .slot      (wd_slot),
    .slot_data (wd_data),
    .slot_be   (wd_be)
  );

  ldu_request_data u_request_data (
    .store      (wd_store),
    .store_data (wd_data),
    .store_be   (wd_be),
    .inst_data  (inst_data),
    .req_wdata  (req_wdata),
    .req_be     (req_be)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [3:0][3:0]     bank_scan_out;
  logic [3:0]          rsp_valid;
  logic [3:0][2:0]     rsp_op;
  logic [3:0]          rsp_hit;
  logic [3:0]          rsp_lane;
  logic [3:0][5:0]     rsp_dest;
  logic [3:0][255:0]   rsp_data;
  logic [3:0]          rsp_err;
  logic [3:0][7:0]     rsp_set;
  logic [3:0][14:0]    rsp_tag;
  logic [3:0][4:0]     rsp_byte;
  logic [3:0][2:0]     rsp_size;
  logic [3:0]          rsp_signed;
  logic [3:0][5:0]     rsp_seq;
  logic [3:0]          ecc_valid;
  logic [3:0]          ecc_uncorr;
  logic [3:0][7:0]     ecc_set;
  logic [3:0][1:0]     ecc_way;
  logic [3:0][1:0]     ecc_granule;
  logic [3:0][7:0]     ecc_syndrome;
  logic                cfg_check_en;
  logic [3:0]          cfg_inject_en;
  logic                cfg_inject_double;
  logic [6:0]          cfg_inject_bit;
  logic [3:0]          cfg_inject_granule;

  ldu_bank u_bank0 (
    .clk                (clk),
    .rst_n              (rst_bank_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (bank_scan_out[0]),
    .req_valid          (req_valid[0]),
    .req_op             (req_op[0]),
    .req_set            (req_set[0]),
    .req_tag            (req_tag[0]),
    .req_byte           (req_byte[0]),
    .req_size           (req_size[0]),
    .req_signed         (req_signed[0]),
    .req_dest           (req_dest[0]),
    .req_lane           (req_lane[0]),
    .req_seq            (req_seq[0]),
    .req_wdata          (req_wdata[0]),
    .req_be             (req_be[0]),
    .rsp_valid          (rsp_valid[0]),
    .rsp_op             (rsp_op[0]),
    .rsp_hit            (rsp_hit[0]),
    .rsp_lane           (rsp_lane[0]),
    .rsp_dest           (rsp_dest[0]),
    .rsp_data           (rsp_data[0]),
    .rsp_err            (rsp_err[0]),
    .rsp_set            (rsp_set[0]),
    .rsp_tag            (rsp_tag[0]),
    .rsp_byte           (rsp_byte[0]),
    .rsp_size           (rsp_size[0]),
    .rsp_signed         (rsp_signed[0]),
    .rsp_seq            (rsp_seq[0]),
    .ecc_valid          (ecc_valid[0]),
    .ecc_uncorr         (ecc_uncorr[0]),
    .ecc_set            (ecc_set[0]),
    .ecc_way            (ecc_way[0]),
    .ecc_granule        (ecc_granule[0]),
    .ecc_syndrome       (ecc_syndrome[0]),
    .cfg_check_en       (cfg_check_en),
    .cfg_inject_en      (cfg_inject_en[0]),
    .cfg_inject_double  (cfg_inject_double),
    .cfg_inject_bit     (cfg_inject_bit),
    .cfg_inject_granule (cfg_inject_granule)
  );

  ldu_bank u_bank1 (
    .clk                (clk),
    .rst_n              (rst_bank_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (bank_scan_out[1]),
    .req_valid          (req_valid[1]),
    .req_op             (req_op[1]),
    .req_set            (req_set[1]),
    .req_tag            (req_tag[1]),
    .req_byte           (req_byte[1]),
    .req_size           (req_size[1]),
    .req_signed         (req_signed[1]),
    .req_dest           (req_dest[1]),
    .req_lane           (req_lane[1]),
    .req_seq            (req_seq[1]),
    .req_wdata          (req_wdata[1]),
    .req_be             (req_be[1]),
    .rsp_valid          (rsp_valid[1]),
    .rsp_op             (rsp_op[1]),
    .rsp_hit            (rsp_hit[1]),
    .rsp_lane           (rsp_lane[1]),
    .rsp_dest           (rsp_dest[1]),
    .rsp_data           (rsp_data[1]),
    .rsp_err            (rsp_err[1]),
    .rsp_set            (rsp_set[1]),
    .rsp_tag            (rsp_tag[1]),
    .rsp_byte           (rsp_byte[1]),
    .rsp_size           (rsp_size[1]),
    .rsp_signed         (rsp_signed[1]),
    .rsp_seq            (rsp_seq[1]),
    .ecc_valid          (ecc_valid[1]),
    .ecc_uncorr         (ecc_uncorr[1]),
    .ecc_set            (ecc_set[1]),
    .ecc_way            (ecc_way[1]),
    .ecc_granule        (ecc_granule[1]),
    .ecc_syndrome       (ecc_syndrome[1]),
    .cfg_check_en       (cfg_check_en),
    .cfg_inject_en      (cfg_inject_en[1]),
    .cfg_inject_double  (cfg_inject_double),
    .cfg_inject_bit     (cfg_inject_bit),
    .cfg_inject_granule (cfg_inject_granule)
  );

  ldu_bank u_bank2 (
    .clk                (clk),
    .rst_n              (rst_bank_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (bank_scan_out[2]),
    .req_valid          (req_valid[2]),
    .req_op             (req_op[2]),
    .req_set            (req_set[2]),
    .req_tag            (req_tag[2]),
    .req_byte           (req_byte[2]),
    .req_size           (req_size[2]),
    .req_signed         (req_signed[2]),
    .req_dest           (req_dest[2]),
    .req_lane           (req_lane[2]),
    .req_seq            (req_seq[2]),
    .req_wdata          (req_wdata[2]),
    .req_be             (req_be[2]),
    .rsp_valid          (rsp_valid[2]),
    .rsp_op             (rsp_op[2]),
    .rsp_hit            (rsp_hit[2]),
    .rsp_lane           (rsp_lane[2]),
    .rsp_dest           (rsp_dest[2]),
    .rsp_data           (rsp_data[2]),
    .rsp_err            (rsp_err[2]),
    .rsp_set            (rsp_set[2]),
    .rsp_tag            (rsp_tag[2]),
    .rsp_byte           (rsp_byte[2]),
    .rsp_size           (rsp_size[2]),
    .rsp_signed         (rsp_signed[2]),
    .rsp_seq            (rsp_seq[2]),
    .ecc_valid          (ecc_valid[2]),
    .ecc_uncorr         (ecc_uncorr[2]),
    .ecc_set            (ecc_set[2]),
    .ecc_way            (ecc_way[2]),
    .ecc_granule        (ecc_granule[2]),
    .ecc_syndrome       (ecc_syndrome[2]),
    .cfg_check_en       (cfg_check_en),
    .cfg_inject_en      (cfg_inject_en[2]),
    .cfg_inject_double  (cfg_inject_double),
    .cfg_inject_bit     (cfg_inject_bit),
    .cfg_inject_granule (cfg_inject_granule)
  );

  ldu_bank u_bank3 (
    .clk                (clk),
    .rst_n              (rst_bank_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (bank_scan_out[3]),
    .req_valid          (req_valid[3]),
    .req_op             (req_op[3]),
    .req_set            (req_set[3]),
    .req_tag            (req_tag[3]),
    .req_byte           (req_byte[3]),
    .req_size           (req_size[3]),
    .req_signed         (req_signed[3]),
    .req_dest           (req_dest[3]),
    .req_lane           (req_lane[3]),
    .req_seq            (req_seq[3]),
    .req_wdata          (req_wdata[3]),
    .req_be             (req_be[3]),
    .rsp_valid          (rsp_valid[3]),
    .rsp_op             (rsp_op[3]),
    .rsp_hit            (rsp_hit[3]),
    .rsp_lane           (rsp_lane[3]),
    .rsp_dest           (rsp_dest[3]),
    .rsp_data           (rsp_data[3]),
    .rsp_err            (rsp_err[3]),
    .rsp_set            (rsp_set[3]),
    .rsp_tag            (rsp_tag[3]),
    .rsp_byte           (rsp_byte[3]),
    .rsp_size           (rsp_size[3]),
    .rsp_signed         (rsp_signed[3]),
    .rsp_seq            (rsp_seq[3]),
    .ecc_valid          (ecc_valid[3]),
    .ecc_uncorr         (ecc_uncorr[3]),
    .ecc_set            (ecc_set[3]),
    .ecc_way            (ecc_way[3]),
    .ecc_granule        (ecc_granule[3]),
    .ecc_syndrome       (ecc_syndrome[3]),
    .cfg_check_en       (cfg_check_en),
    .cfg_inject_en      (cfg_inject_en[3]),
    .cfg_inject_double  (cfg_inject_double),
    .cfg_inject_bit     (cfg_inject_bit),
    .cfg_inject_granule (cfg_inject_granule)
  );
  assign scan_out = {4'b0000, bank_scan_out[3], bank_scan_out[2], bank_scan_out[1],
                     bank_scan_out[0]};

  // ---------------------------------------------------------------------------
  // Return crossbar and hit write ports
  // ---------------------------------------------------------------------------

  logic [1:0]          clr_valid;
  logic [1:0][5:0]     clr_reg;

  ldu_return_xbar u_return_xbar (
    .clk       (clk),
    .rst_n     (rst_return_n),
    .rst_pin_n (rst_n),
    .scan_en   (scan_en),
    .rsp_valid (rsp_valid),
    .rsp_op    (rsp_op),
    .rsp_hit   (rsp_hit),
    .rsp_lane  (rsp_lane),
    .rsp_dest  (rsp_dest),
    .rsp_data  (rsp_data),
    .rsp_err   (rsp_err),
    .rf0_wen   (rf0_wen),
    .rf0_wreg  (rf0_wreg),
    .rf0_wdata (rf0_wdata),
    .rf0_werr  (rf0_werr),
    .rf1_wen   (rf1_wen),
    .rf1_wreg  (rf1_wreg),
    .rf1_wdata (rf1_wdata),
    .rf1_werr  (rf1_werr),
    .clr_valid (clr_valid),
    .clr_reg   (clr_reg)
  );

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  logic                ann_valid;
  logic [5:0]          ann_reg;

  ldu_scoreboard u_scoreboard (
    .clk          (clk),
    .rst_n        (rst_scoreboard_n),
    .rst_pin_n    (rst_n),
    .init_done    (init_done),
    .ld_stall     (ld_stall),
    .sb_src_valid (sb_src_valid),
    .sb_src_reg   (sb_src_reg),
    .sb_dst_valid (sb_dst_valid),
    .sb_dst_reg   (sb_dst_reg),
    .ld0_valid    (ld0_valid),
    .ld0_dest     (ld0_dest),
    .ld1_valid    (ld1_valid),
    .ld1_dest     (ld1_dest),
    .clr_valid    (clr_valid),
    .clr_reg      (clr_reg),
    .ann_valid    (ann_valid),
    .ann_reg      (ann_reg),
    .sb_stall     (sb_stall)
  );

  // ---------------------------------------------------------------------------
  // Miss file, store write buffer and L2 link
  // ---------------------------------------------------------------------------

  logic [2:0]          cnt_miss;
  logic [2:0]          cnt_merge;

  ldu_miss_unit #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss (
    .clk             (clk),
    .rst_n           (rst_miss_n),
    .rst_pin_n       (rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .bank_rsp_valid  (rsp_valid),
    .bank_rsp_op     (rsp_op),
    .bank_rsp_hit    (rsp_hit),
    .bank_rsp_dest   (rsp_dest),
    .bank_rsp_set    (rsp_set),
    .bank_rsp_tag    (rsp_tag),
    .bank_rsp_byte   (rsp_byte),
    .bank_rsp_size   (rsp_size),
    .bank_rsp_signed (rsp_signed),
    .bank_rsp_seq    (rsp_seq),
    .st_take         (i0_st_valid),
    .st_slot         (i0_st_slot),
    .st_addr         (i0_st_addr),
    .st_data         (i0_st_data),
    .st_be           (i0_st_be),
    .st_slot_next    (st_slot_next),
    .st_hold         (st_hold),
    .ld_hold         (ld_hold),
    .idle            (be_idle),
    .inst_valid      (inst_valid),
    .inst_set        (inst_set),
    .inst_tag        (inst_tag),
    .inst_data       (inst_data),
    .inst_done       (inst_done),
    .ann_valid       (ann_valid),
    .ann_reg         (ann_reg),
    .rff_wen         (rff_wen),
    .rff_wreg        (rff_wreg),
    .rff_wdata       (rff_wdata),
    .l2_req_valid    (l2_req_valid),
    .l2_req_write    (l2_req_write),
    .l2_req_id       (l2_req_id),
    .l2_req_addr     (l2_req_addr),
    .l2_req_data     (l2_req_data),
    .l2_req_be       (l2_req_be),
    .l2_req_credit   (l2_req_credit),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_beat    (l2_fill_beat),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_credit  (l2_fill_credit),
    .cnt_miss        (cnt_miss),
    .cnt_merge       (cnt_merge)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  ldu_regs #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (rst_regs_n),
    .rst_pin_n          (rst_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_irq            (reg_irq),
    .load_valid         (i0_ld_valid),
    .hit_valid          (clr_valid),
    .conflict_count     (conflict_count),
    .miss_count         (cnt_miss),
    .merge_count        (cnt_merge),
    .ecc_valid          (ecc_valid),
    .ecc_uncorr         (ecc_uncorr),
    .ecc_set            (ecc_set),
    .ecc_way            (ecc_way),
    .ecc_granule        (ecc_granule),
    .ecc_syndrome       (ecc_syndrome),
    .init_done          (init_done),
    .inval_busy         (inval_busy),
    .inval_done         (inval_done),
    .inval_start        (inval_start),
    .cfg_check_en       (cfg_check_en),
    .cfg_inject_en      (cfg_inject_en),
    .cfg_inject_double  (cfg_inject_double),
    .cfg_inject_bit     (cfg_inject_bit),
    .cfg_inject_granule (cfg_inject_granule)
  );

endmodule
