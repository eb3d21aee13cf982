// =============================================================================
// ldu_rmw_buffer.sv : read-modify-write buffer for STORE and INSTALL
// =============================================================================

module ldu_rmw_buffer
  import ldu_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         start_install,
  input  logic [7:0]   start_set,
  input  logic [255:0] start_data,
  input  logic [31:0]  start_byte_enable,

  input  logic         capture_tags,
  input  logic [63:0]  tag_row,

  input  logic         decide,
  input  logic [3:0]   decide_hit,
  input  logic [14:0]  decide_tag,

  input  logic         merge,
  input  logic [255:0] corrected_data,
  input  logic [3:0]   granule_uncorrectable,

  input  logic         write_seen,
  input  logic         install_written,

  output logic         ready,
  output logic         write,
  output logic         install,
  output logic [7:0]   set,
  output logic [1:0]   way,
  output logic [255:0] data,
  output logic [31:0]  check,
  output logic [63:0]  tags
);

  logic         encode_pending;
  logic         from_counter;
  logic [31:0]  byte_enable;
  logic [3:0]   poison;
  logic         present;
  logic [3:0]   way_valid;
  logic [1:0]   victim;
  logic         all_valid;
  logic [1:0]   chosen_way;
  logic [63:0]  new_tags;
  logic [255:0] merged_data;
  logic [31:0]  fresh_check;
  logic         store_merge;
  logic         data_load;
  logic         tag_load;
  logic         data_clk;
  logic         check_clk;
  logic         tag_clk;

  // ---------------------------------------------------------------------------
  // Way choice
  // ---------------------------------------------------------------------------

  assign present   = |decide_hit;
  assign way_valid = {tags[63], tags[47], tags[31], tags[15]};

  ldu_victim_select u_victim (
    .clk       (clk),
    .rst_n     (rst_n),
    .way_valid (way_valid),
    .advance   (install_written && from_counter),
    .victim    (victim),
    .all_valid (all_valid)
  );

  // A store writes its hit way, an install the victim
  assign chosen_way = install ? victim : {decide_hit[3] | decide_hit[2], decide_hit[3] | decide_hit[1]};

  always_comb begin
    new_tags = tags;
    new_tags[16*victim +: 16] = {1'b1, decide_tag};
  end

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------

  // A WRITE always closes the buffer, so a second WRITE writes nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready          <= 1'b0;
      write          <= 1'b0;
      install        <= 1'b0;
      set            <= 8'd0;
      way            <= 2'd0;
      from_counter   <= 1'b0;
      encode_pending <= 1'b0;
      poison         <= 4'h0;
    end else if (start) begin
      ready          <= 1'b0;
      write          <= 1'b0;
      install        <= start_install;
      set            <= start_set;
      from_counter   <= 1'b0;
      encode_pending <= 1'b0;
      poison         <= 4'h0;
    end else if (write_seen) begin
      ready          <= 1'b0;
      write          <= 1'b0;
      encode_pending <= 1'b0;
    end else begin
      if (decide) begin
        write        <= install ? !present : present;
        way          <= chosen_way;
        from_counter <= install && !present && all_valid;
      end
      if (merge) begin
        encode_pending <= 1'b1;
        poison         <= store_poison(granule_uncorrectable, byte_enable, install);
      end
      if (encode_pending) begin
        encode_pending <= 1'b0;
        ready          <= 1'b1;
      end
    end
  end

  // An uncorrectable granule keeps its error unless the store replaces all of it
  function automatic logic [3:0] store_poison(input logic [3:0]  uncorrectable,
                                              input logic [31:0] enables,
                                              input logic        is_install);
    for (int g = 0; g < 4; g++) begin
      store_poison[g] = !is_install && uncorrectable[g] && !(&enables[8*g +: 8]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Data and byte enables
  // ---------------------------------------------------------------------------

  ldu_store_merge u_merge (
    .old_word    (corrected_data),
    .new_word    (data),
    .byte_enable (byte_enable),
    .merged      (merged_data)
  );

  assign store_merge = merge && !install && !write_seen;
  assign data_load   = start || store_merge;

  ldu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data        <= start ? start_data : merged_data;
    byte_enable <= start ? start_byte_enable : byte_enable;
  end

  // ---------------------------------------------------------------------------
  // Check bits, one cycle after the merge
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < 4; g++) begin : g_granule
    ldu_secded_encode u_encode (
      .data  (data[64*g +: 64]),
      .check (fresh_check[8*g +: 8])
    );
  end

  ldu_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (encode_pending),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    for (int g = 0; g < 4; g++) begin
      check[8*g +: 8] <= fresh_check[8*g +: 8] ^ (poison[g] ? SECDED_POISON : 8'h00);
    end
  end

  // ---------------------------------------------------------------------------
  // Tag row of an install
  // ---------------------------------------------------------------------------

  assign tag_load = (capture_tags || decide) && install;

  ldu_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tags <= capture_tags ? tag_row : new_tags;
  end

endmodule
