// =============================================================================
// ldu_fill.sv : fill macros, line staging, installs and fill writes
// =============================================================================

module ldu_fill
  import ldu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_pin_n,
  input  logic              scan_en,

  input  logic              fill_write,
  input  logic [4:0]        fill_id,
  input  logic [1:0]        fill_beat,
  input  logic [127:0]      fill_data,

  input  logic              drain_start,
  input  logic [4:0]        drain_entry,
  input  logic [LINE_W-1:0] drain_line,
  input  logic [2:0]        drain_count,
  input  logic [4*16-1:0]   drain_loads,
  input  logic [1:0]        drain_mark,
  input  logic [1:0]        store_match,
  input  logic [3:0]        install_seen,
  output logic              stage_free,
  output logic              drain_done,
  output logic [LINE_W-1:0] stage_line,
  output logic              install_open,

  output logic [3:0]        inst_valid,
  output logic [SET_W-1:0]  inst_set,
  output logic [TAG_W-1:0]  inst_tag,
  output logic [4*256-1:0]  inst_data,
  input  logic [3:0]        inst_done,

  output logic              ann_valid,
  output logic [5:0]        ann_reg,
  output logic              rff_wen,
  output logic [5:0]        rff_wreg,
  output logic [255:0]      rff_wdata
);

  // Cycles a withdrawn install waits for the bank response of a grant that
  // crossed the withdrawal: one cycle to A1, the bank latency, the capture.
  localparam int GUARD = 1 + BANK_LATENCY + 2;

  // ---------------------------------------------------------------------------
  // Fill macros
  // ---------------------------------------------------------------------------

  logic         stage_busy;
  logic [4:0]   stage_entry;
  logic         reading;
  logic [1:0]   read_beat;
  logic [63:0]  read_low;
  logic [63:0]  read_high;

  ldu_sram_fill u_fill_lo (
    .clk           (clk),
    .read_enable   (reading),
    .read_address  ({stage_entry, read_beat}),
    .read_data     (read_low),
    .write_enable  (fill_write),
    .write_address ({fill_id, fill_beat}),
    .write_data    (fill_data[63:0])
  );

  ldu_sram_fill u_fill_hi (
    .clk           (clk),
    .read_enable   (reading),
    .read_address  ({stage_entry, read_beat}),
    .read_data     (read_high),
    .write_enable  (fill_write),
    .write_address ({fill_id, fill_beat}),
    .write_data    (fill_data[127:64])
  );

  // ---------------------------------------------------------------------------
  // Line readout
  // ---------------------------------------------------------------------------

  logic        capture;
  logic [1:0]  capture_beat;
  logic        stage_full;
  logic [15:0] stage_loads [4];
  logic [2:0]  stage_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_busy   <= 1'b0;
      reading      <= 1'b0;
      read_beat    <= '0;
      capture      <= 1'b0;
      capture_beat <= '0;
      stage_full   <= 1'b0;
      stage_entry  <= '0;
      stage_line   <= '0;
      stage_count  <= '0;
    end else begin
      capture      <= reading;
      capture_beat <= read_beat;

      if (drain_start) begin
        stage_busy  <= 1'b1;
        reading     <= 1'b1;
        read_beat   <= '0;
        stage_entry <= drain_entry;
        stage_line  <= drain_line;
        stage_count <= drain_count;
      end else if (reading) begin
        read_beat <= read_beat + 2'd1;
        reading   <= read_beat != 2'd3;
      end

      if (capture && capture_beat == 2'd3) begin
        stage_full <= 1'b1;
      end

      if (drain_done) begin
        stage_busy <= 1'b0;
        stage_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      for (int k = 0; k < 4; k++) begin
        stage_loads[k] <= drain_loads[16*k +: 16];
      end
    end
  end

  assign stage_free = !stage_busy;

  // Staging register, one gated clock for each beat
  logic [127:0] stage_data [4];
  logic [3:0]   beat_clk;

  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    ldu_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture && capture_beat == 2'(beat)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[beat])
    );

    logic [127:0] data_q;

    always_ff @(posedge beat_clk[beat]) begin
      data_q <= {read_high, read_low};
    end

    assign stage_data[beat] = data_q;
  end

  logic [255:0] stage_word [2];

  assign stage_word[0] = {stage_data[1], stage_data[0]};
  assign stage_word[1] = {stage_data[3], stage_data[2]};

  // ---------------------------------------------------------------------------
  // Installs
  // ---------------------------------------------------------------------------

  // One install for each word of the line, in bank {line[0], word}. WAIT is
  // left for REQUEST when the line is staged, or closed when a store to the
  // word is pending. A withdrawn request waits in DROP for its done pulse if
  // the bank answered it, or for GUARD cycles if it did not.
  typedef enum logic [1:0] {
    INSTALL_IDLE,
    INSTALL_WAIT,
    INSTALL_REQUEST,
    INSTALL_DROP
  } install_state_t;

  install_state_t install_state [2];
  logic [1:0]     install_granted;
  logic [3:0]     drop_timer [2];
  logic [1:0]     word_done;
  logic [1:0]     word_seen;
  logic [1:0]     word_block;
  logic [1:0]     request_next;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      word_done[w]  = inst_done[{stage_line[0], w[0]}];
      word_seen[w]  = install_seen[{stage_line[0], w[0]}];
      word_block[w] = drain_mark[w] || store_match[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        install_state[w]   <= INSTALL_IDLE;
        install_granted[w] <= 1'b0;
        drop_timer[w]      <= '0;
      end
    end else begin
      for (int w = 0; w < 2; w++) begin
        unique case (install_state[w])
          INSTALL_IDLE: begin
            if (drain_start) begin
              install_state[w]   <= INSTALL_WAIT;
              install_granted[w] <= 1'b0;
            end
          end
          INSTALL_WAIT: begin
            if (word_block[w]) begin
              install_state[w] <= INSTALL_IDLE;
            end else if (capture && capture_beat == 2'd3) begin
              install_state[w] <= INSTALL_REQUEST;
            end
          end
          INSTALL_REQUEST: begin
            if (word_done[w]) begin
              install_state[w] <= INSTALL_IDLE;
            end else if (word_block[w]) begin
              install_state[w]   <= INSTALL_DROP;
              install_granted[w] <= install_granted[w] || word_seen[w];
              drop_timer[w]      <= 4'(GUARD);
            end else if (word_seen[w]) begin
              install_granted[w] <= 1'b1;
            end
          end
          INSTALL_DROP: begin
            if (word_done[w]) begin
              install_state[w] <= INSTALL_IDLE;
            end else if (word_seen[w]) begin
              install_granted[w] <= 1'b1;
            end else if (!install_granted[w]) begin
              if (drop_timer[w] == '0) begin
                install_state[w] <= INSTALL_IDLE;
              end else begin
                drop_timer[w] <= drop_timer[w] - 4'd1;
              end
            end
          end
          default: begin
            install_state[w] <= INSTALL_IDLE;
          end
        endcase
      end
    end
  end

  // Request register, the next state of REQUEST
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      unique case (install_state[w])
        INSTALL_WAIT:    request_next[w] = !word_block[w] && capture && capture_beat == 2'd3;
        INSTALL_REQUEST: request_next[w] = !word_done[w] && !word_block[w];
        default:         request_next[w] = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        inst_valid[b] <= request_next[b % 2] && (b / 2 == int'(stage_line[0]));
      end
    end
  end

  assign inst_set     = stage_line[SET_W:1];
  assign inst_tag     = stage_line[LINE_W-1:SET_W+1];
  assign inst_data    = {stage_word[1], stage_word[0], stage_word[1], stage_word[0]};
  assign install_open = install_state[0] != INSTALL_IDLE || install_state[1] != INSTALL_IDLE;

  // ---------------------------------------------------------------------------
  // Fill writes
  // ---------------------------------------------------------------------------

  // The pick stage loads ann_* and feeds rff_* one cycle later
  logic        pick_valid;
  logic [15:0] pick_load;
  logic [2:0]  loads_issued;
  logic        issue;
  logic        loads_done;

  assign issue      = stage_full && loads_issued != stage_count;
  assign loads_done = stage_full && loads_issued == stage_count && !pick_valid;
  assign drain_done = loads_done && !install_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loads_issued <= '0;
      pick_valid   <= 1'b0;
      ann_valid    <= 1'b0;
      ann_reg      <= '0;
      rff_wreg     <= '0;
    end else begin
      if (drain_start) begin
        loads_issued <= '0;
      end else if (issue) begin
        loads_issued <= loads_issued + 3'd1;
      end
      pick_valid <= issue;
      ann_valid  <= issue;
      ann_reg    <= stage_loads[loads_issued[1:0]][5:0];
      rff_wreg   <= pick_load[5:0];
    end
  end

  // The write port's enable takes the reset pin as well, so the port is quiet
  // from the first edge of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      rff_wen <= 1'b0;
    end else begin
      rff_wen <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pick_load <= stage_loads[loads_issued[1:0]];
    end
  end

  // Load fields: {word, sign, size[2:0], byte[4:0], dest[5:0]}
  logic [255:0] extracted;

  ldu_subword_extract u_extract (
    .word        (stage_word[pick_load[15]]),
    .byte_index  (pick_load[10:6]),
    .size        (pick_load[13:11]),
    .extend_sign (pick_load[14]),
    .result      (extracted)
  );

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      rff_wdata <= extracted;
    end
  end

endmodule
