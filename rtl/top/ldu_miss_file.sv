// =============================================================================
// ldu_miss_file.sv : miss-status entries, merge and allocation
// =============================================================================

module ldu_miss_file
  import ldu_pkg::*;
#(
  parameter int MISS_ENTRIES = 16,
  parameter int ITEM_W       = 41
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_pin_n,

  input  logic [1:0]                head_valid,
  input  logic [ITEM_W-1:0]         head0,
  input  logic [ITEM_W-1:0]         head1,
  output logic [1:0]                pop_count,

  output logic [1:0]                read_push,
  output logic [4:0]                read_entry0,
  output logic [4:0]                read_entry1,
  output logic                      release_valid,
  output logic [2:0]                release_slot,

  input  logic                      read_sent,
  input  logic [4:0]                read_sent_entry,
  input  logic [4:0]                line_index,
  output logic [LINE_W-1:0]         line_out,

  input  logic                      fill_valid,
  input  logic [4:0]                fill_id,
  input  logic [1:0]                fill_beat,
  output logic                      fill_write,

  input  logic                      stage_free,
  output logic                      drain_start,
  output logic [4:0]                drain_entry,
  output logic [LINE_W-1:0]         drain_line,
  output logic [2:0]                drain_count,
  output logic [4*16-1:0]           drain_loads,
  output logic [1:0]                drain_mark,
  input  logic                      drain_done,

  output logic                      busy_any,
  output logic [4:0]                free_after,
  output logic [2:0]                cnt_miss,
  output logic [2:0]                cnt_merge
);

  typedef struct packed {
    logic              is_store;
    logic [LINE_W-1:0] line;
    logic              word;
    logic              sign_ext;
    logic [2:0]        size;
    logic [BYTE_W-1:0] offset;
    logic [5:0]        dest;
  } miss_item_t;

  // A merged load: word of the line and its extract controls
  typedef logic [15:0] load_t;

  localparam int E     = MISS_ENTRIES;
  localparam int IDX_W = $clog2(MISS_ENTRIES);

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [E-1:0]      busy;
  logic [E-1:0]      sent;
  logic [E-1:0]      draining;
  logic [3:0]        beats [E];
  logic [1:0]        marked [E];
  logic [2:0]        load_count [E];
  logic [LINE_W-1:0] line [E];
  load_t             loads [E][4];

  miss_item_t item0;
  miss_item_t item1;
  load_t      load0;
  load_t      load1;

  assign item0 = head0;
  assign item1 = head1;
  assign load0 = {item0.word, item0.sign_ext, item0.size, item0.offset, item0.dest};
  assign load1 = {item1.word, item1.sign_ext, item1.size, item1.offset, item1.dest};

  // ---------------------------------------------------------------------------
  // Drain selection
  // ---------------------------------------------------------------------------

  // The next entry to drain is picked one cycle ahead, round robin from the
  // entry after the last pick, and takes no more loads from then on. This
  // keeps the pick out of the merge path.
  logic [E-1:0] ready;
  logic [E-1:0] picked;
  logic [E-1:0] pick_next;
  logic [4:0]   drain_pointer;
  logic         pick_found;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      ready[e] = busy[e] && sent[e] && beats[e] == 4'hF && !draining[e] && !picked[e];
    end
  end

  always_comb begin
    pick_next  = '0;
    pick_found = 1'b0;
    for (int step = 0; step < E; step++) begin
      logic [5:0] candidate;
      candidate = 6'(drain_pointer) + 6'(step);
      if (candidate >= 6'(E)) begin
        candidate = candidate - 6'(E);
      end
      if (!pick_found && ready[candidate[IDX_W-1:0]]) begin
        pick_found                      = 1'b1;
        pick_next[candidate[IDX_W-1:0]] = 1'b1;
      end
    end
  end

  assign drain_start = stage_free && |picked;

  always_comb begin
    drain_entry = '0;
    for (int e = 0; e < E; e++) begin
      if (picked[e]) begin
        drain_entry = drain_entry | 5'(e);
      end
    end
  end

  always_comb begin
    drain_line  = '0;
    drain_count = '0;
    drain_loads = '0;
    for (int e = 0; e < E; e++) begin
      if (picked[e]) begin
        drain_line  = drain_line | line[e];
        drain_count = drain_count | load_count[e];
        for (int k = 0; k < 4; k++) begin
          drain_loads[16*k +: 16] = drain_loads[16*k +: 16] | loads[e][k];
        end
      end
    end
  end

  always_comb begin
    drain_mark = '0;
    for (int e = 0; e < E; e++) begin
      if (draining[e]) begin
        drain_mark = drain_mark | marked[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line compare
  // ---------------------------------------------------------------------------

  logic [E-1:0] takes_loads;
  logic [E-1:0] match0;
  logic [E-1:0] match1;
  logic [E-1:0] free;
  logic [E-1:0] free_first;
  logic [E-1:0] free_second;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      takes_loads[e] = busy[e] && !draining[e] && !picked[e] && marked[e] == 2'b00
                       && load_count[e] != 3'd4;
      match0[e]      = busy[e] && line[e] == item0.line;
      match1[e]      = busy[e] && line[e] == item1.line;
    end
  end

  assign free = ~busy;

  always_comb begin
    logic found_first;
    logic found_second;
    free_first   = '0;
    free_second  = '0;
    found_first  = 1'b0;
    found_second = 1'b0;
    for (int e = 0; e < E; e++) begin
      if (free[e]) begin
        if (!found_first) begin
          free_first[e] = 1'b1;
          found_first   = 1'b1;
        end else if (!found_second) begin
          free_second[e] = 1'b1;
          found_second   = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head processing
  // ---------------------------------------------------------------------------

  // A store goes alone. A second load goes with a first one, so that it sees
  // the entry that the first one allocated or filled up in the same cycle.
  logic         store0;
  logic         go0;
  logic         merge0;
  logic         allocate0;
  logic [E-1:0] target0;
  logic [2:0]   target0_count;
  logic         candidate1;
  logic         same_line;
  logic         go1;
  logic         merge1;
  logic         allocate1;
  logic [E-1:0] target1;
  logic [E-1:0] hit0;
  logic [E-1:0] hit1;

  assign hit0 = match0 & takes_loads;
  assign hit1 = match1 & takes_loads;

  always_comb begin
    target0_count = '0;
    for (int e = 0; e < E; e++) begin
      if (hit0[e]) begin
        target0_count = target0_count | load_count[e];
      end
    end
  end

  assign store0    = head_valid[0] && item0.is_store;
  assign merge0    = head_valid[0] && !item0.is_store && |hit0;
  assign allocate0 = head_valid[0] && !item0.is_store && !(|hit0) && |free;
  assign go0       = store0 || merge0 || allocate0;
  assign target0   = merge0 ? hit0 : (allocate0 ? free_first : '0);

  assign candidate1 = head_valid[1] && !item1.is_store && (merge0 || allocate0);
  assign same_line  = item1.line == item0.line;

  always_comb begin
    merge1    = 1'b0;
    allocate1 = 1'b0;
    target1   = '0;
    if (candidate1) begin
      if (same_line) begin
        if (allocate0 || target0_count != 3'd3) begin
          merge1  = 1'b1;
          target1 = target0;
        end else if (|free) begin
          allocate1 = 1'b1;
          target1   = free_first;
        end
      end else if (|hit1) begin
        merge1  = 1'b1;
        target1 = hit1;
      end else if (allocate0 ? |free_second : |free) begin
        allocate1 = 1'b1;
        target1   = allocate0 ? free_second : free_first;
      end
    end
  end

  assign go1       = merge1 || allocate1;
  assign pop_count = go1 ? 2'd2 : (go0 ? 2'd1 : 2'd0);

  // ---------------------------------------------------------------------------
  // Requests to the link
  // ---------------------------------------------------------------------------

  function automatic logic [4:0] encode(input logic [E-1:0] onehot);
    encode = '0;
    for (int e = 0; e < E; e++) begin
      if (onehot[e]) begin
        encode = encode | 5'(e);
      end
    end
  endfunction

  // Reads leave in head order, so a lone second allocation takes port 0
  assign read_push     = {allocate0 && allocate1, allocate0 || allocate1};
  assign read_entry0   = allocate0 ? encode(target0) : encode(target1);
  assign read_entry1   = encode(target1);
  assign release_valid = store0;
  assign release_slot  = item0.dest[2:0];

  always_comb begin
    line_out = '0;
    for (int e = 0; e < E; e++) begin
      if (line_index == 5'(e)) begin
        line_out = line[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill beats
  // ---------------------------------------------------------------------------

  // A beat for an entry with no read outstanding is dropped
  always_comb begin
    fill_write = 1'b0;
    for (int e = 0; e < E; e++) begin
      if (fill_valid && fill_id == 5'(e) && busy[e] && sent[e] && !beats[e][fill_beat]) begin
        fill_write = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= '0;
      sent          <= '0;
      draining      <= '0;
      picked        <= '0;
      drain_pointer <= '0;
      for (int e = 0; e < E; e++) begin
        beats[e]      <= '0;
        marked[e]     <= '0;
        load_count[e] <= '0;
      end
    end else begin
      for (int e = 0; e < E; e++) begin
        // Allocation
        if ((allocate0 && target0[e]) || (allocate1 && target1[e])) begin
          busy[e]       <= 1'b1;
          sent[e]       <= 1'b0;
          draining[e]   <= 1'b0;
          beats[e]      <= '0;
          marked[e]     <= '0;
          load_count[e] <= (allocate0 && target0[e] && merge1 && target1[e]) ? 3'd2 : 3'd1;
        end else begin
          load_count[e] <= load_count[e] + 3'(merge0 && target0[e]) + 3'(merge1 && target1[e]);

          // Store marks
          if (store0 && match0[e]) begin
            marked[e][item0.word] <= 1'b1;
          end

          if (read_sent && read_sent_entry == 5'(e)) begin
            sent[e] <= 1'b1;
          end

          if (fill_write && fill_id == 5'(e)) begin
            beats[e][fill_beat] <= 1'b1;
          end

          if (drain_start && picked[e]) begin
            draining[e] <= 1'b1;
          end

          if (drain_done && draining[e]) begin
            busy[e]     <= 1'b0;
            draining[e] <= 1'b0;
          end
        end
      end

      // A pick waits in picked until the staging register takes it
      if (picked == '0 || drain_start) begin
        picked <= pick_next;
        if (pick_found) begin
          drain_pointer <= (int'(encode(pick_next)) == E - 1) ? 5'd0 : encode(pick_next) + 5'd1;
        end
      end
    end
  end

  // Load slots, no reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      if (allocate0 && target0[e]) begin
        line[e]     <= item0.line;
        loads[e][0] <= load0;
        if (merge1 && target1[e]) begin
          loads[e][1] <= load1;
        end
      end else if (allocate1 && target1[e]) begin
        line[e]     <= item1.line;
        loads[e][0] <= load1;
      end else begin
        if (merge0 && target0[e]) begin
          loads[e][load_count[e][1:0]] <= load0;
        end
        if (merge1 && target1[e]) begin
          loads[e][2'(load_count[e][1:0] + 2'(merge0 && target0[e]))] <= load1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free entries
  // ---------------------------------------------------------------------------

  // Kept as a count, so that the wait queue's hold sees the entries free after
  // the edge without a population count behind the allocation.
  logic [4:0] free_count;
  logic [4:0] released;

  always_comb begin
    released = '0;
    if (drain_done) begin
      for (int e = 0; e < E; e++) begin
        released = released + 5'(draining[e]);
      end
    end
  end

  assign free_after = free_count - 5'(allocate0) - 5'(allocate1) + released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 5'(E);
    end else begin
      free_count <= free_after;
    end
  end

  // The reset pin guards the first edge, as in the wait queue
  always_ff @(posedge clk) begin
    if (rst_n && rst_pin_n) begin
      assert (32'(free_count) == $countones(~busy));
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_miss  <= '0;
      cnt_merge <= '0;
    end else begin
      cnt_miss  <= 3'(merge0 || allocate0) + 3'(go1);
      cnt_merge <= 3'(merge0) + 3'(merge1);
    end
  end

  assign busy_any = |busy;

endmodule
