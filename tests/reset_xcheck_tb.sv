// =============================================================================
// reset_xcheck_tb.sv : four-state check of the control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int POWER_UP_CYCLES = 4;
  localparam int INIT_LIMIT      = 400;
  localparam int IDLE_CYCLES     = 32;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  always #0.533 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Every input starts unknown but scan enable, which functional use ties low
  logic         rst_n         = 1'bx;
  logic         ld0_valid     = 1'bx;
  logic [31:0]  ld0_base      = 'x;
  logic [31:0]  ld0_offset    = 'x;
  logic [2:0]   ld0_size      = 'x;
  logic         ld0_signed    = 1'bx;
  logic [5:0]   ld0_dest      = 'x;
  logic         ld1_valid     = 1'bx;
  logic [31:0]  ld1_base      = 'x;
  logic [31:0]  ld1_offset    = 'x;
  logic [2:0]   ld1_size      = 'x;
  logic         ld1_signed    = 1'bx;
  logic [5:0]   ld1_dest      = 'x;
  logic         st_valid      = 1'bx;
  logic [24:0]  st_addr       = 'x;
  logic [255:0] st_data       = 'x;
  logic [31:0]  st_be         = 'x;
  logic [11:0]  sb_src_valid  = 'x;
  logic [71:0]  sb_src_reg    = 'x;
  logic [3:0]   sb_dst_valid  = 'x;
  logic [23:0]  sb_dst_reg    = 'x;
  logic         l2_req_credit = 1'bx;
  logic         l2_fill_valid = 1'bx;
  logic [4:0]   l2_fill_id    = 'x;
  logic [1:0]   l2_fill_beat  = 'x;
  logic [127:0] l2_fill_data  = 'x;
  logic         reg_req       = 1'bx;
  logic         reg_we        = 1'bx;
  logic [7:0]   reg_addr      = 'x;
  logic [31:0]  reg_wdata     = 'x;
  logic         scan_en       = 1'b0;
  logic [19:0]  scan_in       = 'x;

  logic         ld_stall;
  logic         st_stall;
  logic         sb_stall;
  logic         rf0_wen;
  logic [5:0]   rf0_wreg;
  logic [255:0] rf0_wdata;
  logic         rf0_werr;
  logic         rf1_wen;
  logic [5:0]   rf1_wreg;
  logic [255:0] rf1_wdata;
  logic         rf1_werr;
  logic         rff_wen;
  logic [5:0]   rff_wreg;
  logic [255:0] rff_wdata;
  logic         l2_req_valid;
  logic         l2_req_write;
  logic [4:0]   l2_req_id;
  logic [25:0]  l2_req_addr;
  logic [127:0] l2_req_data;
  logic [15:0]  l2_req_be;
  logic         l2_fill_credit;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [19:0]  scan_out;

  tilapia_ldu dut (.*);

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  localparam int CONTROLS = 10;

  logic [CONTROLS-1:0] control;
  assign control = {ld_stall, st_stall, sb_stall, rf0_wen, rf1_wen, rff_wen,
                    l2_req_valid, l2_fill_credit, reg_ack, reg_irq};

  // Values while in reset: the stalls high, everything else low
  localparam logic [CONTROLS-1:0] IN_RESET = 10'b111_000_0000;

  string names [CONTROLS] = '{"reg_irq", "reg_ack", "l2_fill_credit", "l2_req_valid", "rff_wen",
                              "rf1_wen", "rf0_wen", "sb_stall", "st_stall", "ld_stall"};

  int errors = 0;
  int cycle  = 0;
  int reset_cycles;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Judged in the middle of each cycle from the second edge after rst_n
  // falls, since the reset rank takes the first
  always @(negedge clk) begin
    if (cycle >= POWER_UP_CYCLES + 2) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          $error("cycle %0d: %s is %b after reset", cycle, names[i], control[i]);
          errors++;
        end else if (cycle <= POWER_UP_CYCLES + reset_cycles + 1 && control[i] !== IN_RESET[i]) begin
          $error("cycle %0d: %s is %b in reset", cycle, names[i], control[i]);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int init_cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 2;
    end

    // Power-up with every input unknown
    repeat (POWER_UP_CYCLES) @(posedge clk);

    // Reset with the other inputs still unknown
    #0.1;
    rst_n = 1'b0;
    repeat (reset_cycles) begin
      @(posedge clk);
      #0.1;
    end
    rst_n = 1'b1;

    // Requesters idle, data inputs still unknown
    ld0_valid     = 1'b0;
    ld1_valid     = 1'b0;
    st_valid      = 1'b0;
    sb_src_valid  = '0;
    sb_dst_valid  = '0;
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    reg_req       = 1'b0;

    // Tag initialisation must end, so that the check covers what follows it
    init_cycles = 0;
    while (init_cycles < INIT_LIMIT && !(ld_stall === 1'b0 && st_stall === 1'b0 && sb_stall === 1'b0)) begin
      @(posedge clk);
      init_cycles++;
    end
    if (init_cycles == INIT_LIMIT) begin
      $error("the stalls did not fall within %0d cycles after reset", INIT_LIMIT);
      errors++;
    end
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    if (errors == 0) begin
      $display("XCHECK PASS: %0d control outputs known from reset on, initialisation took %0d cycles after a reset of %0d",
               CONTROLS, init_cycles, reset_cycles);
    end else begin
      $display("XCHECK FAIL: %0d errors after a reset of %0d cycles", errors, reset_cycles);
    end
    $finish;
  end

endmodule
