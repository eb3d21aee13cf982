// =============================================================================
// store_flits_harness.sv : proof that a store slot sends no write before its
// release
// =============================================================================
//
// The store buffer writes a slot's flit count when the slot is taken and again
// when it is released, and reads it only when a write of that slot is sent.
// The value written at the take is therefore never read if no write of a slot
// is sent between its take and its release. This harness proves that, for
// every reachable state, on the store buffer and the L2 link as written, with
// the rest of the load unit replaced by the rules it keeps:
//
//   - the issue stage takes a store only while st_stall is low, and passes the
//     slot offered in that cycle to the buffer one cycle later; st_stall is
//     registered and high in the cycle after st_hold is (the arbiter);
//   - each taken slot is released once, in a later cycle (the miss file
//     releases a store when its bank response leaves the wait queue);
//   - a release and new reads never reach the request queue in one cycle, and
//     at most one read an entry is queued (the miss file);
//   - the request queue is pushed as the miss unit pushes it (copied below).
//
// Everything else (credits, fills, data, addresses, resets at any time) is
// left free. A reset reaches all parts in the same cycle.

module store_flits_harness
  import ldu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              st_valid,
  input  logic              stall_other,
  input  logic [24:0]       st_addr,
  input  logic [255:0]      st_data,
  input  logic [31:0]       st_be,
  input  logic              release_valid,
  input  logic [2:0]        release_slot,
  input  logic [1:0]        read_push,
  input  logic [4:0]        read_entry0,
  input  logic [4:0]        read_entry1,
  input  logic              init_done,
  input  logic [LINE_W-1:0] request_line,
  input  logic [LINE_W-1:0] match_line,
  input  logic              l2_req_credit,
  input  logic              l2_fill_valid,
  input  logic [4:0]        l2_fill_id,
  input  logic [1:0]        l2_fill_beat,
  input  logic [127:0]      l2_fill_data
);

  localparam int S = STORE_SLOTS;

  // ---------------------------------------------------------------------------
  // Issue stage and stall, as the load unit has them
  // ---------------------------------------------------------------------------
  logic       st_stall;
  logic       st_take;
  logic       i0_valid;
  logic [2:0] i0_slot;
  logic [2:0] st_slot_next;
  logic       st_hold;

  assign st_take = st_valid && !st_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_stall <= 1'b1;
      i0_valid <= 1'b0;
    end else begin
      st_stall <= st_hold || stall_other;
      i0_valid <= st_take;
    end
  end

  always_ff @(posedge clk) begin
    i0_slot <= st_slot_next;
  end

  // ---------------------------------------------------------------------------
  // Store buffer and L2 link, as written
  // ---------------------------------------------------------------------------
  logic [1:0]   release_halves;
  logic         write_sent;
  logic [2:0]   write_sent_slot;
  logic         read_sent;
  logic [4:0]   read_sent_entry;
  logic [2:0]   store_slot;
  logic         store_half;
  logic [24:0]  store_addr;
  logic [127:0] store_data;
  logic [15:0]  store_be;
  logic [4:0]   line_index;
  logic [1:0]   store_match;

  ldu_store_buffer u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .st_take         (i0_valid),
    .st_slot         (i0_slot),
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
    .match_line      (match_line),
    .match_word      (store_match)
  );

  // The miss unit's push rule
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

  logic         l2_req_valid;
  logic         l2_req_write;
  logic [4:0]   l2_req_id;
  logic [25:0]  l2_req_addr;
  logic [127:0] l2_req_data;
  logic [15:0]  l2_req_be;
  logic         l2_fill_credit;
  logic         fill_valid;
  logic [4:0]   fill_id;
  logic [1:0]   fill_beat;
  logic [127:0] fill_data;

  ldu_l2_link u_link (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_pin_n       (rst_n),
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
  // Slot record: taken and not yet released
  // ---------------------------------------------------------------------------
  logic [S-1:0] taken;
  logic [4:0]   reads_queued;
  logic [1:0]   reads_pushed;

  assign reads_pushed = release_valid ? 2'd0 : 2'(read_push[0]) + 2'(read_push[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken        <= '0;
      reads_queued <= '0;
    end else begin
      for (int s = 0; s < S; s++) begin
        if (i0_valid && i0_slot == 3'(s)) begin
          taken[s] <= 1'b1;
        end else if (release_valid && release_slot == 3'(s)) begin
          taken[s] <= 1'b0;
        end
      end
      reads_queued <= reads_queued + 5'(reads_pushed) - 5'(read_sent);
    end
  end

  // ---------------------------------------------------------------------------
  // Rules of the rest of the load unit
  // ---------------------------------------------------------------------------
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (rst_n) begin
      // Each taken slot is released once, after its take
      assume (!release_valid || taken[release_slot]);
      // A release and new reads never share a cycle; read 0 comes first
      assume (!(release_valid && |read_push));
      assume (read_push != 2'b10);
      // At most one read queued an entry, so at most MISS_ENTRIES in all
      assume (6'(reads_queued) + 6'(reads_pushed) <= 6'd16);
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------
  always_comb begin
    if (!first_cycle && rst_n) begin
      // No write of a slot is sent between its take and its release
      assert (!(write_sent && taken[write_sent_slot]));
      // The buffer never hands out a slot that is taken and not released
      assert (!(i0_valid && taken[i0_slot]));
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants that make the proof inductive
  // ---------------------------------------------------------------------------
  // They are stated without sums over the queue, which the solvers handle
  // badly: the queue's count is tied to a count of the write items kept here,
  // and each slot's writes to the places of the queue by which places hold an
  // item of that slot and whether two neighbours do (the writes of one release
  // are pushed together, so a slot's items are neighbours).
  localparam int DEPTH = 16 + 2 * S;

  logic [5:0] writes_queued;
  logic       write_pushed;
  logic       write_popped;

  assign write_popped = u_link.send && u_link.next_request.write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_queued <= '0;
    end else begin
      writes_queued <= writes_queued + 6'(release_valid ? push_valid[0] + push_valid[1] : 2'd0)
                       - 6'(write_popped);
    end
  end

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] holds_write;
  logic [S-1:0]     has_item;
  logic [S-1:0]     has_pair;
  logic [S-1:0]     sent_now;
  logic [5:0]       expected_writes;

  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      // Places from the head, with no division, which the solvers handle badly
      occupied[q]    = (6'(q) >= 6'(u_link.head) ? 6'(q) - 6'(u_link.head)
                                                 : 6'(q) + 6'(DEPTH) - 6'(u_link.head)) < 6'(u_link.count);
      holds_write[q] = occupied[q] && u_link.requests[q].write;
    end
    has_item = '0;
    has_pair = '0;
    for (int q = 0; q < DEPTH; q++) begin
      if (holds_write[q]) begin
        has_item[u_link.requests[q].id[2:0]] = 1'b1;
      end
      if (holds_write[q] && holds_write[(q + 1) % DEPTH] &&
          u_link.requests[q].id[2:0] == u_link.requests[(q + 1) % DEPTH].id[2:0]) begin
        has_pair[u_link.requests[q].id[2:0]] = 1'b1;
      end
    end
    expected_writes = '0;
    for (int s = 0; s < S; s++) begin
      sent_now[s] = write_sent && write_sent_slot == 3'(s);
      if (u_store.released[s]) begin
        expected_writes += 6'(u_store.flits_left[s]) - 6'(sent_now[s]);
      end
    end
  end

  // Slots that are free and not being taken
  logic [3:0] spare_slots;

  always_comb begin
    spare_slots = '0;
    for (int s = 0; s < S; s++) begin
      if (!u_store.busy[s] && !(i0_valid && i0_slot == 3'(s))) begin
        spare_slots += 4'd1;
      end
    end
  end

  always_comb begin
    if (!first_cycle && rst_n) begin
      // The queue: its tail, its count, and what its places hold
      assert (7'(u_link.count) <= 7'(DEPTH));
      assert (7'(u_link.tail) == (7'(u_link.head) + 7'(u_link.count) >= 7'(DEPTH)
                                  ? 7'(u_link.head) + 7'(u_link.count) - 7'(DEPTH)
                                  : 7'(u_link.head) + 7'(u_link.count)));
      assert (6'(read_sent) <= 6'(reads_queued));
      assert (6'(u_link.count) == writes_queued + 6'(reads_queued) - 6'(read_sent));
      assert (writes_queued == expected_writes);
      for (int q = 0; q < DEPTH; q++) begin
        if (holds_write[q]) begin
          assert (u_link.requests[q].id[4:3] == 2'b00);
          assert (u_store.released[u_link.requests[q].id[2:0]]);
        end
        // Two writes of one slot are neighbours
        for (int r = q + 2; r < DEPTH; r++) begin
          if (holds_write[q] && holds_write[r] && !(q == 0 && r == DEPTH - 1)) begin
            assert (u_link.requests[q].id[2:0] != u_link.requests[r].id[2:0]);
          end
        end
      end
      // A slot reaches the buffer only while it is free, and a store is taken
      // only while a free slot is offered that the buffer is not taking now
      assert (!(i0_valid && u_store.busy[i0_slot]));
      if (!st_stall) begin
        assert (u_store.offer_live && !u_store.busy[st_slot_next] && !(i0_valid && i0_slot == st_slot_next));
      end
      // While st_hold is low, a second such slot is left beside the offer
      if (!st_hold) begin
        assert (u_store.offer_live && !u_store.busy[st_slot_next] && !(i0_valid && i0_slot == st_slot_next));
        assert (spare_slots >= 4'd2);
      end
      for (int s = 0; s < S; s++) begin
        assert (u_store.flits_left[s] != 2'd3);
        // A slot is busy from its take until its last write is sent
        assert (u_store.busy[s] == (taken[s] || u_store.released[s]));
        assert (!(taken[s] && u_store.released[s]));
        // A released slot's count is its writes still queued or just sent
        if (u_store.released[s]) begin
          assert (u_store.flits_left[s] != 2'd0);
          case (2'(u_store.flits_left[s]) - 2'(sent_now[s]))
            2'd0:    assert (!has_item[s]);
            2'd1:    assert (has_item[s] && !has_pair[s]);
            default: assert (has_pair[s]);
          endcase
        end else begin
          assert (!has_item[s]);
          assert (!sent_now[s]);
        end
      end
    end
  end

endmodule
