// =============================================================================
// ldu_miss_queue.sv : in-order wait queue of load misses and stores
// =============================================================================

module ldu_miss_queue
  import ldu_pkg::*;
#(
  parameter int MISS_ENTRIES   = 16,
  parameter int CONFLICT_LOADS = 4,
  parameter int ITEM_W         = 41
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_pin_n,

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

  output logic [3:0]          install_seen,
  output logic                arrival_any,

  output logic [1:0]          head_valid,
  output logic [ITEM_W-1:0]   head0,
  output logic [ITEM_W-1:0]   head1,
  input  logic [1:0]          pop_count,
  input  logic [4:0]          free_after,

  output logic                empty,
  output logic                ld_hold
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // Loads that can still arrive when ld_hold rises: two for each of the nine
  // edges from I0 to the buffer write (I0, A1, B2 to B6, capture, and the cycle
  // before ld_stall takes effect), plus the loads parked in the conflict queue.
  localparam int LOADS_IN_FLIGHT = 2 * 9 + CONFLICT_LOADS;

  // ld_hold rises only for loads beyond the free entries, and lets four such
  // loads pass, the queue's content at two misses a cycle. A load that leaves
  // for a new entry changes loads and free entries alike, so the queue holds
  // at most the free entries, this allowance and the loads in flight.
  localparam int HOLD_LOADS      = 4;
  localparam int DEPTH           = LOADS_IN_FLIGHT + STORE_SLOTS + HOLD_LOADS + MISS_ENTRIES;
  localparam int BUFFER          = DEPTH - 2;
  localparam int PTR_W           = $clog2(BUFFER);
  localparam int COUNT_W         = $clog2(DEPTH + 1);

  typedef struct packed {
    logic              is_store;
    logic [LINE_W-1:0] line;
    logic              word;
    logic              sign_ext;
    logic [2:0]        size;
    logic [BYTE_W-1:0] offset;
    logic [5:0]        dest;
  } miss_item_t;

  function automatic logic [PTR_W-1:0] wrap(input logic [PTR_W:0] position);
    wrap = (position >= (PTR_W+1)'(BUFFER)) ? PTR_W'(position - (PTR_W+1)'(BUFFER)) : PTR_W'(position);
  endfunction

  // ---------------------------------------------------------------------------
  // Capture of the bank responses
  // ---------------------------------------------------------------------------

  logic [3:0]       arrival_valid;
  logic [1:0]       arrival_age [4];
  miss_item_t       arrival_item [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
      install_seen  <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        arrival_valid[b] <= bank_rsp_valid[b]
                            && ((bank_rsp_op[3*b +: 3] == OP_LOAD && !bank_rsp_hit[b])
                                || bank_rsp_op[3*b +: 3] == OP_STORE);
        install_seen[b]  <= bank_rsp_valid[b] && bank_rsp_op[3*b +: 3] == OP_INSTALL;
      end
    end
  end

  // Payload, no reset
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      arrival_age[b]           <= bank_rsp_seq[SEQ_W*b+4 +: 2];
      arrival_item[b].is_store <= bank_rsp_op[3*b +: 3] == OP_STORE;
      arrival_item[b].line     <= {bank_rsp_tag[TAG_W*b +: TAG_W], bank_rsp_set[SET_W*b +: SET_W], b[1]};
      arrival_item[b].word     <= b[0];
      arrival_item[b].sign_ext <= bank_rsp_signed[b];
      arrival_item[b].size     <= bank_rsp_size[3*b +: 3];
      arrival_item[b].offset   <= bank_rsp_byte[BYTE_W*b +: BYTE_W];
      arrival_item[b].dest     <= bank_rsp_op[3*b +: 3] == OP_STORE
                                  ? {3'b000, bank_rsp_seq[SEQ_W*b+1 +: 3]}
                                  : bank_rsp_dest[6*b +: 6];
    end
  end

  assign arrival_any = |arrival_valid;

  // ---------------------------------------------------------------------------
  // Order of the arrivals
  // ---------------------------------------------------------------------------

  // An arrival goes behind every arrival of its cycle with a lower age
  logic [1:0] arrival_rank [4];
  logic [2:0] arrival_count;
  logic [2:0] arrival_loads;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      arrival_rank[b] = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if (other != b && arrival_valid[other] && arrival_age[other] < arrival_age[b]) begin
          arrival_rank[b] = arrival_rank[b] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    arrival_count = '0;
    arrival_loads = '0;
    for (int b = 0; b < 4; b++) begin
      arrival_count = arrival_count + 3'(arrival_valid[b]);
      arrival_loads = arrival_loads + 3'(arrival_valid[b] && !arrival_item[b].is_store);
    end
  end

  // ---------------------------------------------------------------------------
  // Queue storage
  // ---------------------------------------------------------------------------

  // The two oldest items sit in head registers, so that the miss file compares
  // them straight from flops. Arrivals always enter the buffer behind them.
  miss_item_t          slots [BUFFER];
  logic [PTR_W-1:0]    buffer_head;
  logic [PTR_W-1:0]    tail;
  logic [COUNT_W-1:0]  buffer_count;
  logic [COUNT_W-1:0]  load_count;
  logic [COUNT_W-1:0]  load_count_next;
  miss_item_t          head_item [2];
  logic [1:0]          head_live;
  miss_item_t          buffer_item [2];
  logic [1:0]          buffer_live;
  logic [2:0]          popped_loads;

  assign buffer_item[0] = slots[buffer_head];
  assign buffer_item[1] = slots[wrap({1'b0, buffer_head} + 1'b1)];
  assign buffer_live[0] = buffer_count != '0;
  assign buffer_live[1] = buffer_count > COUNT_W'(1);

  assign head_valid = head_live;
  assign head0      = head_item[0];
  assign head1      = head_item[1];
  assign empty      = head_live == 2'b00;

  always_comb begin
    popped_loads = '0;
    if (pop_count != 2'd0 && !head_item[0].is_store) begin
      popped_loads = popped_loads + 3'd1;
    end
    if (pop_count == 2'd2 && !head_item[1].is_store) begin
      popped_loads = popped_loads + 3'd1;
    end
  end

  assign load_count_next = load_count + COUNT_W'(arrival_loads) - COUNT_W'(popped_loads);

  always_ff @(posedge clk) begin
    for (int position = 0; position < BUFFER; position++) begin
      for (int b = 0; b < 4; b++) begin
        if (arrival_valid[b] && wrap({1'b0, tail} + (PTR_W+1)'(arrival_rank[b])) == PTR_W'(position)) begin
          slots[position] <= arrival_item[b];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head refill
  // ---------------------------------------------------------------------------

  // The heads left after the pop, then the two oldest buffer items, in order
  miss_item_t head_next [2];
  logic [1:0] head_live_next;
  logic [1:0] moved;

  always_comb begin
    if (pop_count == 2'd0 && head_live[0]) begin
      head_next[0]      = head_item[0];
      head_live_next[0] = 1'b1;
      if (head_live[1]) begin
        head_next[1]      = head_item[1];
        head_live_next[1] = 1'b1;
        moved             = 2'd0;
      end else begin
        head_next[1]      = buffer_item[0];
        head_live_next[1] = buffer_live[0];
        moved             = 2'(buffer_live[0]);
      end
    end else if (pop_count == 2'd1 && head_live[1]) begin
      head_next[0]      = head_item[1];
      head_live_next[0] = 1'b1;
      head_next[1]      = buffer_item[0];
      head_live_next[1] = buffer_live[0];
      moved             = 2'(buffer_live[0]);
    end else begin
      head_next[0]      = buffer_item[0];
      head_live_next[0] = buffer_live[0];
      head_next[1]      = buffer_item[1];
      head_live_next[1] = buffer_live[1];
      moved             = 2'(buffer_live[0]) + 2'(buffer_live[1]);
    end
  end

  always_ff @(posedge clk) begin
    head_item[0] <= head_next[0];
    head_item[1] <= head_next[1];
  end

  // ---------------------------------------------------------------------------
  // Pointers and hold
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_live    <= '0;
      buffer_head  <= '0;
      tail         <= '0;
      buffer_count <= '0;
      load_count   <= '0;
      ld_hold      <= 1'b0;
    end else begin
      head_live    <= head_live_next;
      buffer_head  <= wrap({1'b0, buffer_head} + (PTR_W+1)'(moved));
      tail         <= wrap({1'b0, tail} + (PTR_W+1)'(arrival_count));
      buffer_count <= buffer_count + COUNT_W'(arrival_count) - COUNT_W'(moved);
      load_count   <= load_count_next;
      ld_hold      <= 32'(load_count_next) > 32'(free_after) + HOLD_LOADS;
    end
  end

  // Stores never take more than their buffer slots, so the load reserve holds.
  // The reset pin guards the first edge, at which the reset rank still holds
  // its power-up value.
  always_ff @(posedge clk) begin
    if (rst_n && rst_pin_n) begin
      assert (32'(buffer_count) + 32'(arrival_count) <= BUFFER + 32'(moved));
    end
  end

endmodule
