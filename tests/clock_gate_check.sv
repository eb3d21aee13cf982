// =============================================================================
// clock_gate_check.sv : clock gate enables against their groups' loads
// =============================================================================

// -----------------------------------------------------------------------------
// Shared state
// -----------------------------------------------------------------------------
package clock_gate_check_pkg;

  // An install request rises two cycles before the first fill write of its
  // line and is dropped after 16 cycles without a read half, whose check bits
  // load six cycles after its grant. No group may then load later than about
  // 20 idle cycles after the last transfer, and the window starts at 24.
  int unsigned     idle_limit = 24;

  bit              armed;
  bit              in_reset;
  bit              scan_low;
  bit              idle_window;
  int unsigned     idle_cycles;

  int unsigned     gates_watched;
  longint unsigned gate_edges;
  longint unsigned group_edges;
  int unsigned     latest_idle_edge;
  int unsigned     failures;

  longint unsigned clock_edges;
  int unsigned     refusals [string];

  // Each kind of refusal is printed three times and counted in the report
  function automatic void refuse(string group, string what, string detail = "");
    string kind;
    kind = {group, ": ", what};
    failures++;
    if (!refusals.exists(kind))
      refusals[kind] = 0;
    refusals[kind]++;
    if (refusals[kind] <= 3)
      $error("CLOCK GATE FAIL %s%s at edge %0d", kind, detail, clock_edges);
  endfunction

  // Scope that holds a bound checker, as a path and as a name
  function automatic string holder_path(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

  function automatic string parent_scope(string path);
    int last;
    int first;
    last  = -1;
    first = 0;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        if (last < 0) begin
          last = i;
        end else begin
          first = i + 1;
          break;
        end
      end
    end
    return (last < 0) ? path : path.substr(first, last - 1);
  endfunction

endpackage

// -----------------------------------------------------------------------------
// Every clock gate: edges and the idle window
// -----------------------------------------------------------------------------
module clock_gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  import clock_gate_check_pkg::*;

  string           name;
  bit              passed;
  logic [1:0]      sampled;

  initial begin
    name = holder_path($sformatf("%m"));
    gates_watched++;
  end

  always @(posedge gated_clk) begin
    if (armed) begin
      passed = 1'b1;
      gate_edges++;
    end
  end

  // The latch closes at the rising edge, so the enables just before it count
  always @(posedge clk)
    sampled <= {enable, test_enable};

  always @(negedge clk) begin
    if (armed && scan_low && !in_reset) begin
      if ($isunknown(sampled))
        refuse(name, "enable unknown");
      if (passed && idle_cycles > latest_idle_edge)
        latest_idle_edge = idle_cycles;
      if (passed && idle_window)
        refuse(name, "edge in the idle window", $sformatf(", %0d idle cycles", idle_cycles));
    end
    passed = 1'b0;
  end

endmodule

// -----------------------------------------------------------------------------
// Bank groups
// -----------------------------------------------------------------------------
module bank_gate_check
  import ldu_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,

  input logic       req_valid,
  input logic [2:0] req_op,
  input logic [3:0] b4_hit,
  input logic       rsp_valid,
  input logic [2:0] rsp_op,
  input logic       rsp_hit,

  input logic       ways_clk,
  input logic       b5_clk,
  input logic       result_clk,
  input logic       rmw_data_clk,
  input logic       rmw_check_clk,
  input logic       rmw_tag_clk
);

  import clock_gate_check_pkg::*;

  localparam int GROUPS = 6;

  localparam int B4_WAYS   = 0;
  localparam int B5_DATA   = 1;
  localparam int B6_RESULT = 2;
  localparam int RMW_DATA  = 3;
  localparam int RMW_CHECK = 4;
  localparam int RMW_TAG   = 5;

  string group_name [GROUPS] = '{"B4 ways", "B5 data", "B6 result", "RMW data", "RMW check", "RMW tag"};
  string refusal    [GROUPS] = '{"edge without a LOAD or STORE read of the ways",
                                 "edge without a LOAD or STORE hit at B4",
                                 "edge without a LOAD hit into B6",
                                 "edge without a read half at B2 or a STORE merge at B5",
                                 "edge without a read half's merge one cycle before",
                                 "edge without an INSTALL tag read or way choice"};

  string             bank;
  logic [GROUPS-1:0] gated;
  bit   [GROUPS-1:0] passed;
  bit   [GROUPS-1:0] allowed;
  longint unsigned   edges [GROUPS];

  assign gated = {rmw_tag_clk, rmw_check_clk, rmw_data_clk, result_clk, b5_clk, ways_clk};

  initial begin
    bank = parent_scope($sformatf("%m"));
    foreach (edges[g])
      edges[g] = 0;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_edge
    always @(posedge gated[g]) begin
      if (armed) begin
        passed[g] = 1'b1;
        edges[g]++;
        group_edges++;
      end
    end
  end

  // Operation sampled into B2 k edges ago, bit 3 its valid
  logic [3:0] op_at [1:5];
  bit         reset_now;
  bit         reset_before;
  bit         scan_now;

  function automatic bit is_op(logic [3:0] entry, logic [2:0] op);
    return entry[3] === 1'b1 && entry[2:0] === op;
  endfunction

  always @(posedge clk) begin
    op_at[1] <= {req_valid === 1'b1, req_op};
    for (int k = 2; k <= 5; k++)
      op_at[k] <= op_at[k-1];

    reset_now    <= rst_n !== 1'b1;
    reset_before <= reset_now;
    scan_now     <= scan_en === 1'b0;

    allowed[B4_WAYS]   <= is_op(op_at[2], OP_LOAD) || is_op(op_at[2], OP_STORE);
    allowed[B5_DATA]   <= (is_op(op_at[3], OP_LOAD) || is_op(op_at[3], OP_STORE)) && (|b4_hit) === 1'b1;
    allowed[RMW_DATA]  <= is_op(op_at[1], OP_STORE) || is_op(op_at[1], OP_INSTALL) || is_op(op_at[4], OP_STORE);
    allowed[RMW_CHECK] <= is_op(op_at[5], OP_STORE) || is_op(op_at[5], OP_INSTALL);
    allowed[RMW_TAG]   <= is_op(op_at[2], OP_INSTALL) || is_op(op_at[3], OP_INSTALL);
  end

  // B6 is judged by the response that it loads at the same edge
  always @(negedge clk) begin
    allowed[B6_RESULT] = rsp_valid === 1'b1 && rsp_hit === 1'b1 && rsp_op === OP_LOAD;
    if (armed && scan_now && !reset_now && !reset_before)
      for (int g = 0; g < GROUPS; g++)
        if (passed[g] && !allowed[g])
          refuse($sformatf("%s %s", bank, group_name[g]), refusal[g]);
    passed = '0;
  end

  final begin
    for (int g = 0; g < GROUPS; g++)
      $display("CLOCK GATE GROUP %s %s edges %0d", bank, group_name[g], edges[g]);
  end

endmodule

// -----------------------------------------------------------------------------
// Top groups and the idle window
// -----------------------------------------------------------------------------
module top_gate_check
  import ldu_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            scan_en,

  input logic            ld0_valid,
  input logic [5:0]      ld0_dest,
  input logic            ld1_valid,
  input logic [5:0]      ld1_dest,
  input logic            ld_stall,
  input logic            sb_stall,
  input logic            st_valid,
  input logic [31:0]     st_be,
  input logic            st_stall,
  input logic            rf0_wen,
  input logic            rf1_wen,
  input logic            rff_wen,
  input logic            l2_req_valid,
  input logic            l2_req_write,
  input logic [4:0]      l2_req_id,
  input logic            l2_req_credit,
  input logic            l2_fill_valid,
  input logic [4:0]      l2_fill_id,
  input logic [1:0]      l2_fill_beat,
  input logic            l2_fill_credit,
  input logic            reg_req,
  input logic            reg_ack,

  input logic [3:0]      req_valid,
  input logic [3:0][2:0] req_op,

  input logic            store_clk,
  input logic [2:0]      queue_clk,
  input logic [7:0]      slot_clk,
  input logic [3:0]      beat_clk,
  input logic [1:0]      r7_clk,
  input logic [1:0]      r8_clk
);

  import clock_gate_check_pkg::*;

  localparam int LINES = 20;
  localparam int STORE = 0;
  localparam int QUEUE = 1;
  localparam int SLOT  = 4;
  localparam int BEAT  = 12;
  localparam int R7    = 16;
  localparam int R8    = 18;

  string            line_name [LINES];
  logic [LINES-1:0] gated;
  bit   [LINES-1:0] passed;
  longint unsigned  edges [LINES];

  assign gated = {r8_clk, r7_clk, beat_clk, slot_clk, queue_clk, store_clk};

  initial begin
    line_name[STORE] = "I0 store data";
    for (int k = 0; k < 3; k++)
      line_name[QUEUE + k] = $sformatf("store queue entry %0d", k);
    for (int s = 0; s < 8; s++)
      line_name[SLOT + s] = $sformatf("store buffer slot %0d", s);
    for (int b = 0; b < 4; b++)
      line_name[BEAT + b] = $sformatf("staging beat %0d", b);
    for (int l = 0; l < 2; l++) begin
      line_name[R7 + l] = $sformatf("R7 lane %0d", l);
      line_name[R8 + l] = $sformatf("R8 lane %0d", l);
    end
    foreach (edges[i])
      edges[i] = 0;
    void'($value$plusargs("idle_limit=%d", idle_limit));
  end

  for (genvar i = 0; i < LINES; i++) begin : g_edge
    always @(posedge gated[i]) begin
      if (armed) begin
        passed[i] = 1'b1;
        edges[i]++;
        group_edges++;
      end
    end
  end

  function automatic int halves(logic [31:0] be);
    return int'(|be[15:0]) + int'(|be[31:16]);
  endfunction

  // ---------------------------------------------------------------------------
  // Port events of each cycle, sampled at its closing edge
  // ---------------------------------------------------------------------------
  bit          reset_now;
  bit          reset_before;
  bit          scan_now;
  bit          take_now;
  bit          take_before;
  logic [31:0] be_now;
  logic [31:0] be_before;
  bit          write_flit;
  int          store_grants;

  // Idle bookkeeping
  int              loads_out;
  int              stores_out;
  int              flits_out;
  bit [31:0]       reads_open;
  bit [3:0]        beats_seen [32];
  longint unsigned lines_done;
  longint unsigned lines_history [3];
  bit              reset_seen;
  int unsigned     since_reset;
  int unsigned     idle_count;
  longint unsigned window_cycles;
  longint unsigned windows;
  longint unsigned traffic_window_cycles;
  longint unsigned traffic_windows;
  longint unsigned edges_at_reset;

  always @(posedge clk) begin
    int  takes;
    int  writes;
    int  grants;
    bit  active;
    bit  take;

    clock_edges++;
    reset_now    <= rst_n !== 1'b1;
    reset_before <= reset_now;
    scan_now     <= scan_en === 1'b0;
    scan_low     <= scan_en === 1'b0;
    in_reset     <= rst_n !== 1'b1 || reset_now;

    take = st_valid === 1'b1 && st_stall === 1'b0;
    take_now    <= take;
    take_before <= take_now;
    be_now      <= st_be;
    be_before   <= be_now;
    write_flit  <= l2_req_valid === 1'b1 && l2_req_write === 1'b1;

    grants = 0;
    for (int b = 0; b < 4; b++)
      if (req_valid[b] === 1'b1 && req_op[b] === OP_STORE)
        grants++;
    store_grants <= grants;

    // Armed from the third edge after the first reset ends
    if (rst_n !== 1'b1) begin
      reset_seen  = 1'b1;
      since_reset = 0;
    end else if (reset_seen && since_reset < 3) begin
      since_reset++;
    end
    if (since_reset == 3)
      armed <= 1'b1;

    if (rst_n !== 1'b1) begin
      loads_out  = 0;
      stores_out = 0;
      flits_out  = 0;
      reads_open = '0;
      lines_done = 0;
      idle_count = 0;
    end else begin
      // Loads: slot 0 is dropped when both slots name one destination
      takes = 0;
      if (ld_stall === 1'b0 && sb_stall === 1'b0) begin
        if (ld1_valid === 1'b1)
          takes++;
        if (ld0_valid === 1'b1 && !(ld1_valid === 1'b1 && ld1_dest === ld0_dest))
          takes++;
      end
      writes = int'(rf0_wen === 1'b1) + int'(rf1_wen === 1'b1) + int'(rff_wen === 1'b1);
      loads_out += takes - writes;

      // Stores wait for their bank and their write flits
      if (take) begin
        stores_out++;
        flits_out += halves(st_be);
      end
      stores_out -= grants;
      if (l2_req_valid === 1'b1 && l2_req_write === 1'b1)
        flits_out--;

      // Line reads and their beats
      if (l2_req_valid === 1'b1 && l2_req_write === 1'b0) begin
        reads_open[l2_req_id] = 1'b1;
        beats_seen[l2_req_id] = '0;
      end
      if (l2_fill_valid === 1'b1 && reads_open[l2_fill_id]) begin
        beats_seen[l2_fill_id][l2_fill_beat] = 1'b1;
        if (&beats_seen[l2_fill_id]) begin
          reads_open[l2_fill_id] = 1'b0;
          lines_done++;
        end
      end

      if (loads_out < 0 || stores_out < 0 || flits_out < 0) begin
        refuse("idle bookkeeping", "count below zero",
               $sformatf(" (loads %0d, stores %0d, flits %0d)", loads_out, stores_out, flits_out));
        loads_out  = (loads_out < 0) ? 0 : loads_out;
        stores_out = (stores_out < 0) ? 0 : stores_out;
        flits_out  = (flits_out < 0) ? 0 : flits_out;
      end

      active = ld0_valid === 1'b1 || ld1_valid === 1'b1 || st_valid === 1'b1 ||
               reg_req === 1'b1 || reg_ack === 1'b1 ||
               l2_req_valid === 1'b1 || l2_req_credit === 1'b1 ||
               l2_fill_valid === 1'b1 || l2_fill_credit === 1'b1 ||
               rf0_wen === 1'b1 || rf1_wen === 1'b1 || rff_wen === 1'b1;
      if (!active && loads_out == 0 && stores_out == 0 && flits_out == 0 && reads_open == '0)
        idle_count++;
      else
        idle_count = 0;
    end

    // A line may be read out two edges after its last beat is taken
    lines_history <= {lines_done, lines_history[0], lines_history[1]};

    idle_cycles <= idle_count;
    idle_window <= idle_count >= idle_limit;

    // Windows after traffic are told apart from those of initialisation
    if (rst_n !== 1'b1)
      edges_at_reset = group_edges;
    if (armed && idle_count >= idle_limit) begin
      window_cycles++;
      if (idle_count == idle_limit) begin
        windows++;
        if (group_edges != edges_at_reset)
          traffic_windows++;
      end
      if (group_edges != edges_at_reset)
        traffic_window_cycles++;
    end
  end

  // ---------------------------------------------------------------------------
  // Edges of each cycle against the loads that the groups allow
  // ---------------------------------------------------------------------------
  int              queue_held [$];
  int              slot_due [8];
  int              slot_order [$];
  bit [3:0]        beats_before;
  longint unsigned readouts;
  bit [1:0]        r7_due;
  longint unsigned checked;

  initial
    foreach (slot_due[s])
      slot_due[s] = 0;

  always @(negedge clk) begin
    bit suspended;
    int count;

    suspended = !armed || !scan_now || reset_now || reset_before;

    // R7 results reach the port two edges on, unless a reset came between
    for (int l = 0; l < 2; l++) begin
      if (r7_due[l] && !reset_now && !(l == 0 ? rf0_wen === 1'b1 : rf1_wen === 1'b1))
        refuse(line_name[R7 + l], "edge without a write on the port two cycles later");
    end
    r7_due = '0;

    if (reset_now) begin
      queue_held.delete();
      slot_order.delete();
      foreach (slot_due[s])
        slot_due[s] = 0;
      readouts = 0;
    end

    // Granted stores leave the queue before the entries written at this edge
    repeat (store_grants)
      if (queue_held.size() > 0)
        void'(queue_held.pop_front());

    // Write flits leave in the order in which their stores were taken
    if (write_flit && slot_order.size() > 0) begin
      slot_due[slot_order[0]]--;
      if (slot_due[slot_order[0]] == 0)
        void'(slot_order.pop_front());
    end

    if (!suspended) begin
      checked++;

      if (passed[STORE] && !take_now)
        refuse(line_name[STORE], "edge without a store taken");

      count = 0;
      for (int k = 0; k < 3; k++) begin
        if (passed[QUEUE + k]) begin
          count++;
          if (!take_before)
            refuse(line_name[QUEUE + k], "edge without a store taken one edge before");
          foreach (queue_held[i]) begin
            if (queue_held[i] == k) begin
              refuse(line_name[QUEUE + k], "written while it holds a store not yet granted");
              queue_held.delete(i);
              break;
            end
          end
          queue_held.push_back(k);
        end
      end
      if (count > 1)
        refuse("store queue", "more than one entry written for one store");

      count = 0;
      for (int s = 0; s < 8; s++) begin
        if (passed[SLOT + s]) begin
          count++;
          if (!take_before)
            refuse(line_name[SLOT + s], "edge without a store taken one edge before");
          if (slot_due[s] > 0) begin
            refuse(line_name[SLOT + s], "written while write flits of its store are due",
                   $sformatf(" (%0d)", slot_due[s]));
            foreach (slot_order[i]) begin
              if (slot_order[i] == s) begin
                slot_order.delete(i);
                break;
              end
            end
          end
          slot_due[s] = halves(be_before);
          if (slot_due[s] > 0)
            slot_order.push_back(s);
        end
      end
      if (count > 1)
        refuse("store buffer", "more than one slot written for one store");

      count = 0;
      for (int b = 0; b < 4; b++) begin
        if (passed[BEAT + b]) begin
          count++;
          if (b > 0 && !beats_before[b - 1])
            refuse(line_name[BEAT + b], $sformatf("edge without beat %0d one edge before", b - 1));
          if (b == 0) begin
            readouts++;
            if (readouts > lines_history[2])
              refuse(line_name[BEAT], "readout without a complete line",
                     $sformatf(" (readout %0d, %0d lines)", readouts, lines_history[2]));
          end
        end
      end
      if (count > 1)
        refuse("staging register", "more than one beat loaded at one edge");

      for (int l = 0; l < 2; l++) begin
        if (passed[R8 + l] && !(l == 0 ? rf0_wen === 1'b1 : rf1_wen === 1'b1))
          refuse(line_name[R8 + l], "edge without a write on the port in the next cycle");
        if (passed[R7 + l])
          r7_due[l] = 1'b1;
      end
    end

    beats_before = passed[BEAT +: 4];
    passed = '0;
  end

  // ---------------------------------------------------------------------------
  // Run report
  // ---------------------------------------------------------------------------
  final begin
    for (int i = 0; i < LINES; i++)
      $display("CLOCK GATE GROUP top %s edges %0d", line_name[i], edges[i]);
    $display("CLOCK GATE IDLE window %0d cycles: %0d windows of %0d cycles, %0d after traffic of %0d cycles, latest edge %0d idle cycles in",
             idle_limit, windows, window_cycles, traffic_windows, traffic_window_cycles, latest_idle_edge);
    if (gate_edges != group_edges)
      refuse("gate census", "edges outside every checked group",
             $sformatf(" (%0d of %0d)", gate_edges - group_edges, gate_edges));
    if (gates_watched == 0 || !armed)
      refuse("gate census", "no gate watched after reset");
    foreach (refusals[kind])
      $display("CLOCK GATE REFUSED %0d x %s", refusals[kind], kind);
    if (failures == 0)
      $display("CLOCK GATES PASS: %0d gates, %0d edges, %0d cycles checked", gates_watched, gate_edges, checked);
    else
      $error("CLOCK GATES FAIL: %0d refusals, %0d gates, %0d edges", failures, gates_watched, gate_edges);
  end

endmodule

// -----------------------------------------------------------------------------
// Binds
// -----------------------------------------------------------------------------
bind ldu_clock_gate clock_gate_monitor u_clock_gate_monitor (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

bind ldu_bank bank_gate_check u_gate_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .req_valid     (req_valid),
  .req_op        (req_op),
  .b4_hit        (b4_hit),
  .rsp_valid     (rsp_valid),
  .rsp_op        (rsp_op),
  .rsp_hit       (rsp_hit),
  .ways_clk      (u_ways.gated_clk),
  .b5_clk        (u_syndrome.gated_clk),
  .result_clk    (u_output.gated_clk),
  .rmw_data_clk  (u_buffer.data_clk),
  .rmw_check_clk (u_buffer.check_clk),
  .rmw_tag_clk   (u_buffer.tag_clk)
);

bind tilapia_ldu top_gate_check u_gate_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .ld0_valid      (ld0_valid),
  .ld0_dest       (ld0_dest),
  .ld1_valid      (ld1_valid),
  .ld1_dest       (ld1_dest),
  .ld_stall       (ld_stall),
  .sb_stall       (sb_stall),
  .st_valid       (st_valid),
  .st_be          (st_be),
  .st_stall       (st_stall),
  .rf0_wen        (rf0_wen),
  .rf1_wen        (rf1_wen),
  .rff_wen        (rff_wen),
  .l2_req_valid   (l2_req_valid),
  .l2_req_write   (l2_req_write),
  .l2_req_id      (l2_req_id),
  .l2_req_credit  (l2_req_credit),
  .l2_fill_valid  (l2_fill_valid),
  .l2_fill_id     (l2_fill_id),
  .l2_fill_beat   (l2_fill_beat),
  .l2_fill_credit (l2_fill_credit),
  .reg_req        (reg_req),
  .reg_ack        (reg_ack),
  .req_valid      (req_valid),
  .req_op         (req_op),
  .store_clk      (u_issue.st_gclk),
  .queue_clk      (u_store_queue.gclk),
  .slot_clk       (u_miss.u_store.slot_clk),
  .beat_clk       (u_miss.u_fill.beat_clk),
  .r7_clk         (u_return_xbar.r7_gclk),
  .r8_clk         (u_return_xbar.r8_gclk)
);
