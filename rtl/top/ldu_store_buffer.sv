// =============================================================================
// ldu_store_buffer.sv : store write buffer at the east end
// =============================================================================

module ldu_store_buffer
  import ldu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              st_take,
  input  logic [2:0]        st_slot,
  input  logic [24:0]       st_addr,
  input  logic [255:0]      st_data,
  input  logic [31:0]       st_be,
  output logic [2:0]        st_slot_next,
  output logic              st_hold,

  input  logic              release_valid,
  input  logic [2:0]        release_slot,
  output logic [1:0]        release_halves,

  input  logic              write_sent,
  input  logic [2:0]        write_sent_slot,

  input  logic [2:0]        read_slot,
  input  logic              read_half,
  output logic [24:0]       read_addr,
  output logic [127:0]      read_data,
  output logic [15:0]       read_be,

  input  logic [LINE_W-1:0] match_line,
  output logic [1:0]        match_word
);

  localparam int S = STORE_SLOTS;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic [S-1:0] busy;
  logic [S-1:0] released;
  logic [1:0]   flits_left [S];
  logic [1:0]   halves [S];
  logic [S-1:0] take_mask;
  logic [S-1:0] free_mask;

  always_comb begin
    take_mask = '0;
    free_mask = '0;
    if (st_take) begin
      take_mask[st_slot] = 1'b1;
    end
    for (int s = 0; s < S; s++) begin
      if (release_valid && release_slot == 3'(s) && halves[s] == 2'b00) begin
        free_mask[s] = 1'b1;
      end
      if (write_sent && write_sent_slot == 3'(s) && flits_left[s] == 2'd1) begin
        free_mask[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= '0;
      released <= '0;
      for (int s = 0; s < S; s++) begin
        flits_left[s] <= '0;
        halves[s]     <= '0;
      end
    end else begin
      for (int s = 0; s < S; s++) begin
        if (take_mask[s]) begin
          busy[s]       <= 1'b1;
          released[s]   <= 1'b0;
          halves[s]     <= {|st_be[31:16], |st_be[15:0]};
          flits_left[s] <= '0;
        end else if (free_mask[s]) begin
          busy[s]     <= 1'b0;
          released[s] <= 1'b0;
        end else if (release_valid && release_slot == 3'(s)) begin
          released[s]   <= 1'b1;
          flits_left[s] <= 2'(halves[s][0]) + 2'(halves[s][1]);
        end else if (write_sent && write_sent_slot == 3'(s)) begin
          flits_left[s] <= flits_left[s] - 2'd1;
        end
      end
    end
  end

  assign release_halves = halves[release_slot];

  // ---------------------------------------------------------------------------
  // Slot offer
  // ---------------------------------------------------------------------------

  // The slot on st_slot_next may be taken in this cycle and is only seen
  // busy one cycle later, so the next offer avoids it. st_hold is raised
  // unless a second slot is left, because st_stall follows it one cycle late.
  logic [S-1:0] available;
  logic [S-1:0] first_available;
  logic         second_available;
  logic         offer_live;
  logic [2:0]   offer_next;

  always_comb begin
    available = ~((busy | take_mask) & ~free_mask);
    if (offer_live) begin
      available[st_slot_next] = 1'b0;
    end
  end

  always_comb begin
    logic found;
    first_available  = '0;
    second_available = 1'b0;
    offer_next       = '0;
    found            = 1'b0;
    for (int s = 0; s < S; s++) begin
      if (available[s]) begin
        if (!found) begin
          first_available[s] = 1'b1;
          offer_next         = 3'(s);
          found              = 1'b1;
        end else begin
          second_available = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_slot_next <= '0;
      offer_live   <= 1'b0;
      st_hold      <= 1'b1;
    end else begin
      st_slot_next <= offer_next;
      offer_live   <= |first_available;
      st_hold      <= !second_available;
    end
  end

  // ---------------------------------------------------------------------------
  // Store data
  // ---------------------------------------------------------------------------

  logic [24:0]  slot_addr [S];
  logic [255:0] slot_data [S];
  logic [31:0]  slot_be [S];
  logic [S-1:0] slot_clk;

  for (genvar s = 0; s < S; s++) begin : g_slot
    ldu_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_mask[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic [24:0]  addr_q;
    logic [255:0] data_q;
    logic [31:0]  be_q;

    always_ff @(posedge slot_clk[s]) begin
      addr_q <= st_addr;
      data_q <= st_data;
      be_q   <= st_be;
    end

    assign slot_addr[s] = addr_q;
    assign slot_data[s] = data_q;
    assign slot_be[s]   = be_q;
  end

  assign read_addr = slot_addr[read_slot];
  assign read_data = read_half ? slot_data[read_slot][255:128] : slot_data[read_slot][127:0];
  assign read_be   = read_half ? slot_be[read_slot][31:16] : slot_be[read_slot][15:0];

  // ---------------------------------------------------------------------------
  // Pending store compare
  // ---------------------------------------------------------------------------

  // A store that has not left the wait queue blocks the install of its word
  always_comb begin
    match_word = '0;
    for (int s = 0; s < S; s++) begin
      if (busy[s] && !released[s] && slot_addr[s][24:1] == match_line) begin
        match_word[slot_addr[s][0]] = 1'b1;
      end
    end
  end

endmodule
