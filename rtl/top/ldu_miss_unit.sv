// =============================================================================
// ldu_miss_unit.sv : miss path at the east end of the spine
// =============================================================================

module ldu_miss_unit
  import ldu_pkg::*;
#(
  parameter int MISS_ENTRIES   = 16,
  parameter int CONFLICT_LOADS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_pin_n,
  input  logic                scan_en,
  input  logic                init_done,

  // Bank responses, bank b in slice b
  input  logic [3:0]          bank_rsp_valid,
  input  logic [4*3-1:0]      bank_rsp_op,
  input  logic [3:0]          bank_rsp_hit,
  input  logic [4*6-1:0]      bank_rsp_dest,
  input  logic [4*SET_W-1:0]  bank_rsp_set,
  input  logic [4*TAG_W-1:0]  bank_rsp_tag,
  input  logic [4*BYTE_W-1:0] bank_rsp_byte,
  input  logic [4*3-1:0]      bank_rsp_size,
  input  logic [3:0]          bank_rsp_signed,
  input  logic [4*SEQ_W-1:0]  bank_rsp_seq,

  // Stores
  input  logic                st_take,
  input  logic [2:0]          st_slot,
  input  logic [24:0]         st_addr,
  input  logic [255:0]        st_data,
  input  logic [31:0]         st_be,
  output logic [2:0]          st_slot_next,
  output logic                st_hold,

  output logic                ld_hold,
  output logic                idle,

  // Installs
  output logic [3:0]          inst_valid,
  output logic [SET_W-1:0]    inst_set,
  output logic [TAG_W-1:0]    inst_tag,
  output logic [4*256-1:0]    inst_data,
  input  logic [3:0]          inst_done,

  // Fill writes
  output logic                ann_valid,
  output logic [5:0]          ann_reg,
  output logic                rff_wen,
  output logic [5:0]          rff_wreg,
  output logic [255:0]        rff_wdata,

  // L2 link
  output logic                l2_req_valid,
  output logic                l2_req_write,
  output logic [4:0]          l2_req_id,
  output logic [25:0]         l2_req_addr,
  output logic [127:0]        l2_req_data,
  output logic [15:0]         l2_req_be,
  input  logic                l2_req_credit,
  input  logic                l2_fill_valid,
  input  logic [4:0]          l2_fill_id,
  input  logic [1:0]          l2_fill_beat,
  input  logic [127:0]        l2_fill_data,
  output logic                l2_fill_credit,

  output logic [2:0]          cnt_miss,
  output logic [2:0]          cnt_merge
);

  localparam int ITEM_W = 41;

  // ---------------------------------------------------------------------------
  // Wait queue
  // ---------------------------------------------------------------------------

  logic [3:0]        install_seen;
  logic              arrival_any;
  logic [1:0]        head_valid;
  logic [ITEM_W-1:0] head0;
  logic [ITEM_W-1:0] head1;
  logic [1:0]        pop_count;
  logic [4:0]        free_after;
  logic              wait_empty;

  ldu_miss_queue #(
    .MISS_ENTRIES   (MISS_ENTRIES),
    .CONFLICT_LOADS (CONFLICT_LOADS),
    .ITEM_W         (ITEM_W)
  ) u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_pin_n       (rst_pin_n),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_op     (bank_rsp_op),
    .bank_rsp_hit    (bank_rsp_hit),
    .bank_rsp_dest   (bank_rsp_dest),
    .bank_rsp_set    (bank_rsp_set),
    .bank_rsp_tag    (bank_rsp_tag),
    .bank_rsp_byte   (bank_rsp_byte),
    .bank_rsp_size   (bank_rsp_size),
    .bank_rsp_signed (bank_rsp_signed),
    .bank_rsp_seq    (bank_rsp_seq),
    .install_seen    (install_seen),
    .arrival_any     (arrival_any),
    .head_valid      (head_valid),
    .head0           (head0),
    .head1           (head1),
    .pop_count       (pop_count),
    .free_after      (free_after),
    .empty           (wait_empty),
    .ld_hold         (ld_hold)
  );

  // ---------------------------------------------------------------------------
  // Miss file
  // ---------------------------------------------------------------------------

  logic [1:0]        read_push;
  logic [4:0]        read_entry0;
  logic [4:0]        read_entry1;
  logic              release_valid;
  logic [2:0]        release_slot;
  logic              read_sent;
  logic [4:0]        read_sent_entry;
  logic [4:0]        line_index;
  logic [LINE_W-1:0] request_line;
  logic              fill_valid;
  logic [4:0]        fill_id;
  logic [1:0]        fill_beat;
  logic [127:0]      fill_data;
  logic              fill_write;
  logic              stage_free;
  logic              drain_start;
  logic [4:0]        drain_entry;
  logic [LINE_W-1:0] drain_line;
  logic [2:0]        drain_count;
  logic [4*16-1:0]   drain_loads;
  logic [1:0]        drain_mark;
  logic              drain_done;
  logic              busy_any;

  ldu_miss_file #(
    .MISS_ENTRIES (MISS_ENTRIES),
    .ITEM_W       (ITEM_W)
  ) u_file (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_pin_n       (rst_pin_n),
    .head_valid      (head_valid),
    .head0           (head0),
    .head1           (head1),
    .pop_count       (pop_count),
    .read_push       (read_push),
    .read_entry0     (read_entry0),
    .read_entry1     (read_entry1),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .read_sent       (read_sent),
    .read_sent_entry (read_sent_entry),
    .line_index      (line_index),
    .line_out        (request_line),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_beat       (fill_beat),
    .fill_write      (fill_write),
    .stage_free      (stage_free),
    .drain_start     (drain_start),
    .drain_entry     (drain_entry),
    .drain_line      (drain_line),
    .drain_count     (drain_count),
    .drain_loads     (drain_loads),
    .drain_mark      (drain_mark),
    .drain_done      (drain_done),
    .busy_any        (busy_any),
    .free_after      (free_after),
    .cnt_miss        (cnt_miss),
    .cnt_merge       (cnt_merge)
  );

  // ---------------------------------------------------------------------------
  // Store buffer
  // ---------------------------------------------------------------------------

  logic [1:0]        release_halves;
  logic              write_sent;
  logic [2:0]        write_sent_slot;
  logic [2:0]        store_slot;
  logic              store_half;
  logic [24:0]       store_addr;
  logic [127:0]      store_data;
  logic [15:0]       store_be;
  logic [LINE_W-1:0] stage_line;
  logic [1:0]        store_match;

  ldu_store_buffer u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .st_take         (st_take),
    .st_slot         (st_slot),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_be           (st_be),
    .st_slot_next    (st_slot_next),
    .st_hold         (st_hold),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_halves  (release_halves),
    .write_sent      (write_sent),
    .write_sent_slot (write_sent_slot),
    .read_slot       (store_slot),
    .read_half       (store_half),
    .read_addr       (store_addr),
    .read_data       (store_data),
    .read_be         (store_be),
    .match_line      (stage_line),
    .match_word      (store_match)
  );

  // ---------------------------------------------------------------------------
  // L2 link
  // ---------------------------------------------------------------------------

  // A released store and new reads never meet in one cycle, because a store
  // leaves the wait queue alone.
  logic [1:0] push_valid;
  logic [6:0] push_item0;
  logic [6:0] push_item1;

  always_comb begin
    if (release_valid) begin
      push_valid = {&release_halves, |release_halves};
      push_item0 = {1'b1, 2'b00, release_slot, !release_halves[0]};
      push_item1 = {1'b1, 2'b00, release_slot, 1'b1};
    end else begin
      push_valid = read_push;
      push_item0 = {1'b0, read_entry0, 1'b0};
      push_item1 = {1'b0, read_entry1, 1'b0};
    end
  end

  ldu_l2_link #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_link (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_pin_n       (rst_pin_n),
    .init_done       (init_done),
    .push_valid      (push_valid),
    .push_item0      (push_item0),
    .push_item1      (push_item1),
    .line_index      (line_index),
    .line            (request_line),
    .store_slot      (store_slot),
    .store_half      (store_half),
    .store_addr      (store_addr),
    .store_data      (store_data),
    .store_be        (store_be),
    .read_sent       (read_sent),
    .read_sent_entry (read_sent_entry),
    .write_sent      (write_sent),
    .write_sent_slot (write_sent_slot),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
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
    .l2_fill_credit  (l2_fill_credit)
  );

  // ---------------------------------------------------------------------------
  // Fill, staging and installs
  // ---------------------------------------------------------------------------

  logic install_open;

  ldu_fill u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_pin_n    (rst_pin_n),
    .scan_en      (scan_en),
    .fill_write   (fill_write),
    .fill_id      (fill_id),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .drain_start  (drain_start),
    .drain_entry  (drain_entry),
    .drain_line   (drain_line),
    .drain_count  (drain_count),
    .drain_loads  (drain_loads),
    .drain_mark   (drain_mark),
    .store_match  (store_match),
    .install_seen (install_seen),
    .stage_free   (stage_free),
    .drain_done   (drain_done),
    .stage_line   (stage_line),
    .install_open (install_open),
    .inst_valid   (inst_valid),
    .inst_set     (inst_set),
    .inst_tag     (inst_tag),
    .inst_data    (inst_data),
    .inst_done    (inst_done),
    .ann_valid    (ann_valid),
    .ann_reg      (ann_reg),
    .rff_wen      (rff_wen),
    .rff_wreg     (rff_wreg),
    .rff_wdata    (rff_wdata)
  );

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  // Released stores still in the request queue do not keep the unit busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= wait_empty && !arrival_any && !busy_any && !install_open;
    end
  end

endmodule
