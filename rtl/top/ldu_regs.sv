// =============================================================================
// ldu_regs.sv : register port, counters and error status
// =============================================================================

module ldu_regs
  import ldu_pkg::*;
#(
  parameter int MISS_ENTRIES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_pin_n,

  // Register port
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  // No register has a writable bit above 16
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_irq,

  // Events
  input  logic [1:0]       load_valid,
  input  logic [1:0]       hit_valid,
  input  logic [1:0]       conflict_count,
  input  logic [2:0]       miss_count,
  input  logic [2:0]       merge_count,
  input  logic [3:0]       ecc_valid,
  input  logic [3:0]       ecc_uncorr,
  input  logic [3:0][7:0]  ecc_set,
  input  logic [3:0][1:0]  ecc_way,
  input  logic [3:0][1:0]  ecc_granule,
  input  logic [3:0][7:0]  ecc_syndrome,

  // Sequencing
  input  logic             init_done,
  input  logic             inval_busy,
  input  logic             inval_done,
  output logic             inval_start,

  // Bank configuration
  output logic             cfg_check_en,
  output logic [3:0]       cfg_inject_en,
  output logic             cfg_inject_double,
  output logic [6:0]       cfg_inject_bit,
  output logic [3:0]       cfg_inject_granule
);

  localparam logic [31:0] ID_VALUE = {16'h4C44, 8'h01, 8'(MISS_ENTRIES)};

  // ---------------------------------------------------------------------------
  // Port registers and handshake
  // ---------------------------------------------------------------------------

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [16:0] wdata_q;
  logic        taken;
  logic        take;
  logic        write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_q    <= reg_we;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata[16:0];
  end

  // A request is taken once, and only after tag initialisation; one held
  // through reset is taken as new.
  assign take  = req_q && !taken && init_done;
  assign write = take && we_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= req_q && (taken || take);
    end
  end

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------

  logic [1:0]       load_q;
  logic [1:0]       hit_q;
  logic [1:0]       conflict_q;
  logic [2:0]       miss_q;
  logic [2:0]       merge_q;
  logic [3:0]       ecc_valid_q;
  logic [3:0]       ecc_uncorr_q;
  logic [3:0][7:0]  ecc_set_q;
  logic [3:0][1:0]  ecc_way_q;
  logic [3:0][1:0]  ecc_granule_q;
  logic [3:0][7:0]  ecc_syndrome_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q      <= '0;
      hit_q       <= '0;
      conflict_q  <= '0;
      miss_q      <= '0;
      merge_q     <= '0;
      ecc_valid_q <= '0;
    end else begin
      load_q      <= load_valid;
      hit_q       <= hit_valid;
      conflict_q  <= conflict_count;
      miss_q      <= miss_count;
      merge_q     <= merge_count;
      ecc_valid_q <= ecc_valid;
    end
  end

  always_ff @(posedge clk) begin
    ecc_uncorr_q   <= ecc_uncorr;
    ecc_set_q      <= ecc_set;
    ecc_way_q      <= ecc_way;
    ecc_granule_q  <= ecc_granule;
    ecc_syndrome_q <= ecc_syndrome;
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        check_en;
  logic        irq_en;
  logic        inval_seen;
  logic        corr_seen;
  logic        uncorr_seen;
  logic [15:0] err_corr;
  logic [15:0] err_uncorr;
  logic [31:0] err_last;
  logic [16:0] inject;
  logic [31:0] cnt_loads;
  logic [31:0] cnt_hits;
  logic [31:0] cnt_misses;
  logic [31:0] cnt_merges;
  logic [31:0] cnt_conflicts;

  logic [2:0]  n_corr;
  logic [2:0]  n_uncorr;
  logic [16:0] corr_sum;
  logic [16:0] uncorr_sum;
  logic        ecc_any;
  logic [31:0] ecc_record;

  // Error events, lowest bank recorded
  always_comb begin
    n_corr     = 3'd0;
    n_uncorr   = 3'd0;
    ecc_record = '0;
    for (int b = 0; b < 4; b++) begin
      n_corr   = n_corr   + {2'b00, ecc_valid_q[b] && !ecc_uncorr_q[b]};
      n_uncorr = n_uncorr + {2'b00, ecc_valid_q[b] &&  ecc_uncorr_q[b]};
    end
    for (int b = 3; b >= 0; b--) begin
      if (ecc_valid_q[b]) begin
        ecc_record = {1'b1, ecc_uncorr_q[b], 2'(b), ecc_set_q[b], ecc_way_q[b],
                      ecc_granule_q[b], 8'h00, ecc_syndrome_q[b]};
      end
    end
  end

  assign ecc_any    = |ecc_valid_q;
  assign corr_sum   = {1'b0, err_corr}   + {14'd0, n_corr};
  assign uncorr_sum = {1'b0, err_uncorr} + {14'd0, n_uncorr};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_en      <= 1'b1;
      irq_en        <= 1'b0;
      inval_seen    <= 1'b0;
      corr_seen     <= 1'b0;
      uncorr_seen   <= 1'b0;
      err_corr      <= '0;
      err_uncorr    <= '0;
      err_last      <= '0;
      inject        <= '0;
      cnt_loads     <= '0;
      cnt_hits      <= '0;
      cnt_misses    <= '0;
      cnt_merges    <= '0;
      cnt_conflicts <= '0;
    end else begin
      // Control
      if (write && (addr_q == REG_CTRL)) begin
        check_en <= wdata_q[0];
        irq_en   <= wdata_q[1];
      end

      // Sticky status, where a new event wins over its clear
      if (inval_done) begin
        inval_seen <= 1'b1;
      end else if (write && (addr_q == REG_STATUS) && wdata_q[2]) begin
        inval_seen <= 1'b0;
      end
      if (n_corr != 3'd0) begin
        corr_seen <= 1'b1;
      end else if (write && (addr_q == REG_STATUS) && wdata_q[8]) begin
        corr_seen <= 1'b0;
      end
      if (n_uncorr != 3'd0) begin
        uncorr_seen <= 1'b1;
      end else if (write && (addr_q == REG_STATUS) && wdata_q[9]) begin
        uncorr_seen <= 1'b0;
      end

      // Error counters saturate
      if (write && (addr_q == REG_ERR_CORR)) begin
        err_corr <= '0;
      end else begin
        err_corr <= corr_sum[16] ? 16'hFFFF : corr_sum[15:0];
      end
      if (write && (addr_q == REG_ERR_UNCORR)) begin
        err_uncorr <= '0;
      end else begin
        err_uncorr <= uncorr_sum[16] ? 16'hFFFF : uncorr_sum[15:0];
      end
      if (ecc_any) begin
        err_last <= ecc_record;
      end

      // Error injection
      if (write && (addr_q == REG_ERR_INJECT)) begin
        inject <= wdata_q[16:0];
      end

      // Event counters wrap
      if (write && (addr_q == REG_CNT_LOADS)) begin
        cnt_loads <= '0;
      end else begin
        cnt_loads <= cnt_loads + {31'd0, load_q[0]} + {31'd0, load_q[1]};
      end
      if (write && (addr_q == REG_CNT_HITS)) begin
        cnt_hits <= '0;
      end else begin
        cnt_hits <= cnt_hits + {31'd0, hit_q[0]} + {31'd0, hit_q[1]};
      end
      if (write && (addr_q == REG_CNT_MISSES)) begin
        cnt_misses <= '0;
      end else begin
        cnt_misses <= cnt_misses + {29'd0, miss_q};
      end
      if (write && (addr_q == REG_CNT_MERGES)) begin
        cnt_merges <= '0;
      end else begin
        cnt_merges <= cnt_merges + {29'd0, merge_q};
      end
      if (write && (addr_q == REG_CNT_CONFLICTS)) begin
        cnt_conflicts <= '0;
      end else begin
        cnt_conflicts <= cnt_conflicts + {30'd0, conflict_q};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (addr_q)
      REG_ID:            read_value = ID_VALUE;
      REG_CTRL:          read_value = {30'd0, irq_en, check_en};
      REG_STATUS:        read_value = {22'd0, uncorr_seen, corr_seen, 5'd0, inval_seen,
                                       inval_busy, init_done};
      REG_ERR_CORR:      read_value = {16'd0, err_corr};
      REG_ERR_UNCORR:    read_value = {16'd0, err_uncorr};
      REG_ERR_LAST:      read_value = err_last;
      REG_ERR_INJECT:    read_value = {15'd0, inject};
      REG_CNT_LOADS:     read_value = cnt_loads;
      REG_CNT_HITS:      read_value = cnt_hits;
      REG_CNT_MISSES:    read_value = cnt_misses;
      REG_CNT_MERGES:    read_value = cnt_merges;
      REG_CNT_CONFLICTS: read_value = cnt_conflicts;
      default:           read_value = 32'd0;
    endcase
  end

  // The port outputs sample the reset pin themselves
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      reg_irq   <= 1'b0;
    end else begin
      reg_ack   <= take;
      reg_rdata <= (take && !we_q) ? read_value : 32'd0;
      reg_irq   <= irq_en && (corr_seen || uncorr_seen);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_start <= 1'b0;
    end else begin
      inval_start <= write && (addr_q == REG_CTRL) && wdata_q[2];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inject_en <= 4'b0000;
    end else begin
      cfg_inject_en <= {4{inject[16]}} & inject[15:12];
    end
  end

  assign cfg_check_en       = check_en;
  assign cfg_inject_double  = inject[7];
  assign cfg_inject_bit     = inject[6:0];
  assign cfg_inject_granule = inject[11:8];

endmodule
