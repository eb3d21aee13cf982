// =============================================================================
// ldu_l2_link.sv : L2 credit link, request queue and fill intake
// =============================================================================

module ldu_l2_link
  import ldu_pkg::*;
#(
  parameter int MISS_ENTRIES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_pin_n,
  input  logic              init_done,

  // Request queue, push 0 before push 1
  input  logic [1:0]        push_valid,
  input  logic [6:0]        push_item0,
  input  logic [6:0]        push_item1,

  output logic [4:0]        line_index,
  input  logic [LINE_W-1:0] line,
  output logic [2:0]        store_slot,
  output logic              store_half,
  input  logic [24:0]       store_addr,
  input  logic [127:0]      store_data,
  input  logic [15:0]       store_be,

  output logic              read_sent,
  output logic [4:0]        read_sent_entry,
  output logic              write_sent,
  output logic [2:0]        write_sent_slot,

  output logic              fill_valid,
  output logic [4:0]        fill_id,
  output logic [1:0]        fill_beat,
  output logic [127:0]      fill_data,

  output logic              l2_req_valid,
  output logic              l2_req_write,
  output logic [4:0]        l2_req_id,
  output logic [25:0]       l2_req_addr,
  output logic [127:0]      l2_req_data,
  output logic [15:0]       l2_req_be,
  input  logic              l2_req_credit,
  input  logic              l2_fill_valid,
  input  logic [4:0]        l2_fill_id,
  input  logic [1:0]        l2_fill_beat,
  input  logic [127:0]      l2_fill_data,
  output logic              l2_fill_credit
);

  // Every entry has at most one read queued and every store slot two writes
  localparam int DEPTH   = MISS_ENTRIES + 2 * STORE_SLOTS;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // Queue item: {write, id[4:0], half}; id is the entry of a read, the slot of a write
  typedef struct packed {
    logic       write;
    logic [4:0] id;
    logic       half;
  } request_t;

  function automatic logic [PTR_W-1:0] wrap(input logic [PTR_W:0] position);
    wrap = (position >= (PTR_W+1)'(DEPTH)) ? PTR_W'(position - (PTR_W+1)'(DEPTH)) : PTR_W'(position);
  endfunction

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------

  request_t           requests [DEPTH];
  logic [PTR_W-1:0]   head;
  logic [PTR_W-1:0]   tail;
  logic [COUNT_W-1:0] count;
  logic [1:0]         push_count;
  request_t           next_request;
  logic               send;

  assign push_count   = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign next_request = requests[head];

  always_ff @(posedge clk) begin
    if (push_valid[0]) begin
      requests[tail] <= push_item0;
    end
    if (push_valid[1]) begin
      requests[wrap({1'b0, tail} + 1'b1)] <= push_item1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request credits
  // ---------------------------------------------------------------------------

  logic       credit_in;
  logic [4:0] credits;

  assign send = init_done && count != '0 && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      count     <= '0;
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      head      <= send ? wrap({1'b0, head} + 1'b1) : head;
      tail      <= wrap({1'b0, tail} + (PTR_W+1)'(push_count));
      count     <= count + COUNT_W'(push_count) - COUNT_W'(send);
      credit_in <= l2_req_credit;
      credits   <= credits + 5'(credit_in) - 5'(send);
    end
  end

  // ---------------------------------------------------------------------------
  // Request flit
  // ---------------------------------------------------------------------------

  assign line_index = next_request.id;
  assign store_slot = next_request.id[2:0];
  assign store_half = next_request.half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_write    <= 1'b0;
      l2_req_id       <= '0;
      l2_req_addr     <= '0;
      l2_req_be       <= '0;
      read_sent       <= 1'b0;
      read_sent_entry <= '0;
      write_sent      <= 1'b0;
      write_sent_slot <= '0;
    end else begin
      read_sent       <= send && !next_request.write;
      read_sent_entry <= next_request.id;
      write_sent      <= send && next_request.write;
      write_sent_slot <= next_request.id[2:0];
      if (send) begin
        l2_req_write <= next_request.write;
        l2_req_id    <= next_request.write ? 5'd0 : next_request.id;
        l2_req_addr  <= next_request.write ? {store_addr, next_request.half} : {line, 2'b00};
        l2_req_be    <= next_request.write ? store_be : 16'h0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      l2_req_data <= next_request.write ? store_data : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill intake
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= l2_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_id   <= l2_fill_id;
    fill_beat <= l2_fill_beat;
    fill_data <= l2_fill_data;
  end

  // ---------------------------------------------------------------------------
  // Fill credits
  // ---------------------------------------------------------------------------

  // The first FILL_CREDITS go out after initialisation, then one per beat
  logic       credits_given;
  logic [3:0] credits_owed;
  logic       credit_out;

  assign credit_out = init_done && credits_owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_given  <= 1'b0;
      credits_owed   <= '0;
    end else begin
      credits_given  <= credits_given || init_done;
      credits_owed   <= credits_owed + 4'(fill_valid) - 4'(credit_out)
                        + ((init_done && !credits_given) ? 4'(FILL_CREDITS) : 4'd0);
    end
  end

  // The port's valid and credit registers take the reset pin as well, so the
  // link is quiet from the first edge of a reset, as the L2 end is.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      l2_req_valid   <= 1'b0;
      l2_fill_credit <= 1'b0;
    end else begin
      l2_req_valid   <= send;
      l2_fill_credit <= credit_out;
    end
  end

endmodule
