// =============================================================================
// ldu_arbiter.sv : bank arbitration, queues and A1 request registers
// =============================================================================

module ldu_arbiter
  import ldu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_pin_n,

  // Issue register
  input  logic [1:0]          i0_ld_valid,
  input  logic [1:0][14:0]    i0_ld_low,
  input  logic [1:0]          i0_ld_carry,
  input  logic [1:0][14:0]    i0_ld_base_high,
  input  logic [1:0][14:0]    i0_ld_offset_high,
  input  logic [1:0][3:0]     i0_ld_bank,
  input  logic [1:0][2:0]     i0_ld_size,
  input  logic [1:0]          i0_ld_signed,
  input  logic [1:0][5:0]     i0_ld_dest,
  input  logic [1:0]          ld_take_count,
  input  logic                i0_st_valid,
  input  logic [24:0]         i0_st_addr,
  input  logic [2:0]          i0_st_slot,
  input  logic                i0_st_be_zero,
  input  logic                st_take,

  // Back end
  input  logic                ld_hold,
  input  logic                st_hold,
  input  logic                be_idle,
  input  logic [3:0]          inst_valid,
  input  logic [7:0]          inst_set,
  input  logic [14:0]         inst_tag,
  output logic [3:0]          inst_done,

  // Control and status
  input  logic                inval_start,
  output logic                init_done,
  output logic                inval_busy,
  output logic                inval_done,
  output logic [1:0]          conflict_count,

  // Stalls
  output logic                ld_stall,
  output logic                st_stall,

  // Store queue payload and write data select
  output logic                sq_write,
  output logic [1:0]          sq_tail,
  output logic [3:0]          wd_store,
  output logic [1:0]          wd_slot,

  // A1 request registers
  output logic [3:0]          req_valid,
  output logic [3:0][2:0]     req_op,
  output logic [3:0][7:0]     req_set,
  output logic [3:0][14:0]    req_tag,
  output logic [3:0][4:0]     req_byte,
  output logic [3:0][2:0]     req_size,
  output logic [3:0]          req_signed,
  output logic [3:0][5:0]     req_dest,
  output logic [3:0]          req_lane,
  output logic [3:0][5:0]     req_seq
);

  localparam int CQ_DEPTH  = 4;
  localparam int SQ_DEPTH  = 3;
  localparam int CANDS     = CQ_DEPTH + 2;
  localparam int HALF_WAIT = 16;
  localparam int WINDOW    = 8;
  localparam int QUIET     = 10;
  localparam int LAST_ROW  = 127;

  localparam logic [4:0] WRITE_READY = 5'(RMW_WRITE_GAP);
  localparam logic [4:0] WRITE_LATE  = 5'(RMW_WRITE_GAP + HALF_WAIT);
  localparam logic [4:0] HALF_LATE   = 5'(HALF_WAIT);
  localparam logic [4:0] INST_FIRST  = 5'(HALF_WAIT / 2);

  typedef enum logic [1:0] {
    PH_INIT  = 2'd0,
    PH_RUN   = 2'd1,
    PH_DRAIN = 2'd2,
    PH_CLEAR = 2'd3
  } phase_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Sequencing
  phase_t                          phase;
  phase_t                          phase_next;
  logic [6:0]                      clear_row;
  logic [3:0]                      quiet;

  // Conflict queue, slots in any order with an age matrix
  logic [CQ_DEPTH-1:0]             cq_valid;
  logic [CQ_DEPTH-1:0][29:0]       cq_addr;
  logic [CQ_DEPTH-1:0][3:0]        cq_bank;
  logic [CQ_DEPTH-1:0][2:0]        cq_size;
  logic [CQ_DEPTH-1:0]             cq_signed;
  logic [CQ_DEPTH-1:0][5:0]        cq_dest;
  logic [CQ_DEPTH-1:0][SQ_DEPTH-1:0] cq_dep;
  logic [CQ_DEPTH-1:0][SQ_DEPTH-1:0] cq_older;
  logic [CQ_DEPTH-1:0][CQ_DEPTH-1:0] cq_age;

  // Store queue, circular
  logic [SQ_DEPTH-1:0]             sq_valid;
  logic [SQ_DEPTH-1:0][24:0]       sq_addr;
  logic [SQ_DEPTH-1:0][2:0]        sq_slot;
  logic [SQ_DEPTH-1:0]             sq_be_zero;
  logic [1:0]                      sq_head_q;
  logic [1:0]                      sq_tail_q;
  logic [4:0]                      sq_wait;

  // Per bank
  logic [3:0]                      rmw_open;
  logic [3:0]                      rmw_inst;
  logic [3:0][7:0]                 rmw_set;
  logic [3:0][4:0]                 rmw_age;
  logic [3:0]                      set_wait;
  logic [3:0][4:0]                 inst_wait;
  logic [3:0][3:0]                 win_timer;
  logic [3:0][7:0]                 win_set;
  logic [3:0][14:0]                win_tag;

  // ---------------------------------------------------------------------------
  // Store queue head
  // ---------------------------------------------------------------------------

  logic                            head_valid;
  logic [24:0]                     head_addr;
  logic [2:0]                      head_slot;
  logic                            head_be_zero;
  logic [3:0]                      head_bank;
  logic [SQ_DEPTH-1:0]             head_onehot;
  logic [SQ_DEPTH-1:0]             tail_onehot;

  always_comb begin
    head_valid   = 1'b0;
    head_addr    = '0;
    head_slot    = '0;
    head_be_zero = 1'b0;
    for (int k = 0; k < SQ_DEPTH; k++) begin
      head_onehot[k] = (sq_head_q == k[1:0]);
      tail_onehot[k] = (sq_tail_q == k[1:0]);
      if (head_onehot[k]) begin
        head_valid   = sq_valid[k];
        head_addr    = sq_addr[k];
        head_slot    = sq_slot[k];
        head_be_zero = sq_be_zero[k];
      end
    end
    head_bank = 4'b0001 << head_addr[1:0];
  end

  // ---------------------------------------------------------------------------
  // Load candidates: conflict queue, then I0 slot 0, then I0 slot 1
  // ---------------------------------------------------------------------------

  logic [1:0][29:0]                i0_ld_addr;
  logic [1:0][SQ_DEPTH-1:0]        i0_dep;
  logic [CANDS-1:0]                cand_valid;
  logic [CANDS-1:0][29:0]          cand_addr;
  logic [CANDS-1:0][3:0]           cand_bank;
  logic [CANDS-1:0][2:0]           cand_size;
  logic [CANDS-1:0]                cand_signed;
  logic [CANDS-1:0][5:0]           cand_dest;
  logic [CANDS-1:0][SQ_DEPTH-1:0]  cand_dep;
  logic [CANDS-1:0][SQ_DEPTH-1:0]  cand_older;
  logic [CANDS-1:0]                cand_before_head;

  // Tag of the I0 loads, which only the request data and the queue need
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      i0_ld_addr[s] = {i0_ld_base_high[s] + i0_ld_offset_high[s] + {14'd0, i0_ld_carry[s]},
                       i0_ld_low[s]};
    end
  end

  // Older stores to the same bank and set. Every store queue entry is older
  // than I0. The tag is left out of the compare to keep it off the grant
  // path, so a load may also wait for an older store to another line of its
  // set, which only delays it.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < SQ_DEPTH; k++) begin
        i0_dep[s][k] = sq_valid[k] && (sq_addr[k][9:0] == i0_ld_low[s][14:5]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CQ_DEPTH; c++) begin
      cand_valid[c]  = cq_valid[c];
      cand_addr[c]   = cq_addr[c];
      cand_bank[c]   = cq_bank[c];
      cand_size[c]   = cq_size[c];
      cand_signed[c] = cq_signed[c];
      cand_dest[c]   = cq_dest[c];
      cand_dep[c]    = cq_dep[c];
      cand_older[c]  = cq_older[c];
    end
    for (int s = 0; s < 2; s++) begin
      cand_valid[CQ_DEPTH+s]  = i0_ld_valid[s];
      cand_addr[CQ_DEPTH+s]   = i0_ld_addr[s];
      cand_bank[CQ_DEPTH+s]   = i0_ld_bank[s];
      cand_size[CQ_DEPTH+s]   = i0_ld_size[s];
      cand_signed[CQ_DEPTH+s] = i0_ld_signed[s];
      cand_dest[CQ_DEPTH+s]   = i0_ld_dest[s];
      cand_dep[CQ_DEPTH+s]    = i0_dep[s];
      cand_older[CQ_DEPTH+s]  = '0;
    end
    for (int c = 0; c < CANDS; c++) begin
      cand_before_head[c] = |(cand_older[c] & head_onehot);
    end
  end

  // Age order: slot j against slot k from the matrix, every waiting load
  // before I0, and I0 slot 0 before slot 1
  logic [CANDS-1:0][CANDS-1:0]     ahead;

  always_comb begin
    ahead = '0;
    for (int j = 0; j < CQ_DEPTH; j++) begin
      for (int k = 0; k < CQ_DEPTH; k++) begin
        ahead[j][k] = cq_age[j][k];
      end
      ahead[j][CQ_DEPTH]   = 1'b1;
      ahead[j][CQ_DEPTH+1] = 1'b1;
    end
    ahead[CQ_DEPTH][CQ_DEPTH+1] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Bank conditions
  // ---------------------------------------------------------------------------

  logic [3:0]                      rmw_store;
  logic [3:0]                      rmw_install;
  logic [CANDS-1:0][3:0]           set_match;
  logic [CANDS-1:0]                set_block;
  logic [3:0]                      inst_want;
  logic [3:0]                      load_on_set;
  logic [3:0]                      older_load;
  logic                            loads_left;
  logic                            store_ok;
  logic                            clearing;
  logic [3:0]                      head_ready;
  logic [3:0]                      st_force;
  logic [3:0]                      wr_store_ready;
  logic [3:0]                      wr_force;
  logic [3:0]                      bank_force;

  assign rmw_store   = rmw_open & ~rmw_inst;
  assign rmw_install = rmw_open & rmw_inst;

  // Sets held by an open read-modify-write
  always_comb begin
    inst_want   = 4'b0000;
    load_on_set = 4'b0000;
    for (int c = 0; c < CANDS; c++) begin
      for (int b = 0; b < 4; b++) begin
        set_match[c][b] = (cand_addr[c][14:7] == rmw_set[b]);
      end
      set_block[c] = |(cand_bank[c] & rmw_store & set_match[c]);
      inst_want    = inst_want | ({4{cand_valid[c]}} & cand_bank[c] & set_match[c]);
      load_on_set  = load_on_set | ({4{cand_valid[c] && set_block[c]}} & cand_bank[c]);
    end
  end

  // Loads older than the store queue head
  always_comb begin
    older_load = 4'b0000;
    for (int c = 0; c < CQ_DEPTH; c++) begin
      older_load = older_load | ({4{cq_valid[c] && cand_before_head[c]}} & cq_bank[c]);
    end
  end

  // Stores pause during invalidate-all once the older loads have gone
  assign loads_left = (|cq_valid) || (|i0_ld_valid);
  assign clearing   = (phase == PH_INIT) || (phase == PH_CLEAR);
  assign store_ok   = (phase == PH_RUN) || ((phase == PH_DRAIN) && loads_left);

  // Read-modify-write halves that take their bank from the loads
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_ready[b]     = head_valid && head_bank[b] && !rmw_open[b] && !older_load[b] && store_ok;
      st_force[b]       = head_ready[b] && (sq_wait >= HALF_LATE);
      wr_store_ready[b] = rmw_store[b] && (rmw_age[b] >= WRITE_READY);
      wr_force[b]       = wr_store_ready[b] && ((rmw_age[b] >= WRITE_LATE) || set_wait[b]);
    end
  end

  assign bank_force = st_force | wr_force;

  // ---------------------------------------------------------------------------
  // Load grant
  // ---------------------------------------------------------------------------

  logic [CANDS-1:0]                elig;
  logic [CANDS-1:0][3:0]           older_any;
  logic [CANDS-1:0][3:0]           others;
  logic [CANDS-1:0]                crowded;
  logic [CANDS-1:0]                grant;
  logic [CANDS-1:0]                lane;
  logic [3:0]                      ld_gnt;

  // A load goes when it is the oldest eligible load of its bank and fewer
  // than two other banks have an older eligible load.
  always_comb begin
    ld_gnt = 4'b0000;
    for (int c = 0; c < CANDS; c++) begin
      elig[c] = cand_valid[c] && !(|cand_dep[c]) && !set_block[c] &&
                !(|(cand_bank[c] & bank_force)) && !clearing;
    end
    for (int c = 0; c < CANDS; c++) begin
      older_any[c] = 4'b0000;
      for (int j = 0; j < CANDS; j++) begin
        older_any[c] = older_any[c] | ({4{elig[j] && ahead[j][c]}} & cand_bank[j]);
      end
      others[c]  = older_any[c] & ~cand_bank[c];
      crowded[c] = (others[c][0] && others[c][1]) || (others[c][0] && others[c][2]) ||
                   (others[c][0] && others[c][3]) || (others[c][1] && others[c][2]) ||
                   (others[c][1] && others[c][3]) || (others[c][2] && others[c][3]);
      grant[c]   = elig[c] && !(|(older_any[c] & cand_bank[c])) && !crowded[c];
      lane[c]    = |others[c];
      ld_gnt     = ld_gnt | ({4{grant[c]}} & cand_bank[c]);
    end
  end

  // ---------------------------------------------------------------------------
  // Store, install and write halves
  // ---------------------------------------------------------------------------

  logic [3:0]                      inst_seen;
  logic [3:0]                      inst_new;
  logic [3:0]                      win_hit;
  logic [3:0]                      inst_drop_read;
  logic [3:0]                      inst_read_ready;
  logic [3:0]                      inst_drop_open;
  logic [3:0]                      inst_gone;
  logic [3:0]                      wr_inst_ready;
  logic [3:0]                      inst_first;
  logic [3:0]                      idle;
  logic [3:0]                      wr_gnt;
  logic [3:0]                      st_gnt;
  logic [3:0]                      in_gnt;
  logic                            st_any;
  logic [3:0]                      done_next;

  // The request is ignored in the cycle of its done pulse, while the back
  // end takes it down.
  assign inst_seen = inst_valid & ~inst_done;
  assign inst_new  = inst_seen & ~rmw_install;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      win_hit[b]         = (win_timer[b] != 4'd0) && (win_set[b] == inst_set) && (win_tag[b] == inst_tag);
      inst_drop_read[b]  = inst_new[b] && (win_hit[b] || (inst_wait[b] >= HALF_LATE));
      inst_read_ready[b] = inst_new[b] && !rmw_open[b] && !inst_drop_read[b] && !clearing;
      inst_drop_open[b]  = rmw_install[b] && inst_seen[b] &&
                           ((rmw_age[b] >= WRITE_LATE) || inst_want[b]);
      inst_gone[b]       = rmw_install[b] && !inst_seen[b];
      wr_inst_ready[b]   = rmw_install[b] && inst_seen[b] && (rmw_age[b] >= WRITE_READY) &&
                           !inst_drop_open[b];
      inst_first[b]      = inst_wait[b] >= INST_FIRST;
    end
  end

  // Bank cycles that no load takes
  assign idle   = ~ld_gnt & ~bank_force & {4{!clearing}};
  assign wr_gnt = wr_force | (idle & (wr_store_ready | wr_inst_ready));
  assign st_gnt = st_force | (idle & head_ready & ~(inst_read_ready & inst_first));
  assign in_gnt = idle & inst_read_ready & ~(head_ready & ~inst_first);
  assign st_any = |st_gnt;

  // An install taken down while its read half is open still gets its done
  // pulse, because the back end has seen or may yet see the bank response.
  assign done_next = (wr_gnt & rmw_install) | inst_drop_open | inst_drop_read | inst_gone;

  // ---------------------------------------------------------------------------
  // Sequence numbers
  // ---------------------------------------------------------------------------

  // Ages order the misses and the store of one cycle for the wait queue. A
  // load has {lane, younger than the store queue head}; the store sits just
  // above the loads older than it, so every age of a cycle is distinct
  // without an adder. Installs do not enter the wait queue and take 0.
  logic [CANDS-1:0][1:0]           load_age;
  logic [1:0]                      st_age;

  always_comb begin
    st_age = 2'd0;
    for (int c = 0; c < CANDS; c++) begin
      load_age[c] = {lane[c], !cand_before_head[c]};
      if (grant[c] && cand_before_head[c]) begin
        st_age[0] = 1'b1;
        st_age[1] = st_age[1] | lane[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // A1 request registers
  // ---------------------------------------------------------------------------

  logic [3:0]                      a1_valid;
  logic [3:0][2:0]                 a1_op;
  logic [3:0][7:0]                 a1_set;
  logic [3:0][14:0]                a1_tag;
  logic [3:0][4:0]                 a1_byte;
  logic [3:0][2:0]                 a1_size;
  logic [3:0]                      a1_signed;
  logic [3:0][5:0]                 a1_dest;
  logic [3:0]                      a1_lane;
  logic [3:0][5:0]                 a1_seq;
  logic [3:0][29:0]                pick_addr;
  logic [3:0][2:0]                 pick_size;
  logic [3:0]                      pick_signed;
  logic [3:0][5:0]                 pick_dest;
  logic [3:0]                      pick_lane;
  logic [3:0][1:0]                 pick_age;

  // Granted load of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pick_addr[b]   = '0;
      pick_size[b]   = '0;
      pick_signed[b] = 1'b0;
      pick_dest[b]   = '0;
      pick_lane[b]   = 1'b0;
      pick_age[b]    = '0;
      for (int c = 0; c < CANDS; c++) begin
        if (grant[c] && cand_bank[c][b]) begin
          pick_addr[b]   = pick_addr[b]   | cand_addr[c];
          pick_size[b]   = pick_size[b]   | cand_size[c];
          pick_signed[b] = pick_signed[b] | cand_signed[c];
          pick_dest[b]   = pick_dest[b]   | cand_dest[c];
          pick_lane[b]   = pick_lane[b]   | lane[c];
          pick_age[b]    = pick_age[b]    | load_age[c];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      a1_valid[b]  = 1'b0;
      a1_op[b]     = OP_LOAD;
      a1_set[b]    = '0;
      a1_tag[b]    = '0;
      a1_byte[b]   = '0;
      a1_size[b]   = '0;
      a1_signed[b] = 1'b0;
      a1_dest[b]   = '0;
      a1_lane[b]   = 1'b0;
      a1_seq[b]    = '0;
      if (clearing) begin
        a1_valid[b] = 1'b1;
        a1_op[b]    = OP_CLEAR;
        a1_set[b]   = {1'b0, clear_row};
      end else if (wr_gnt[b]) begin
        a1_valid[b] = 1'b1;
        a1_op[b]    = OP_WRITE;
        a1_set[b]   = rmw_set[b];
      end else if (st_gnt[b]) begin
        a1_valid[b] = 1'b1;
        a1_op[b]    = OP_STORE;
        a1_set[b]   = head_addr[9:2];
        a1_tag[b]   = head_addr[24:10];
        a1_size[b]  = 3'd5;
        a1_seq[b]   = {st_age, head_slot, 1'b1};
      end else if (ld_gnt[b]) begin
        a1_valid[b]  = 1'b1;
        a1_op[b]     = OP_LOAD;
        a1_set[b]    = pick_addr[b][14:7];
        a1_tag[b]    = pick_addr[b][29:15];
        a1_byte[b]   = pick_addr[b][4:0];
        a1_size[b]   = pick_size[b];
        a1_signed[b] = pick_signed[b];
        a1_dest[b]   = pick_dest[b];
        a1_lane[b]   = pick_lane[b];
        a1_seq[b]    = {pick_age[b], 3'b000, 1'b0};
      end else if (in_gnt[b]) begin
        a1_valid[b] = 1'b1;
        a1_op[b]    = OP_INSTALL;
        a1_set[b]   = inst_set;
        a1_tag[b]   = inst_tag;
        a1_size[b]  = 3'd5;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 4'b0000;
    end else begin
      req_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_op     <= a1_op;
    req_set    <= a1_set;
    req_tag    <= a1_tag;
    req_byte   <= a1_byte;
    req_size   <= a1_size;
    req_signed <= a1_signed;
    req_dest   <= a1_dest;
    req_lane   <= a1_lane;
    req_seq    <= a1_seq;
  end

  // Write data is read from the store queue or the install word in the
  // cycle after the grant; both hold still until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wd_store <= 4'b0000;
      wd_slot  <= 2'd0;
    end else begin
      wd_store <= st_gnt;
      if (st_any) begin
        wd_slot <= sq_head_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Conflict queue update
  // ---------------------------------------------------------------------------

  logic [CANDS-1:0]                survive;
  logic [2:0]                      cq_count_next;
  logic [SQ_DEPTH-1:0]             sq_freed;
  logic [SQ_DEPTH-1:0]             sq_added;
  logic [CQ_DEPTH-1:0]             slot_free;
  logic [CQ_DEPTH-1:0]             first_free;
  logic [CQ_DEPTH-1:0]             second_free;
  logic [CQ_DEPTH-1:0]             take0;
  logic [CQ_DEPTH-1:0]             take1;
  logic [CQ_DEPTH-1:0]             taken;

  assign sq_freed = st_any      ? head_onehot : '0;
  assign sq_added = i0_st_valid ? tail_onehot : '0;

  always_comb begin
    cq_count_next = 3'd0;
    for (int c = 0; c < CANDS; c++) begin
      survive[c]    = cand_valid[c] && !grant[c];
      cq_count_next = cq_count_next + {2'b00, survive[c]};
    end
  end

  // I0 loads that lost take the lowest free slots, slot 0 first. A slot
  // granted now counts as free; the stall rule keeps enough of them.
  always_comb begin
    logic found;
    slot_free   = ~cq_valid | grant[CQ_DEPTH-1:0];
    first_free  = '0;
    second_free = '0;
    found       = 1'b0;
    for (int k = 0; k < CQ_DEPTH; k++) begin
      if (slot_free[k] && !found) begin
        first_free[k] = 1'b1;
        found         = 1'b1;
      end
    end
    found = 1'b0;
    for (int k = 0; k < CQ_DEPTH; k++) begin
      if (slot_free[k] && !first_free[k] && !found) begin
        second_free[k] = 1'b1;
        found          = 1'b1;
      end
    end
    take0 = survive[CQ_DEPTH] ? first_free : '0;
    take1 = survive[CQ_DEPTH+1] ? (survive[CQ_DEPTH] ? second_free : first_free) : '0;
    taken = take0 | take1;
  end

  // A store entering the queue on this edge is younger than every load left
  // waiting, and a new slot is younger than every slot already waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_valid <= '0;
      cq_dep   <= '0;
      cq_older <= '0;
      cq_age   <= '0;
    end else begin
      for (int k = 0; k < CQ_DEPTH; k++) begin
        cq_valid[k] <= (cq_valid[k] && !grant[k]) || taken[k];
        if (take0[k]) begin
          cq_dep[k]   <= i0_dep[0] & ~sq_freed;
          cq_older[k] <= sq_added;
        end else if (take1[k]) begin
          cq_dep[k]   <= i0_dep[1] & ~sq_freed;
          cq_older[k] <= sq_added;
        end else begin
          cq_dep[k]   <= cq_dep[k] & ~sq_freed;
          cq_older[k] <= cq_older[k] | sq_added;
        end
        for (int j = 0; j < CQ_DEPTH; j++) begin
          if (taken[k]) begin
            cq_age[k][j] <= take0[k] && take1[j];
          end else if (taken[j]) begin
            cq_age[k][j] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CQ_DEPTH; k++) begin
      if (taken[k]) begin
        cq_addr[k]   <= take0[k] ? i0_ld_addr[0]   : i0_ld_addr[1];
        cq_bank[k]   <= take0[k] ? i0_ld_bank[0]   : i0_ld_bank[1];
        cq_size[k]   <= take0[k] ? i0_ld_size[0]   : i0_ld_size[1];
        cq_signed[k] <= take0[k] ? i0_ld_signed[0] : i0_ld_signed[1];
        cq_dest[k]   <= take0[k] ? i0_ld_dest[0]   : i0_ld_dest[1];
      end
    end
  end

  assign conflict_count = {1'b0, survive[CQ_DEPTH]} + {1'b0, survive[CQ_DEPTH+1]};

  // ---------------------------------------------------------------------------
  // Store queue update
  // ---------------------------------------------------------------------------

  logic [SQ_DEPTH-1:0]             sq_valid_n;
  logic [1:0]                      sq_count_next;

  assign sq_valid_n = (sq_valid & ~sq_freed) | sq_added;

  always_comb begin
    sq_count_next = 2'd0;
    for (int k = 0; k < SQ_DEPTH; k++) begin
      sq_count_next = sq_count_next + {1'b0, sq_valid_n[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_valid  <= '0;
      sq_head_q <= 2'd0;
      sq_tail_q <= 2'd0;
      sq_wait   <= 5'd0;
    end else begin
      sq_valid <= sq_valid_n;
      if (st_any) begin
        sq_head_q <= (sq_head_q == 2'(SQ_DEPTH - 1)) ? 2'd0 : sq_head_q + 2'd1;
      end
      if (i0_st_valid) begin
        sq_tail_q <= (sq_tail_q == 2'(SQ_DEPTH - 1)) ? 2'd0 : sq_tail_q + 2'd1;
      end
      if (st_any || !head_valid) begin
        sq_wait <= 5'd0;
      end else if (sq_wait != 5'd31) begin
        sq_wait <= sq_wait + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SQ_DEPTH; k++) begin
      if (sq_added[k]) begin
        sq_addr[k]    <= i0_st_addr;
        sq_slot[k]    <= i0_st_slot;
        sq_be_zero[k] <= i0_st_be_zero;
      end
    end
  end

  assign sq_write = i0_st_valid;
  assign sq_tail  = sq_tail_q;

  // ---------------------------------------------------------------------------
  // Bank state update
  // ---------------------------------------------------------------------------

  // A store without enabled bytes reads and writes nothing back, so it opens
  // no read-modify-write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_open  <= 4'b0000;
      rmw_inst  <= 4'b0000;
      rmw_age   <= '0;
      set_wait  <= 4'b0000;
      inst_wait <= '0;
      win_timer <= '0;
      inst_done <= 4'b0000;
    end else begin
      inst_done <= done_next;
      for (int b = 0; b < 4; b++) begin
        if (st_gnt[b] && !head_be_zero) begin
          rmw_open[b] <= 1'b1;
          rmw_inst[b] <= 1'b0;
          rmw_age[b]  <= 5'd1;
        end else if (in_gnt[b]) begin
          rmw_open[b] <= 1'b1;
          rmw_inst[b] <= 1'b1;
          rmw_age[b]  <= 5'd1;
        end else if (wr_gnt[b] || inst_drop_open[b] || inst_gone[b]) begin
          rmw_open[b] <= 1'b0;
          rmw_age[b]  <= 5'd0;
        end else if (rmw_open[b] && (rmw_age[b] != 5'd31)) begin
          rmw_age[b]  <= rmw_age[b] + 5'd1;
        end

        set_wait[b] <= load_on_set[b] && !wr_gnt[b];

        if (inst_new[b] && !in_gnt[b] && !inst_drop_read[b]) begin
          if (inst_wait[b] != 5'd31) begin
            inst_wait[b] <= inst_wait[b] + 5'd1;
          end
        end else begin
          inst_wait[b] <= 5'd0;
        end

        if (st_gnt[b]) begin
          win_timer[b] <= 4'(WINDOW);
        end else if (win_timer[b] != 4'd0) begin
          win_timer[b] <= win_timer[b] - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (st_gnt[b]) begin
        rmw_set[b] <= head_addr[9:2];
        win_set[b] <= head_addr[9:2];
        win_tag[b] <= head_addr[24:10];
      end else if (in_gnt[b]) begin
        rmw_set[b] <= inst_set;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag initialisation and invalidate-all
  // ---------------------------------------------------------------------------

  logic drained;
  logic last_row;

  assign last_row = (clear_row == 7'(LAST_ROW));
  assign drained  = !loads_left && !(|rmw_open) && !(|inst_valid) && be_idle &&
                    (quiet >= 4'(QUIET));

  always_comb begin
    phase_next = phase;
    case (phase)
      PH_INIT:  if (last_row)    phase_next = PH_RUN;
      PH_RUN:   if (inval_start) phase_next = PH_DRAIN;
      PH_DRAIN: if (drained)     phase_next = PH_CLEAR;
      PH_CLEAR: if (last_row)    phase_next = PH_RUN;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= PH_INIT;
      clear_row  <= 7'd0;
      quiet      <= 4'd0;
      init_done  <= 1'b0;
      inval_busy <= 1'b0;
      inval_done <= 1'b0;
    end else begin
      phase      <= phase_next;
      clear_row  <= clearing ? clear_row + 7'd1 : 7'd0;
      init_done  <= init_done || ((phase == PH_INIT) && last_row);
      inval_busy <= (phase_next == PH_DRAIN) || (phase_next == PH_CLEAR);
      inval_done <= (phase == PH_CLEAR) && last_row;
      if (|a1_valid) begin
        quiet <= 4'd0;
      end else if (quiet != 4'd15) begin
        quiet <= quiet + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stalls
  // ---------------------------------------------------------------------------

  // The loads of this cycle and of the next may both lose arbitration, so
  // ld_stall rises while fewer than that many conflict entries would be left.
  logic ld_stall_next;
  logic st_stall_next;

  assign ld_stall_next = (phase_next != PH_RUN) || ld_hold ||
                         (({1'b0, cq_count_next} + {2'b00, ld_take_count} + 4'd2) > 4'(CQ_DEPTH));
  assign st_stall_next = (phase_next == PH_INIT) || st_hold ||
                         (({1'b0, sq_count_next} + {2'b00, st_take} + 3'd1) > 3'(SQ_DEPTH));

  // The stalls sample the reset pin themselves, so that no load or store is
  // taken from the cycle after the one in which rst_n first falls.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      ld_stall <= 1'b1;
      st_stall <= 1'b1;
    end else begin
      ld_stall <= ld_stall_next;
      st_stall <= st_stall_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The reset pin guards the first edge, at which the reset rank still holds
  // its power-up value.
  always_ff @(posedge clk) begin
    if (rst_n && rst_pin_n) begin
      assert (cq_count_next <= 3'(CQ_DEPTH));
      assert (!(i0_st_valid && (|(sq_valid & tail_onehot))));
    end
  end

endmodule
