// =============================================================================
// ldu_issue.sv : issue input register for loads and the store
// =============================================================================

module ldu_issue (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Load slots; bits 31:30 of base and offset cannot reach the 30-bit address
  input  logic                ld0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         ld0_base,
  input  logic [31:0]         ld0_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]          ld0_size,
  input  logic                ld0_signed,
  input  logic [5:0]          ld0_dest,
  input  logic                ld1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         ld1_base,
  input  logic [31:0]         ld1_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]          ld1_size,
  input  logic                ld1_signed,
  input  logic [5:0]          ld1_dest,

  // Store port
  input  logic                st_valid,
  input  logic [24:0]         st_addr,
  input  logic [255:0]        st_data,
  input  logic [31:0]         st_be,
  input  logic [2:0]          st_slot_next,

  // Stalls as seen by the core
  input  logic                ld_stall,
  input  logic                sb_stall,
  input  logic                st_stall,

  // Taken in this cycle
  output logic [1:0]          ld_take_count,
  output logic                st_take,

  // I0 loads; the tag is base_high + offset_high + carry
  output logic [1:0]          i0_ld_valid,
  output logic [1:0][14:0]    i0_ld_low,
  output logic [1:0]          i0_ld_carry,
  output logic [1:0][14:0]    i0_ld_base_high,
  output logic [1:0][14:0]    i0_ld_offset_high,
  output logic [1:0][3:0]     i0_ld_bank,
  output logic [1:0][2:0]     i0_ld_size,
  output logic [1:0]          i0_ld_signed,
  output logic [1:0][5:0]     i0_ld_dest,

  // I0 store
  output logic                i0_st_valid,
  output logic [24:0]         i0_st_addr,
  output logic [255:0]        i0_st_data,
  output logic [31:0]         i0_st_be,
  output logic                i0_st_be_zero,
  output logic [2:0]          i0_st_slot
);

  logic        issue;
  logic        take0;
  logic        take1;
  logic [14:0] low0;
  logic [14:0] low1;
  logic        carry0;
  logic        carry1;
  logic [2:0]  size0;
  logic [2:0]  size1;
  logic [3:0]  bank0;
  logic [3:0]  bank1;
  logic        st_gclk;

  // Taking rule
  // Slot 0 is dropped when both slots name one destination.
  assign issue         = !ld_stall && !sb_stall;
  assign take1         = issue && ld1_valid;
  assign take0         = issue && ld0_valid && !(ld1_valid && (ld1_dest == ld0_dest));
  assign ld_take_count = {1'b0, take0} + {1'b0, take1};
  assign st_take       = st_valid && !st_stall;

  // Address generation
  ldu_agen u_agen0 (
    .base      (ld0_base[14:0]),
    .offset    (ld0_offset[14:0]),
    .size      (ld0_size),
    .addr_low  (low0),
    .carry_out (carry0),
    .size_norm (size0),
    .bank      (bank0)
  );

  ldu_agen u_agen1 (
    .base      (ld1_base[14:0]),
    .offset    (ld1_offset[14:0]),
    .size      (ld1_size),
    .addr_low  (low1),
    .carry_out (carry1),
    .size_norm (size1),
    .bank      (bank1)
  );

  // Load register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i0_ld_valid <= 2'b00;
    end else begin
      i0_ld_valid <= {take1, take0};
    end
  end

  always_ff @(posedge clk) begin
    i0_ld_low         <= {low1, low0};
    i0_ld_carry       <= {carry1, carry0};
    i0_ld_base_high   <= {ld1_base[29:15], ld0_base[29:15]};
    i0_ld_offset_high <= {ld1_offset[29:15], ld0_offset[29:15]};
    i0_ld_bank   <= {bank1, bank0};
    i0_ld_size   <= {size1, size0};
    i0_ld_signed <= {ld1_signed, ld0_signed};
    i0_ld_dest   <= {ld1_dest, ld0_dest};
  end

  // Store register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i0_st_valid <= 1'b0;
    end else begin
      i0_st_valid <= st_take;
    end
  end

  always_ff @(posedge clk) begin
    i0_st_addr    <= st_addr;
    i0_st_be_zero <= (st_be == 32'd0);
    i0_st_slot    <= st_slot_next;
  end

  // Store data, loaded only with a taken store
  ldu_clock_gate u_st_gate (
    .clk         (clk),
    .enable      (st_take),
    .test_enable (scan_en),
    .gated_clk   (st_gclk)
  );

  always_ff @(posedge st_gclk) begin
    i0_st_data <= st_data;
    i0_st_be   <= st_be;
  end

endmodule
