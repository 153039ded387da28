// KVPF top-level testbench

module kvpf_tb;

  // Case sizes
  localparam int FIELDS = 24;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_ALLOC = 16384;
  localparam int MAX_SEQ = 1024;
  localparam int MAX_ISSUE = 32768;
  localparam int MAX_ERRORS = 40;
  localparam int MACROS = 14;

  // Record fields, as written by model/gen_cases.py
  localparam int F_ALLOC_FIRST = 0;
  localparam int F_ALLOC_COUNT = 1;
  localparam int F_SEQ_FIRST = 2;
  localparam int F_SEQ_COUNT = 3;
  localparam int F_ISSUE_FIRST = 4;
  localparam int F_ISSUE_COUNT = 5;
  localparam int F_DUPLICATES = 6;
  localparam int F_DROPPED = 7;
  localparam int F_ISSUED0 = 8;
  localparam int F_ISSUED1 = 9;
  localparam int F_CONFIG = 10;
  localparam int F_FLAGS = 15;
  localparam int F_DECOY = 16;
  localparam int F_PARAM = 21;
  localparam int F_RESET_NS = 22;
  localparam int F_HELD = 23;

  // Record flags
  localparam int FLAG_COMMIT = 1 << 0;
  localparam int FLAG_ORDER = 1 << 1;
  localparam int FLAG_MEASURE = 1 << 2;
  localparam int FLAG_DRAIN = 1 << 3;
  localparam int FLAG_CORE_RESET = 1 << 4;
  localparam int FLAG_BIST = 1 << 5;
  localparam int FLAG_ALLOC_LATE = 1 << 6;
  localparam int FLAG_COMMIT_EARLY = 1 << 7;
  localparam int FLAG_DOUBLE_COMMIT = 1 << 8;
  localparam int FLAG_COUNTERS = 1 << 10;
  localparam int FLAG_MID_STEP = 1 << 11;
  localparam int FLAG_TIGHT_BANKS = 1 << 12;
  localparam int FLAG_LATENCY = 1 << 13;
  localparam int FLAG_LATENCY_FIRST = 1 << 14;
  localparam int FLAG_REFILL = 1 << 15;
  localparam int FLAG_LOAD = 1 << 16;
  localparam int FLAG_GATE = 1 << 17;
  localparam int FLAG_OFFER = 1 << 18;

  // Front-end gate cases, in F_PARAM of a FLAG_GATE record
  localparam int GATE_CLOSE_BEAT = 1;
  localparam int GATE_TAIL = 2;
  localparam int GATE_COMMIT = 3;
  localparam int GATE_BIST = 4;
  localparam int GATE_SWEEP = 5;
  localparam int GATE_RESET = 6;

  // Issue latency L of the specification, and the slack of the bound on a step's pages
  localparam int ISSUE_LATENCY = 24;
  localparam int PAGE_SLACK = 6;

  // Cycles to the first issue of a step whose first two entries are unshared, when every earlier page has issued
  localparam int FIRST_ISSUE_LATENCY = 15;

  // Cycles from an issue out of a full window to the issue of the descriptor that took its entry
  localparam int REFILL_CYCLES = 2;

  // Least issues a cycle of both ports together in the full-load window
  localparam real FULL_LOAD_RATE = 1.8;

  // Least issues a cycle of port 0 in the half-load window. The plan expects
  // one a cycle, and a filter that leaves a third empty edge in a burst costs
  // about 3%.
  localparam real HALF_LOAD_RATE = 0.95;

  // Largest share of the half-load window in which the front end is clocked.
  // The plan's estimate with at most two refill edges a burst is 15/24, and
  // each step end inside the window adds up to 6 points more.
  localparam real HALF_FRONT_SHARE = 0.70;

  // Fewest front-end gate closings that show a window or step to exercise the gate
  localparam int MIN_CLOSINGS = 10;

  // Cycles without a front-end edge after which a stall has settled
  localparam int STALL_SETTLED = 64;

  // Cycles that a paced sequence beat waits for a predicted gate closing
  localparam int PACED_HOLD = 200;

  // Macro enables per bitmap bank sweep
  localparam int SWEEP_ROWS = 128;

  // Accesses to every row of a macro in one March C- run, and the rows of each kind
  localparam int MARCH_ACCESSES = 10;
  localparam int TABLE_ROWS = 256;
  localparam int BITMAP_ROWS = 128;
  localparam int LIST_ROWS = 256;

  // Core edges between the reset input and the core logic, for the bitmap
  // sweep that holds its first row while the core is in reset
  localparam int RESET_SYNC_EDGES = 4;

  // Core edges from a core_rst_n fall to the one at which the core logic
  // enters reset. It is the fourth when a root gate was closed, because the
  // gated logic then takes the reset at the edge after the gate enable register.
  localparam int RESET_ENTRY_EDGES = 4;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_POOL_SIZE = 12'h010;
  localparam logic [11:0] REG_PAGE_SHIFT = 12'h014;
  localparam logic [11:0] REG_HASH = 12'h018;
  localparam logic [11:0] REG_BANK_TIME = 12'h01C;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h020;
  localparam logic [11:0] REG_STEPS = 12'h040;
  localparam logic [11:0] REG_ISSUED0 = 12'h044;
  localparam logic [11:0] REG_ISSUED1 = 12'h048;
  localparam logic [11:0] REG_DUPLICATES = 12'h04C;
  localparam logic [11:0] REG_DROPPED = 12'h050;
  localparam logic [11:0] REG_BIST_FAIL_MASK = 12'h054;
  localparam logic [31:0] ID_VALUE = 32'h4B565046;

  // Configuration registers in commit order, with their fields and reset values
  localparam logic [11:0] CONFIG_ADDR [5] = '{REG_POOL_SIZE, REG_PAGE_SHIFT, REG_HASH, REG_BANK_TIME, REG_PORT_ENABLE};
  localparam logic [31:0] CONFIG_MASK [5] = '{32'h0001FFFF, 32'h0000000F, 32'h000101FF, 32'h0000003F, 32'h00000003};
  localparam logic [31:0] CONFIG_RESET [5] = '{32'h00010000, 32'h00000004, 32'h00010000, 32'h00000020, 32'h00000003};

  // Clocks and resets
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 1.0;
  real watchdog_us = 400.0;

  // Ports
  logic         seq_tvalid = 1'b0;
  logic         seq_tready;
  logic [127:0] seq_tdata = '0;
  logic         seq_tlast = 1'b0;
  logic         alloc_tvalid = 1'b0;
  logic         alloc_tready;
  logic [63:0]  alloc_tdata = '0;
  logic         alloc_tlast = 1'b0;
  logic         iss0_valid;
  logic [71:0]  iss0_data;
  logic         iss1_valid;
  logic [71:0]  iss1_data;
  logic [1:0]   iss_credit = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  kvpf dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .seq_tvalid(seq_tvalid),
    .seq_tready(seq_tready),
    .seq_tdata(seq_tdata),
    .seq_tlast(seq_tlast),
    .alloc_tvalid(alloc_tvalid),
    .alloc_tready(alloc_tready),
    .alloc_tdata(alloc_tdata),
    .alloc_tlast(alloc_tlast),
    .iss0_valid(iss0_valid),
    .iss0_data(iss0_data),
    .iss0_credit(iss_credit[0]),
    .iss1_valid(iss1_valid),
    .iss1_data(iss1_data),
    .iss1_credit(iss_credit[1]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Case data
  string test;
  logic [FIELDS*32-1:0] record_mem [0:MAX_RECORDS-1];
  logic [64:0]  alloc_mem [0:MAX_ALLOC-1];
  logic [128:0] seq_mem [0:MAX_SEQ-1];
  logic [72:0]  issue_mem [0:MAX_ISSUE-1];
  logic [MACROS*32-1:0] budget_mem [0:MAX_RECORDS-1];
  int records;

  // Bench state
  int errors = 0;
  int late_reset_outputs = 0;
  longint cycle = 0;
  int reset_edges = 0;
  longint reset_held_edges = 0;
  int released_edges = 0;
  bit core_reset_seen = 1'b0;
  bit apb_reset_window = 1'b1;
  bit alloc_tlast_since_reset = 1'b0;
  int alloc_tlasts = 0;
  int seq_steps_started = 0;
  bit seq_tlast_previous = 1'b0;
  int bank_time_check = 32;
  int gap_percent = 0;
  logic [31:0] apb_regs [5];

  // Scoreboard
  int unsigned expect_left [logic [72:0]];
  int expect_record [logic [72:0]];
  logic [72:0] order_queue [2][$];
  bit record_order [MAX_RECORDS];
  int step_left [MAX_RECORDS];
  longint step_start [MAX_RECORDS];
  longint step_end [MAX_RECORDS];
  bit step_started [MAX_RECORDS];
  bit step_armed [MAX_RECORDS];
  int words_left = 0;
  longint issued_total [2] = '{0, 0};
  longint last_issue_cycle = 0;
  longint bank_last [2][256];
  bit bank_seen [2][256];
  longint tight_reissues = 0;
  bit port_forbidden [2] = '{1'b0, 1'b0};
  bit issue_forbidden = 1'b0;
  bit probe_collect = 1'b0;
  int probe_seq_id = -1;
  logic [72:0] probe_words [$];

  // Set once a BIST run has been seen to end, until the next alloc_tlast beat is taken
  bit bist_fence = 1'b0;

  // Expected counters since the last core reset
  longint expect_steps = 0;
  longint expect_issued [2] = '{0, 0};
  longint expect_duplicates = 0;
  longint expect_dropped = 0;

  // Controller models
  int ctl_depth [2] = '{32, 32};
  int ctl_drain_period [2] = '{1, 1};
  int ctl_drain_phase [2] = '{0, 0};
  bit ctl_credit_on [2] = '{1'b1, 1'b1};
  bit ctl_single [2] = '{1'b0, 1'b0};
  int ctl_owed [2];
  int ctl_held [2];
  longint ctl_sent [2];
  longint ctl_got [2];
  longint single_edge [2] = '{-1, -1};
  int single_worst = 0;

  // Stream drivers
  int alloc_first_queue [$];
  int alloc_count_queue [$];
  int alloc_pos = 0;
  int alloc_end = 0;
  int seq_first_queue [$];
  int seq_count_queue [$];
  int seq_record_queue [$];
  int seq_pos = 0;
  int seq_end = 0;
  int seq_record = 0;
  bit seq_at_first = 1'b0;

  // Macro identities from BIST
  int macro_slot [MACROS];
  bit macros_mapped = 1'b0;

  // Macro enable budgets by macro number, and enables in BIST windows by probe slot
  longint macro_budget [MACROS];
  longint bist_enables [kvpf_macro_probe::SLOTS];

  // Issue latency per latency record and port
  int first_issue [MAX_RECORDS][2];
  int issued_in_time [MAX_RECORDS][2];
  int last_issue [MAX_RECORDS][2];

  // Issues of a refill record per port: the busy bank, and the pages to free banks
  int refill_bank [2];
  int refill_count [2];
  longint refill_last [2];
  int refill_worst [2];

  // Report an error
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic int field(int record, int index);
    return int'(record_mem[record][index*32 +: 32]);
  endfunction

  function automatic int max1(int value);
    return value < 1 ? 1 : value;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // Core-domain bench
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      reset_edges++;
      reset_held_edges++;
      released_edges = 0;
      if (reset_edges >= 4) begin
        core_reset_seen = 1'b1;
      end
    end else begin
      reset_edges = 0;
      released_edges++;
    end
    check_reset_outputs();
    monitor_port(0, iss0_valid, iss0_data);
    monitor_port(1, iss1_valid, iss1_data);
    track_load();
    check_single_credit();
    for (int port = 0; port < 2; port++) begin
      run_controller(port);
    end
    run_alloc_driver();
    run_seq_driver();
  end

  // Mark the edges before a core reset reaches the logic. Macro enables in
  // them come from the state before the reset, which is random at power-up.
  always @(negedge core_rst_n) begin
    kvpf_macro_probe::reset_entry = 1'b1;
  end

  always @(negedge core_clk) begin
    kvpf_macro_probe::reset_entry = !core_rst_n && reset_edges < RESET_ENTRY_EDGES;
    track_front();
  end

  // Check outputs held low once a core reset has reached the logic. The
  // bench may see core_rst_n fall on an edge, so it allows one edge more.
  function automatic void check_reset_outputs();
    logic late;
    late = (reset_edges >= 4 && (seq_tready || alloc_tready)) || (reset_edges >= 5 && (iss0_valid || iss1_valid));
    if (!core_rst_n && late) begin
      if (late_reset_outputs == 0) begin
        fail($sformatf("at edge %0d of a core reset: seq_tready %0b, alloc_tready %0b, iss0_valid %0b, iss1_valid %0b",
                       reset_edges - 1, seq_tready, alloc_tready, iss0_valid, iss1_valid));
      end
      late_reset_outputs++;
    end
    if (core_reset_seen && core_rst_n && seq_tready && !alloc_tlast_since_reset) begin
      fail("seq_tready high before an alloc_tlast beat after the core reset");
    end
    if (core_reset_seen && core_rst_n && seq_tready && seq_tlast_previous) begin
      fail("seq_tready high in the cycle after a seq_tlast beat");
    end
    if (bist_fence && core_rst_n && seq_tready) begin
      fail("seq_tready high after a BIST run before an alloc_tlast beat");
      bist_fence = 1'b0;
    end
  endfunction

  // Steady-state window of the load steps. It opens at the first edge at
  // which every loaded port issues, and closes at the last issue.
  bit load_armed = 1'b0;
  bit load_open = 1'b0;
  bit [1:0] load_ports = 2'b11;
  longint load_from_cycle = 0;
  longint load_to_cycle = 0;
  realtime load_from_ns = 0.0;
  realtime load_to_ns = 0.0;
  longint load_issued [2] = '{0, 0};

  // Front-end edges and gate closings in the load window, counted up to its last issue
  longint load_front_edges = 0;
  longint load_closings = 0;
  longint load_window_front = 0;
  longint load_window_closings = 0;

  // Front-end root gate, seen at the clock pins of the block-table macros.
  // front_edge tells whether the front end's clock passed the last core_clk
  // edge. The gate closes at edge k when its clock passes edge k and skips
  // edge k + 1, which is when the enable register was loaded with 0 at k.
  int front_slot = -1;
  longint front_clocks = 0;
  bit front_edge = 1'b0;
  bit front_edge_before = 1'b0;
  longint front_edges = 0;
  longint front_closings = 0;
  longint front_last_edge = 0;
  longint front_last_closing = -1;
  longint front_closing_period = 0;
  bit front_closed_at [longint];

  // Gate closings while a step's alloc_tlast beat has been taken and the step has not started
  longint fence_closings = 0;

  // Issues since the front end's last edge, and at the last issue of each step
  longint issues_since_front = 0;
  longint tail_issues [MAX_RECORDS];

  // Cycles with a bitmap macro enabled, traced over one step to find its sweep
  bit bitmap_trace = 1'b0;
  longint bitmap_enables = 0;
  longint bitmap_cycles [$];

  // Sequence beats offered at predicted gate closings: the edge at which the
  // next beat is first offered, whether it aims at the closing edge or the
  // first edge that the front end skips, and the edges of beats taken there
  bit seq_paced = 1'b0;
  longint seq_offer_edge = -1;
  bit seq_offer_skip = 1'b0;
  bit seq_offer_next_skip = 1'b0;
  bit seq_offered = 1'b0;
  longint seq_held_since = -1;
  int paced_free = 0;
  longint paced_edges [$];
  bit paced_skip [$];
  int paced_hits [2] = '{0, 0};
  int paced_misses = 0;

  // Count the issues of the load window
  function automatic void track_load();
    logic [1:0] issued;
    if (!load_armed || !core_reset_seen || (!core_rst_n && reset_edges >= 4)) begin
      return;
    end
    issued = {iss1_valid, iss0_valid};
    if (!load_open) begin
      if ((issued & load_ports) == load_ports) begin
        load_open = 1'b1;
        load_from_cycle = cycle;
        load_from_ns = $realtime;
        load_to_cycle = cycle;
        load_to_ns = $realtime;
      end
      return;
    end
    for (int port = 0; port < 2; port++) begin
      if (issued[port]) begin
        load_issued[port]++;
        load_to_cycle = cycle;
        load_to_ns = $realtime;
      end
    end
  endfunction

  // Follow the front end's clock after each core_clk edge
  function automatic void track_front();
    longint clocks;
    bit closing;
    if (front_slot < 0) begin
      for (int slot = 0; slot < kvpf_macro_probe::attached; slot++) begin
        if (front_slot < 0 && kvpf_macro_probe::kind[slot] == kvpf_macro_probe::KIND_TABLE) begin
          front_slot = slot;
        end
      end
      if (front_slot < 0) begin
        return;
      end
      front_clocks = kvpf_macro_probe::clock_edges[front_slot];
    end
    clocks = kvpf_macro_probe::clock_edges[front_slot];
    front_edge_before = front_edge;
    front_edge = clocks != front_clocks;
    front_clocks = clocks;
    closing = front_edge_before && !front_edge;
    if (front_edge) begin
      front_edges++;
      front_last_edge = cycle;
      issues_since_front = 0;
    end

    // Closing edges, and the period between the last ones
    if (closing) begin
      front_closings++;
      fence_closings += longint'(alloc_tlasts > seq_steps_started);
      front_closed_at[cycle - 1] = 1'b1;
      front_closing_period = front_last_closing >= 0 ? cycle - 1 - front_last_closing : 0;
      front_last_closing = cycle - 1;
      plan_paced_offer();
    end
    judge_paced_offers();
    trace_bitmap();

    // Share of the load window, up to its last issue
    if (load_armed && load_open && cycle > load_from_cycle) begin
      load_front_edges += longint'(front_edge);
      load_closings += longint'(closing);
      if (cycle == load_to_cycle) begin
        load_window_front = load_front_edges;
        load_window_closings = load_closings;
      end
    end
  endfunction

  // Note the cycles in which any bitmap macro is enabled
  function automatic void trace_bitmap();
    longint total;
    total = 0;
    for (int slot = 0; slot < kvpf_macro_probe::attached; slot++) begin
      if (kvpf_macro_probe::kind[slot] == kvpf_macro_probe::KIND_BITMAP) begin
        total += kvpf_macro_probe::enables[slot];
      end
    end
    if (bitmap_trace && total != bitmap_enables) begin
      bitmap_cycles.push_back(cycle);
    end
    bitmap_enables = total;
  endfunction

  // Aim the next paced beat at the closing that the last period predicts,
  // once the stream input has room for it, so that it is taken at that edge
  function automatic void plan_paced_offer();
    if (!seq_paced || seq_tvalid || !seq_tready || seq_offer_edge >= 0 || front_closing_period < 4
        || front_closing_period > PACED_HOLD) begin
      return;
    end
    seq_offer_skip = seq_offer_next_skip;
    seq_offer_edge = front_last_closing + front_closing_period + longint'(seq_offer_skip);
  endfunction

  // A beat taken at edge E hits when the gate closed at E, or at E - 1 for the skipped edge
  function automatic void judge_paced_offers();
    longint edge_taken;
    while (paced_edges.size() > 0 && paced_edges[0] <= cycle - 2) begin
      edge_taken = paced_edges.pop_front();
      if (paced_skip.pop_front()) begin
        if (front_closed_at.exists(edge_taken - 1)) begin
          paced_hits[1]++;
        end else begin
          paced_misses++;
        end
      end else if (front_closed_at.exists(edge_taken)) begin
        paced_hits[0]++;
      end else begin
        paced_misses++;
      end
    end
  endfunction

  // Issue port checks and scoreboard
  function automatic void monitor_port(int port, logic valid, logic [71:0] data);
    logic [72:0] key;
    int record;
    int bank;
    if (!core_reset_seen || !valid || (!core_rst_n && reset_edges >= 4)) begin
      return;
    end
    key = {port[0], data};
    bank = int'(data[23:16]);
    last_issue_cycle = cycle;
    issued_total[port]++;
    issues_since_front++;
    if (issue_forbidden) begin
      fail($sformatf("issue on port %0d in the idle window", port));
    end
    if (port_forbidden[port]) begin
      fail($sformatf("issue on port %0d, which gets no page", port));
    end

    // Bank spacing
    if (bank_seen[port][bank] && cycle - bank_last[port][bank] < longint'(max1(bank_time_check))) begin
      fail($sformatf("port %0d bank %0d issued %0d cycles apart, T is %0d", port, bank, cycle - bank_last[port][bank],
                     bank_time_check));
    end
    if (bank_seen[port][bank] && cycle - bank_last[port][bank] <= longint'(max1(bank_time_check) + 1)) begin
      tight_reissues++;
    end
    bank_seen[port][bank] = 1'b1;
    bank_last[port][bank] = cycle;

    // Controller queue
    if (core_rst_n) begin
      ctl_got[port]++;
      ctl_held[port]++;
      if (ctl_got[port] > ctl_sent[port]) begin
        fail($sformatf("port %0d issued %0d descriptors against %0d credits", port, ctl_got[port], ctl_sent[port]));
      end
    end

    // Expected words
    if (probe_collect && (probe_seq_id < 0 || int'(data[39:24]) == probe_seq_id)) begin
      probe_words.push_back(key);
      return;
    end
    if (!expect_left.exists(key) || expect_left[key] == 0) begin
      fail($sformatf("unexpected word %018h on port %0d", data, port));
      return;
    end
    expect_left[key]--;
    record = expect_record[key];
    step_left[record]--;
    words_left--;
    if (step_left[record] == 0) begin
      step_end[record] = cycle;
      tail_issues[record] = issues_since_front;
    end
    if (field(record, F_FLAGS) & FLAG_LATENCY) begin
      count_latency(record, port);
    end
    if (field(record, F_FLAGS) & FLAG_REFILL) begin
      count_refill(port, bank);
    end

    // Stream order
    if (record_order[record]) begin
      if (order_queue[port].size() > 0 && order_queue[port][0] == key) begin
        void'(order_queue[port].pop_front());
      end else begin
        fail($sformatf("port %0d issued %018h out of stream order", port, data));
        for (int i = 0; i < order_queue[port].size(); i++) begin
          if (order_queue[port][i] == key) begin
            order_queue[port].delete(i);
            break;
          end
        end
      end
    end
  endfunction

  // Cycles from the step's first sequence beat to each issue of a latency record
  function automatic void count_latency(int record, int port);
    int offset;
    offset = int'(cycle - step_start[record]);
    if (first_issue[record][port] < 0) begin
      first_issue[record][port] = offset;
    end
    last_issue[record][port] = offset;
    if (offset <= ISSUE_LATENCY + field(record, F_PARAM) + PAGE_SLACK) begin
      issued_in_time[record][port]++;
    end
  endfunction

  // Spacing of the pages to free banks once the window is full of pages to the bank issued first
  function automatic void count_refill(int port, int bank);
    if (refill_bank[port] < 0) begin
      refill_bank[port] = bank;
      return;
    end
    if (bank == refill_bank[port]) begin
      refill_last[port] = refill_count[port] > 0 ? cycle : refill_last[port];
      return;
    end
    if (refill_count[port] > 0 && cycle - refill_last[port] > refill_worst[port]) begin
      refill_worst[port] = int'(cycle - refill_last[port]);
    end
    refill_count[port]++;
    refill_last[port] = cycle;
  endfunction

  // Check the issue after a single credit, loaded by edge k + 4
  function automatic void check_single_credit();
    for (int port = 0; port < 2; port++) begin
      if (single_edge[port] >= 0) begin
        if ((port == 0 ? iss0_valid : iss1_valid) && cycle - 1 > single_edge[port]) begin
          if (cycle - 1 - single_edge[port] > single_worst) begin
            single_worst = int'(cycle - 1 - single_edge[port]);
          end
          single_edge[port] = -1;
        end else if (cycle - 1 > single_edge[port] + 4) begin
          fail($sformatf("port %0d did not issue by edge k+4 after a credit at edge k", port));
          single_edge[port] = -1;
        end
      end
    end
  endfunction

  // Controller queue and credit return
  function automatic void run_controller(int port);
    if (!core_rst_n) begin
      ctl_owed[port] = ctl_depth[port];
      ctl_held[port] = 0;
      ctl_sent[port] = 0;
      ctl_got[port] = 0;
      iss_credit[port] <= 1'b0;
      return;
    end
    if (ctl_drain_period[port] > 0 && ctl_held[port] > 0) begin
      ctl_drain_phase[port]++;
      if (ctl_drain_phase[port] >= ctl_drain_period[port]) begin
        ctl_drain_phase[port] = 0;
        ctl_held[port]--;
        ctl_owed[port]++;
      end
    end

    // Send no credit before the eighth edge after release
    if (released_edges >= 7 && ctl_owed[port] > 0 && (ctl_credit_on[port] || ctl_single[port])) begin
      iss_credit[port] <= 1'b1;
      ctl_owed[port]--;
      ctl_sent[port]++;
      if (ctl_single[port]) begin
        ctl_single[port] = 1'b0;
        single_edge[port] = cycle + 1;
      end
    end else begin
      iss_credit[port] <= 1'b0;
    end
  endfunction

  // Allocator stream
  function automatic void run_alloc_driver();
    bit waiting;
    waiting = alloc_tvalid;
    if (alloc_tvalid && alloc_tready && alloc_pos < alloc_end) begin
      if (alloc_tlast) begin
        alloc_tlast_since_reset = 1'b1;
        alloc_tlasts++;
        bist_fence = 1'b0;
      end
      alloc_pos++;
      waiting = 1'b0;
    end
    if (alloc_pos >= alloc_end && alloc_first_queue.size() > 0) begin
      alloc_pos = alloc_first_queue.pop_front();
      alloc_end = alloc_pos + alloc_count_queue.pop_front();
    end
    if (alloc_pos < alloc_end && !waiting && random_gap()) begin
      alloc_tvalid <= 1'b0;
    end else if (alloc_pos < alloc_end) begin
      alloc_tvalid <= 1'b1;
      alloc_tdata <= alloc_mem[alloc_pos][63:0];
      alloc_tlast <= alloc_mem[alloc_pos][64];
    end else begin
      alloc_tvalid <= 1'b0;
    end
  endfunction

  // Leave a beat out of this cycle, only between beats, so tvalid never falls before its transfer
  function automatic bit random_gap();
    return gap_percent > 0 && $urandom_range(99) < gap_percent;
  endfunction

  // Sequence stream
  function automatic void run_seq_driver();
    bit waiting;
    waiting = seq_tvalid;
    seq_tlast_previous = 1'b0;
    if (seq_tvalid && seq_tready && seq_pos < seq_end) begin
      waiting = 1'b0;
      if (seq_at_first) begin
        if (core_reset_seen && alloc_tlasts <= seq_steps_started) begin
          fail("a step's first beat was taken before its alloc_tlast beat");
        end
        seq_steps_started++;
        step_start[seq_record] = cycle;
        step_started[seq_record] = 1'b1;
        seq_at_first = 1'b0;
      end
      if (seq_tlast) begin
        seq_tlast_previous = 1'b1;
      end
      if (seq_offered) begin
        take_paced_beat();
      end else if (seq_paced) begin
        seq_offer_edge = -1;
      end
      seq_pos++;
    end
    if (seq_pos >= seq_end && seq_first_queue.size() > 0) begin
      seq_pos = seq_first_queue.pop_front();
      seq_end = seq_pos + seq_count_queue.pop_front();
      seq_record = seq_record_queue.pop_front();
      seq_at_first = 1'b1;
    end
    if (seq_paced && seq_offer_edge >= 0 && seq_offer_edge <= cycle) begin
      seq_offer_edge = -1;
    end
    if (seq_paced && seq_pos < seq_end && !waiting && seq_held_since < 0) begin
      seq_held_since = cycle;
    end
    if (seq_pos < seq_end && !waiting && (random_gap() || (seq_paced && seq_offer_edge != cycle + 1 && !held_too_long()))) begin
      seq_tvalid <= 1'b0;
    end else if (seq_pos < seq_end) begin
      if (seq_paced && !waiting) begin
        seq_offered = seq_offer_edge == cycle + 1;
        paced_free += seq_offered ? 0 : 1;
        seq_held_since = -1;
      end
      seq_tvalid <= 1'b1;
      seq_tdata <= seq_mem[seq_pos][127:0];
      seq_tlast <= seq_mem[seq_pos][128];
    end else begin
      seq_tvalid <= 1'b0;
    end
  endfunction

  // Offer a paced beat at once while the gate does not close, or when no closing came as predicted
  function automatic bit held_too_long();
    return front_last_closing < 0 || cycle - front_last_closing >= PACED_HOLD
           || (seq_held_since >= 0 && cycle - seq_held_since >= PACED_HOLD);
  endfunction

  // Note where a paced beat was taken, to judge once the gate's edges are known
  function automatic void take_paced_beat();
    if (cycle == seq_offer_edge) begin
      paced_edges.push_back(cycle);
      paced_skip.push_back(seq_offer_skip);
    end else begin
      paced_misses++;
    end
    seq_offered = 1'b0;
    seq_offer_edge = -1;
    seq_offer_next_skip = !seq_offer_next_skip;
  endfunction

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_alloc_ready(int limit);
    int waited;
    waited = 0;
    while (!alloc_tready && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!alloc_tready) begin
      fail($sformatf("alloc_tready still low %0d cycles after the reset", limit));
    end
  endtask

  function automatic bit streams_idle();
    return alloc_pos >= alloc_end && alloc_first_queue.size() == 0 && seq_pos >= seq_end && seq_first_queue.size() == 0;
  endfunction

  // Wait until every armed step has issued
  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while ((words_left > 0 || !streams_idle()) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (words_left > 0 || !streams_idle()) begin
      fail($sformatf("drain: %0d words not issued after %0d cycles", words_left, limit));
      report_missing();
      discard_expectations();
    end
    wait_cycles(20);
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    foreach (expect_left[key]) begin
      if (expect_left[key] > 0 && shown < 8) begin
        $display("  missing on port %0d: %018h (record %0d)", key[72], key[71:0], expect_record[key]);
        shown++;
      end
    end
  endfunction

  // Expectations
  task automatic arm(int record);
    int first;
    int count;
    logic [72:0] key;
    first = field(record, F_ISSUE_FIRST);
    count = field(record, F_ISSUE_COUNT);
    record_order[record] = (field(record, F_FLAGS) & FLAG_ORDER) != 0;
    step_left[record] = count;
    step_started[record] = 1'b0;
    step_armed[record] = 1'b1;
    words_left += count;
    for (int i = first; i < first + count; i++) begin
      key = issue_mem[i];
      if (expect_left.exists(key) && expect_left[key] > 0 && expect_record[key] != record) begin
        $display("BENCH FAIL: case word %018h of record %0d is also in record %0d", key, record, expect_record[key]);
        $finish;
      end
      if (!expect_left.exists(key)) begin
        expect_left[key] = 0;
      end
      expect_left[key]++;
      expect_record[key] = record;
      if (record_order[record]) begin
        order_queue[key[72]].push_back(key);
      end
    end
    if (count == 0) begin
      step_end[record] = cycle;
    end
    add_counters(record);
  endtask

  function automatic void add_counters(int record);
    expect_steps++;
    expect_issued[0] += field(record, F_ISSUED0);
    expect_issued[1] += field(record, F_ISSUED1);
    expect_duplicates += field(record, F_DUPLICATES);
    expect_dropped += field(record, F_DROPPED);
  endfunction

  function automatic void discard_expectations();
    expect_left.delete();
    expect_record.delete();
    order_queue[0].delete();
    order_queue[1].delete();
    for (int record = 0; record < MAX_RECORDS; record++) begin
      step_left[record] = 0;
      step_armed[record] = 1'b0;
    end
    words_left = 0;
  endfunction

  // Send a record's beats, allocator first
  task automatic send_record(int record, int alloc_delay = 0);
    int allowed [$];
    arm(record);
    allowed = '{record};
    add_budget(allowed);
    if (alloc_delay == 0) begin
      push_alloc(record);
    end
    queue_seq(record);
    if (alloc_delay > 0) begin
      wait_cycles(alloc_delay);
      if (step_started[record]) begin
        fail("a step started before its delayed allocator beats");
      end
      push_alloc(record);
    end
  endtask

  // Add a step's enable budget, the largest over the records that it may follow
  function automatic void add_budget(int allowed [$]);
    longint most;
    longint value;
    for (int macro = 0; macro < MACROS; macro++) begin
      most = 0;
      foreach (allowed[i]) begin
        value = longint'(budget_mem[allowed[i]][macro*32 +: 32]);
        most = value > most ? value : most;
      end
      macro_budget[macro] += most;
    end
  endfunction

  // Add the sweep of every bitmap bank that follows a core reset
  function automatic void add_reset_sweep();
    for (int macro = 2; macro < 10; macro++) begin
      macro_budget[macro] += SWEEP_ROWS + RESET_SYNC_EDGES;
    end
  endfunction

  function automatic void push_alloc(int record);
    alloc_first_queue.push_back(field(record, F_ALLOC_FIRST));
    alloc_count_queue.push_back(field(record, F_ALLOC_COUNT));
  endfunction

  function automatic void queue_seq(int record);
    seq_first_queue.push_back(field(record, F_SEQ_FIRST));
    seq_count_queue.push_back(field(record, F_SEQ_COUNT));
    seq_record_queue.push_back(record);
  endfunction

  function automatic void flush_streams();
    alloc_first_queue.delete();
    alloc_count_queue.delete();
    seq_first_queue.delete();
    seq_count_queue.delete();
    seq_record_queue.delete();
    alloc_end = alloc_pos;
    seq_end = seq_pos;
  endfunction

  // Core reset, asserted between clock edges
  task automatic core_reset_begin();
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    alloc_tlast_since_reset = 1'b0;
    add_reset_sweep();
    wait (reset_edges >= 3);
    @(negedge core_clk);
    discard_expectations();
    flush_streams();
    alloc_tlasts = 0;
    seq_steps_started = 0;
    expect_steps = 0;
    expect_issued = '{0, 0};
    expect_duplicates = 0;
    expect_dropped = 0;
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < 256; bank++) begin
        bank_seen[port][bank] = 1'b0;
      end
    end
    bank_time_check = int'(apb_regs[3] & 32'h3F);
  endtask

  task automatic core_reset_end(real low_ns, realtime started);
    if ($realtime < started + low_ns) begin
      #(started + low_ns - $realtime);
    end
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(real low_ns);
    realtime started;
    started = $realtime + period_ns * 0.3;
    core_reset_begin();
    core_reset_end(low_ns, started);
  endtask

  // APB transfers
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 2000) begin
      @(posedge pclk);
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB transfer to %03h got no pready", addr));
    end else if (waits > 0 && !apb_reset_window) begin
      fail($sformatf("APB transfer to %03h took %0d wait states", addr, waits));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Drive a setup phase and drop apb_psel after it
  task automatic apb_abandon(bit write, logic [11:0] addr, logic [31:0] wdata);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_psel <= 1'b0;

    // Change the address only after the edge that samples it, to avoid a race with the design's registers
    @(posedge pclk);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready low after an abandoned setup phase to %03h", addr));
    end
    apb_paddr <= 12'hAAA;
    apb_pwdata <= 32'hDEADBEEF;
    @(posedge pclk);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready low two cycles after an abandoned setup phase to %03h", addr));
    end
  endtask

  // The transfer after an abandoned setup phase ends in its first access cycle
  task automatic apb_after_abandon(bit write, logic [11:0] addr, logic [31:0] wdata, logic [31:0] expected, bit expect_error);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready low in the setup phase to %03h after an abandoned one", addr));
    end
    apb_penable <= 1'b1;
    @(posedge pclk);
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 2000) begin
      @(posedge pclk);
      waits++;
    end
    if (waits > 0) begin
      fail($sformatf("the transfer to %03h after an abandoned setup phase took %0d wait states", addr, waits));
    end
    if (apb_prdata !== expected || apb_pslverr !== expect_error) begin
      fail($sformatf("the transfer to %03h after an abandoned setup phase returned %08h with pslverr %0b, expected %08h and %0b",
                     addr, apb_prdata, apb_pslverr, expected, expect_error));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b1, addr, data, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("APB write to %03h: pslverr %0b, expected %0b", addr, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_transfer(1'b0, addr, 32'h0, data, error);
    if (error !== expect_error) begin
      fail($sformatf("APB read of %03h: pslverr %0b, expected %0b", addr, error, expect_error));
    end
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h", addr, data, expected));
    end
  endtask

  // Wait until the core has taken a commit or BIST request
  task automatic wait_sent();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 500);
    if (status[0]) begin
      fail("STATUS.SEND_BUSY stays high");
    end
  endtask

  // Write the configuration registers that differ, then commit
  task automatic commit_values(logic [31:0] values [5], bit wait_taken = 1'b1);
    for (int i = 0; i < 5; i++) begin
      if (apb_regs[i] !== values[i]) begin
        apb_write(CONFIG_ADDR[i], values[i]);
        apb_regs[i] = values[i];
      end
    end
    apb_write(REG_CTRL, 32'h1);
    if (wait_taken) begin
      wait_sent();
    end
  endtask

  function automatic void record_config(int record, int base, output logic [31:0] values [5]);
    for (int i = 0; i < 5; i++) begin
      values[i] = field(record, base + i);
    end
  endfunction

  task automatic commit_record(int record);
    logic [31:0] values [5];
    record_config(record, F_CONFIG, values);
    commit_values(values);
    bank_time_check = field(record, F_CONFIG + 3);
  endtask

  // Counters against the model, read once the copies have caught up
  task automatic check_counters();
    wait_cycles(1200);
    apb_expect(REG_STEPS, 32'(expect_steps));
    apb_expect(REG_ISSUED0, 32'(expect_issued[0]));
    apb_expect(REG_ISSUED1, 32'(expect_issued[1]));
    apb_expect(REG_DUPLICATES, 32'(expect_duplicates));
    apb_expect(REG_DROPPED, 32'(expect_dropped));
    $display("counters: %0d steps, %0d and %0d issued, %0d duplicates, %0d dropped", expect_steps, expect_issued[0],
             expect_issued[1], expect_duplicates, expect_dropped);
  endtask

  // Run a range of records with the actions that their flags ask for
  task automatic play(int first, int last);
    int flags;
    logic [31:0] values [5];
    longint released;
    longint tight;
    released = cycle;
    for (int record = first; record <= last; record++) begin
      flags = field(record, F_FLAGS);
      $display("record %0d at cycle %0d: flags %03h, %0d issues", record, cycle, flags, field(record, F_ISSUE_COUNT));
      if (flags & FLAG_CORE_RESET) begin
        realtime started;
        if (flags & FLAG_MID_STEP) begin
          wait_issued(record - 1, field(record, F_PARAM));
          check_mid_step(record - 1, "core");
        end else begin
          wait_cycles(field(record, F_PARAM) > cycle - released ? field(record, F_PARAM) - int'(cycle - released) : 0);
        end
        started = $realtime + period_ns * 0.3;
        core_reset_begin();

        // Throttle the controller after a mid-step reset, so that a port that kept old credits overruns its queue
        if (flags & FLAG_MID_STEP) begin
          ctl_drain_period = '{3, 3};
        end
        send_record(record);
        core_reset_end(real'(field(record, F_RESET_NS)), started);
        released = cycle;
        continue;
      end
      if (flags & FLAG_COUNTERS) begin
        drain();
        check_counters();
      end
      if (flags & FLAG_BIST) begin
        drain();
        bist_expect(16'h0, 1'b0);
      end
      if (flags & (FLAG_DRAIN | FLAG_COMMIT)) begin
        drain();
      end
      if (flags & FLAG_COMMIT) begin
        commit_record(record);
      end
      // Start from a drained block with every bank free
      if (flags & FLAG_LATENCY_FIRST) begin
        drain();
        wait_cycles(100);
      end
      if (flags & FLAG_COMMIT_EARLY) begin
        wait (step_started[record - 1]);
        if (flags & FLAG_DOUBLE_COMMIT) begin
          record_config(record, F_DECOY, values);
          commit_values(values, 1'b0);
          bank_time_check = int'(values[3]) < bank_time_check ? int'(values[3]) : bank_time_check;
        end
        commit_record(record);
        bank_time_check = field(record, F_CONFIG + 3) < field(record - 1, F_CONFIG + 3) ? field(record, F_CONFIG + 3)
                                                                                       : field(record - 1, F_CONFIG + 3);
      end
      if (flags & FLAG_TIGHT_BANKS) begin
        tight = tight_reissues;
        send_record(record);
        drain();
        $display("record %0d: %0d issues to a bank %0d or %0d cycles after its last one", record, tight_reissues - tight,
                 max1(bank_time_check), max1(bank_time_check) + 1);
        if (tight_reissues - tight < field(record, F_ISSUE_COUNT) / 2) begin
          fail($sformatf("record %0d kept its banks busy for only %0d issues", record, tight_reissues - tight));
        end
        released = cycle;
        continue;
      end
      send_record(record, (flags & FLAG_ALLOC_LATE) ? field(record, F_PARAM) : 0);
      released = cycle;
    end
  endtask

  // Wait until a step has issued a number of its words
  task automatic wait_issued(int record, int count);
    int waited;
    waited = 0;
    while (!(step_started[record] && field(record, F_ISSUE_COUNT) - step_left[record] >= count) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("record %0d never issued %0d words", record, count));
    end
  endtask

  // Check that a reset falls while the step is still in flight
  function automatic void check_mid_step(int record, string name);
    $display("%s reset at cycle %0d: record %0d has issued %0d of %0d words, %0d sequence beats left", name, cycle, record,
             field(record, F_ISSUE_COUNT) - step_left[record], field(record, F_ISSUE_COUNT), seq_end - seq_pos);
    if (!step_started[record] || step_left[record] == 0) begin
      fail($sformatf("the %s reset did not fall in mid-step of record %0d", name, record));
    end
  endfunction

  // Worst step of the sustained workload
  task automatic report_steps();
    int worst;
    real worst_slack;
    real slack;
    bit first_skipped;
    worst = -1;
    worst_slack = 1.0e9;
    first_skipped = 1'b0;
    for (int record = 1; record <= records; record++) begin
      if ((field(record, F_FLAGS) & FLAG_MEASURE) && step_armed[record]) begin
        if (!first_skipped) begin
          first_skipped = 1'b1;
          continue;
        end
        slack = 0.6 * field(record, F_ISSUE_COUNT) + 300.0 - real'(step_end[record] - step_start[record]);
        $display("step record %0d: %0d pages in %0d cycles, slack %0.1f", record, field(record, F_ISSUE_COUNT),
                 step_end[record] - step_start[record], slack);
        if (slack < 0.0) begin
          fail($sformatf("step record %0d takes %0d cycles for %0d pages, over 0.6N+300", record,
                         step_end[record] - step_start[record], field(record, F_ISSUE_COUNT)));
        end
        if (slack < worst_slack) begin
          worst_slack = slack;
          worst = record;
        end
      end
    end
    if (worst > 0) begin
      $display("FIGURE step_pages %0d", field(worst, F_ISSUE_COUNT));
      $display("FIGURE step_cycles %0d", step_end[worst] - step_start[worst]);
    end else begin
      fail("no measured step");
    end
  endtask

  // BIST run with the given macro slots made faulty
  task automatic bist_run(input logic [15:0] faults, output logic [31:0] status, output logic [31:0] mask);
    int polls;
    longint started;
    longint enables_before [kvpf_macro_probe::SLOTS];
    bit quiet;
    quiet = words_left == 0 && streams_idle();
    if (quiet) begin
      wait_macros_idle();
    end
    for (int slot = 0; slot < kvpf_macro_probe::SLOTS; slot++) begin
      enables_before[slot] = kvpf_macro_probe::enables[slot];
    end
    kvpf_macro_probe::fault = faults;
    apb_write(REG_CTRL, 32'h2);
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (!status[2] && polls < 500);
    started = cycle;
    $display("BIST_BUSY seen at cycle %0d with %0d expected words not yet issued", cycle, words_left);
    if (!status[2]) begin
      fail("STATUS.BIST_BUSY never rose");
    end
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[2] && polls < 1000);
    note_bist_end(status);
    if (cycle - started > 8000) begin
      fail($sformatf("BIST_BUSY seen for %0d cycles", cycle - started));
    end
    wait_cycles(1200);
    apb_read(REG_STATUS, status);
    apb_read(REG_BIST_FAIL_MASK, mask);
    kvpf_macro_probe::fault = '0;
    for (int slot = 0; slot < kvpf_macro_probe::SLOTS; slot++) begin
      bist_enables[slot] += kvpf_macro_probe::enables[slot] - enables_before[slot];
    end
    if (quiet) begin
      check_march_enables(enables_before);
    end
    $display("BIST with faults %04h: status %02h, mask %04h, %0d cycles", faults, status, mask, cycle - started);
    if (!status[3] || status[2]) begin
      fail($sformatf("BIST status %02h after the run", status));
    end
  endtask

  // Wait until the bitmap sweep after the last step has ended
  task automatic wait_macros_idle();
    longint enables;
    int still;
    int waited;
    still = 0;
    waited = 0;
    while (still < 32 && waited < 2000) begin
      enables = kvpf_macro_probe::total_enables();
      @(negedge core_clk);
      still = kvpf_macro_probe::total_enables() == enables ? still + 1 : 0;
      waited++;
    end
    if (still < 32) begin
      fail("macros still enabled 2000 cycles after the traffic ended");
    end
  endtask

  // Enables of every macro in a BIST run that no traffic shares
  function automatic void check_march_enables(longint enables_before [kvpf_macro_probe::SLOTS]);
    longint used;
    int rows;
    for (int slot = 0; slot < kvpf_macro_probe::attached; slot++) begin
      used = kvpf_macro_probe::enables[slot] - enables_before[slot];
      rows = kvpf_macro_probe::kind[slot] == kvpf_macro_probe::KIND_TABLE ? TABLE_ROWS
           : kvpf_macro_probe::kind[slot] == kvpf_macro_probe::KIND_BITMAP ? BITMAP_ROWS : LIST_ROWS;
      if (used != longint'(MARCH_ACCESSES * rows)) begin
        fail($sformatf("probe slot %0d enabled in %0d cycles of a BIST run, March C- of %0d rows takes %0d", slot, used,
                       rows, MARCH_ACCESSES * rows));
      end
    end
  endfunction

  // A finished run closes the fence and leaves the table undefined, so
  // seq_tready must stay low until an alloc_tlast beat sent after it
  function automatic void note_bist_end(logic [31:0] status);
    if (status[2] || !status[3]) begin
      return;
    end
    bist_fence = 1'b1;
    if (alloc_tlasts > seq_steps_started) begin
      alloc_tlasts = seq_steps_started;
    end
  endfunction

  task automatic bist_expect(logic [15:0] faults, bit expect_fail);
    logic [31:0] status;
    logic [31:0] mask;
    bist_run(faults, status, mask);
    if (status[4] !== expect_fail) begin
      fail($sformatf("BIST_FAIL is %0b, expected %0b", status[4], expect_fail));
    end
    if (!expect_fail && mask[13:0] !== 14'h0) begin
      fail($sformatf("BIST_FAIL_MASK %04h with no fault", mask));
    end
  endtask

  // Identify every macro by its BIST_FAIL_MASK bit with faults coded by slot
  task automatic map_macros();
    logic [31:0] status;
    logic [31:0] mask;
    logic [15:0] faults;
    int code [MACROS];
    bit used [16];
    int kind;
    if (kvpf_macro_probe::attached != MACROS) begin
      fail($sformatf("%0d macro models attached, expected %0d", kvpf_macro_probe::attached, MACROS));
      return;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      code[macro] = 0;
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      faults = '0;
      for (int slot = 0; slot < MACROS; slot++) begin
        faults[slot] = ((slot + 1) >> bit_index) & 1;
      end
      bist_run(faults, status, mask);
      if (!status[4]) begin
        fail("BIST_FAIL low with faulty macros");
      end
      if (mask[31:14] !== '0) begin
        fail($sformatf("BIST_FAIL_MASK %08h has bits above 13", mask));
      end
      for (int macro = 0; macro < MACROS; macro++) begin
        code[macro] += int'(mask[macro]) << bit_index;
      end
    end
    used = '{default: 1'b0};
    macros_mapped = 1'b1;
    for (int macro = 0; macro < MACROS; macro++) begin
      kind = macro < 2 ? kvpf_macro_probe::KIND_TABLE : macro < 10 ? kvpf_macro_probe::KIND_BITMAP : kvpf_macro_probe::KIND_LIST;
      if (code[macro] < 1 || code[macro] > MACROS || used[code[macro]]) begin
        fail($sformatf("macro %0d is not identified by BIST (code %0d)", macro, code[macro]));
        macros_mapped = 1'b0;
        continue;
      end
      used[code[macro]] = 1'b1;
      macro_slot[macro] = code[macro] - 1;
      if (kvpf_macro_probe::kind[macro_slot[macro]] != kind) begin
        fail($sformatf("macro %0d is of the wrong kind", macro));
      end
    end
    $display("macros identified by BIST: %0b", macros_mapped);
  endtask

  // Start both resets and wait for the core to take beats
  task automatic start_up();
    for (int i = 0; i < 5; i++) begin
      apb_regs[i] = CONFIG_RESET[i];
    end
    for (int record = 0; record < MAX_RECORDS; record++) begin
      record_order[record] = 1'b0;
      step_left[record] = 0;
      step_started[record] = 1'b0;
      step_armed[record] = 1'b0;
    end
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < 256; bank++) begin
        bank_seen[port][bank] = 1'b0;
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_budget[macro] = 0;
    end
    for (int slot = 0; slot < kvpf_macro_probe::SLOTS; slot++) begin
      bist_enables[slot] = 0;
    end
    refill_bank = '{-1, -1};
    refill_count = '{0, 0};
    refill_worst = '{0, 0};
    for (int record = 0; record < MAX_RECORDS; record++) begin
      first_issue[record] = '{-1, -1};
      issued_in_time[record] = '{0, 0};
      last_issue[record] = '{0, 0};
    end
    add_reset_sweep();
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(100.0);
    presetn = 1'b1;
    #(7.3);
    core_rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    apb_reset_window = 1'b0;
    wait_alloc_ready(3000);
  endtask

  // Probe a step whose outcome may follow one of several records
  task automatic probe(int record, int allowed [$], output int matched);
    int waited;
    probe_words.delete();
    probe_collect = 1'b1;
    add_budget(allowed);
    push_alloc(record);
    queue_seq(record);
    waited = 0;
    while (!streams_idle() && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(100);
    while (cycle - last_issue_cycle < 300) begin
      @(negedge core_clk);
    end
    probe_collect = 1'b0;
    matched = -1;
    foreach (allowed[i]) begin
      if (same_words(allowed[i])) begin
        matched = allowed[i];
      end
    end
    if (matched < 0) begin
      fail($sformatf("probe step issued %0d words that match no allowed configuration", probe_words.size()));
    end else begin
      add_counters(matched);
    end
  endtask

  function automatic bit same_words(int record);
    int unsigned left [logic [72:0]];
    int first;
    int count;
    first = field(record, F_ISSUE_FIRST);
    count = field(record, F_ISSUE_COUNT);
    if (probe_words.size() != count) begin
      return 1'b0;
    end
    for (int i = first; i < first + count; i++) begin
      if (!left.exists(issue_mem[i])) begin
        left[issue_mem[i]] = 0;
      end
      left[issue_mem[i]]++;
    end
    foreach (probe_words[i]) begin
      if (!left.exists(probe_words[i]) || left[probe_words[i]] == 0) begin
        return 1'b0;
      end
      left[probe_words[i]]--;
    end
    return 1'b1;
  endfunction

  // First record of the load steps
  function automatic int first_load_record();
    for (int record = 1; record <= records; record++) begin
      if (field(record, F_FLAGS) & FLAG_LOAD) begin
        return record;
      end
    end
    return records + 1;
  endfunction

  // Run the load steps and measure their steady-state window
  task automatic play_load(int first, int last, logic [1:0] ports, output real rate);
    load_ports = ports;
    load_open = 1'b0;
    load_issued = '{0, 0};
    load_front_edges = 0;
    load_closings = 0;
    load_window_front = 0;
    load_window_closings = 0;
    load_armed = 1'b1;
    play(first, last);
    drain(40000);
    load_armed = 1'b0;
    rate = 0.0;
    if (first > last) begin
      fail("the case has no load steps");
    end else if (!load_open || load_to_cycle <= load_from_cycle) begin
      fail($sformatf("the load window never opened on ports %02b", ports));
    end else begin
      rate = real'(load_issued[0] + load_issued[1]) / real'(load_to_cycle - load_from_cycle);
      for (int record = first; record <= last; record++) begin
        $display("load step record %0d: %0d pages from cycle %0d to %0d", record, field(record, F_ISSUE_COUNT),
                 step_start[record], step_end[record]);
      end
      $display("load window: cycles %0d to %0d, %0d cycles, %0d and %0d issues, %0.3f and %0.3f a cycle", load_from_cycle,
               load_to_cycle, load_to_cycle - load_from_cycle, load_issued[0], load_issued[1],
               real'(load_issued[0]) / real'(load_to_cycle - load_from_cycle),
               real'(load_issued[1]) / real'(load_to_cycle - load_from_cycle));
      $display("load window: front end clocked at %0d edges, %0.3f of the window, its gate closed %0d times", load_window_front,
               real'(load_window_front) / real'(load_to_cycle - load_from_cycle), load_window_closings);
    end
  endtask

  // Sustained workload: the sharing profiles, then full load
  task automatic test_workload();
    realtime from_ns;
    real rate;
    int load_first;
    ctl_depth = '{64, 64};
    start_up();
    load_first = first_load_record();

    // Measured steps, as in the whole-workload window of earlier runs
    from_ns = $realtime;
    play(1, load_first - 1);
    drain(40000);
    $display("FIGURE workload_all_from_ns %0d", longint'(from_ns));
    $display("FIGURE workload_all_to_ns %0d", longint'($realtime));

    // Full-load window
    play_load(load_first, records, 2'b11, rate);
    $display("FIGURE workload_from_ns %0.1f", load_from_ns);
    $display("FIGURE workload_to_ns %0.1f", load_to_ns);
    $display("FIGURE full_load_issue_rate %0.3f", rate);
    if (rate < FULL_LOAD_RATE) begin
      fail($sformatf("both ports issued %0.3f descriptors a cycle at full load, below %0.1f", rate, FULL_LOAD_RATE));
    end
    check_counters();
    report_steps();
  endtask

  // Idle window after a commit
  task automatic test_idle();
    longint enables;
    longint issues;
    realtime from_ns;
    logic [31:0] values [5];
    start_up();
    record_config(1, F_CONFIG, values);
    commit_values(values);
    bank_time_check = field(1, F_CONFIG + 3);
    wait_cycles(300);
    enables = kvpf_macro_probe::total_enables();
    from_ns = $realtime;
    issue_forbidden = 1'b1;
    wait_cycles(4000);
    issue_forbidden = 1'b0;
    if (kvpf_macro_probe::total_enables() != enables) begin
      fail($sformatf("%0d macro enables in the idle window", kvpf_macro_probe::total_enables() - enables));
    end
    $display("FIGURE idle_from_ns %0d", longint'(from_ns));
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    enables = kvpf_macro_probe::total_enables();
    play(1, 1);
    drain();
    if (kvpf_macro_probe::total_enables() == enables) begin
      fail("a step after the idle window enabled no macro");
    end
    play(2, records);
    drain();
    check_counters();
  endtask

  // Port 1 idle from a core reset on
  task automatic test_half();
    longint enables [MACROS];
    longint throttled [MACROS];
    real rate;
    real share;
    longint closings;
    longint fences;
    int first_throttled;
    start_up();
    first_throttled = first_load_record();
    while (first_throttled <= records && (field(first_throttled, F_FLAGS) & FLAG_LOAD)) begin
      first_throttled++;
    end
    for (int record = first_throttled + 1; record <= records; record++) begin
      if (!(field(record, F_FLAGS) & FLAG_GATE)) begin
        fail($sformatf("record %0d after the throttled step is not a gate case", record));
      end
    end
    map_macros();
    core_reset_pulse(100.0);
    for (int macro = 0; macro < MACROS; macro++) begin
      enables[macro] = macros_mapped ? kvpf_macro_probe::enables[macro_slot[macro]] : 0;
    end
    port_forbidden[1] = 1'b1;
    wait_alloc_ready(3000);
    fences = fence_closings;
    play_load(1, first_throttled - 1, 2'b01, rate);
    share = load_to_cycle > load_from_cycle ? real'(load_window_front) / real'(load_to_cycle - load_from_cycle) : 1.0;
    $display("FIGURE half_from_ns %0.1f", load_from_ns);
    $display("FIGURE half_to_ns %0.1f", load_to_ns);
    $display("FIGURE half_load_issue_rate %0.3f", rate);
    $display("FIGURE half_front_open_share %0.3f", share);
    if (rate < HALF_LOAD_RATE) begin
      fail($sformatf("port 0 issued %0.3f descriptors a cycle at half load, below %0.2f", rate, HALF_LOAD_RATE));
    end
    if (share > HALF_FRONT_SHARE) begin
      fail($sformatf("the front end was clocked in %0.3f of the half-load window, over %0.2f", share, HALF_FRONT_SHARE));
    end
    if (load_window_closings < MIN_CLOSINGS) begin
      fail($sformatf("the front end's gate closed %0d times in the half-load window", load_window_closings));
    end

    // Back-to-back steps with the allocator idle: each alloc_tlast beat waits for its step through gate closings
    $display("back-to-back steps: the front end's gate closed %0d times while an alloc_tlast beat waited for its step",
             fence_closings - fences);
    if (fence_closings == fences) begin
      fail("the front end's gate never closed between an alloc_tlast beat and its step");
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      throttled[macro] = macros_mapped ? kvpf_macro_probe::enables[macro_slot[macro]] : 0;
    end

    // Throttle port 0 so that its window and output stall and the lists fill
    ctl_drain_period = '{4, 4};
    closings = front_closings;
    play(first_throttled, first_throttled);
    drain(20000);
    ctl_drain_period = '{1, 1};
    $display("throttled step: the front end's gate closed %0d times", front_closings - closings);
    if (front_closings - closings < MIN_CLOSINGS) begin
      fail($sformatf("the front end's gate closed only %0d times in the throttled step", front_closings - closings));
    end
    check_counters();
    if (!macros_mapped) begin
      fail("port 1 list macros cannot be checked without the BIST identification");
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        $display("macro %0d: %0d enables, %0d in the throttled step", macro, kvpf_macro_probe::enables[macro_slot[macro]] - enables[macro],
                 kvpf_macro_probe::enables[macro_slot[macro]] - throttled[macro]);
      end
      if (kvpf_macro_probe::enables[macro_slot[10]] == throttled[10] && kvpf_macro_probe::enables[macro_slot[11]] == throttled[11]) begin
        fail("port 0 list macros never enabled in the throttled step, so the probe counts no list access");
      end
      for (int macro = 12; macro < 14; macro++) begin
        if (kvpf_macro_probe::enables[macro_slot[macro]] != enables[macro]) begin
          fail($sformatf("port 1 list macro %0d enabled in the half-load run", macro));
        end
      end
      if (kvpf_macro_probe::enables[macro_slot[0]] == enables[0]) begin
        fail("block-table macro 0 never enabled, so the probe counts nothing");
      end
    end

    // Front-end gate cases
    play_gate(first_throttled + 1, records);
  endtask

  // Run the front-end gate cases, each with the records that it uses
  task automatic play_gate(int first, int last);
    int record;
    record = first;
    while (record <= last) begin
      $display("gate record %0d at cycle %0d: case %0d, %0d issues", record, cycle, field(record, F_PARAM),
               field(record, F_ISSUE_COUNT));
      if (field(record, F_FLAGS) & FLAG_COMMIT) begin
        drain();
        commit_record(record);
      end
      case (field(record, F_PARAM))
        GATE_CLOSE_BEAT: gate_close_beat(record);
        GATE_TAIL: gate_tail(record);
        GATE_COMMIT: begin
          gate_commit(record);
          record++;
        end
        GATE_BIST: gate_bist(record);
        GATE_SWEEP: gate_sweep(record);
        GATE_RESET: begin
          gate_reset(record);
          record++;
        end
        default: begin
          send_record(record);
          drain();
        end
      endcase
      record++;
    end
    drain();
    check_counters();
  endtask

  // Start a step with port 0's credits withheld and wait until the front end has stopped
  task automatic stall_step(int record, string name);
    int waited;
    ctl_credit_on[0] = 1'b0;
    send_record(record);
    waited = 0;
    while (!(step_started[record] && cycle - front_last_edge >= STALL_SETTLED) && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    $display("%s: record %0d stalled at cycle %0d with %0d of %0d words issued, no front-end edge since cycle %0d", name,
             record, cycle, field(record, F_ISSUE_COUNT) - step_left[record], field(record, F_ISSUE_COUNT), front_last_edge);
    if (waited >= 5000) begin
      fail($sformatf("%s: the front end was still clocked 5000 cycles after the stalled step began", name));
    end
    if (step_left[record] == 0) begin
      fail($sformatf("%s: record %0d issued every word without credits, so it never stalled", name, record));
    end
  endtask

  // Beats offered at the gate's closing edges, and at the edges after them
  task automatic gate_close_beat(int record);
    paced_hits = '{0, 0};
    paced_misses = 0;
    paced_free = 0;
    seq_held_since = -1;
    seq_offer_next_skip = 1'b0;
    seq_paced = 1'b1;
    send_record(record);
    drain(40000);
    seq_paced = 1'b0;
    $display("close beat: %0d beats taken at a closing edge, %0d at the first skipped edge, %0d elsewhere, %0d offered unpaced",
             paced_hits[0], paced_hits[1], paced_misses, paced_free);
    if (paced_hits[0] == 0) begin
      fail("no sequence beat was taken at an edge at which the front end's gate closed");
    end
    if (paced_hits[1] == 0) begin
      fail("no sequence beat was taken at the first edge that the front end's gate skipped");
    end
  endtask

  // A step whose last descriptors leave long after the front end has stopped
  task automatic gate_tail(int record);
    ctl_drain_period = '{4, 4};
    send_record(record);
    drain(20000);
    ctl_drain_period = '{1, 1};
    $display("tail: %0d words of record %0d issued after the front end's last edge", tail_issues[record], record);
    if (tail_issues[record] < LIST_ROWS) begin
      fail($sformatf("only %0d words of record %0d issued with the front end stopped", tail_issues[record], record));
    end
  endtask

  // A commit taken while the front end is stopped keeps it clocked until the set applies between steps
  task automatic gate_commit(int record);
    logic [31:0] values [5];
    longint edges;
    stall_step(record, "commit");
    record_config(record + 1, F_CONFIG, values);
    commit_values(values);
    bank_time_check = field(record + 1, F_CONFIG + 3) < bank_time_check ? field(record + 1, F_CONFIG + 3) : bank_time_check;
    // The first edge may be counted before or after the wait starts
    edges = front_edges;
    wait_cycles(200);
    $display("commit: front end clocked at %0d of the 200 edges after the core took the set", front_edges - edges);
    if (front_edges - edges < 199) begin
      fail($sformatf("the front end was clocked at only %0d of 200 edges while a taken set waited", front_edges - edges));
    end
    if (step_left[record] == 0) begin
      fail("commit: the stalled step ended before the set was checked");
    end
    send_record(record + 1);
    ctl_credit_on[0] = 1'b1;
    drain();
    bank_time_check = field(record + 1, F_CONFIG + 3);
  endtask

  // A BIST request behind a stalled step, which runs once the step has issued
  task automatic gate_bist(int record);
    logic [31:0] status;
    logic [31:0] mask;
    longint table_enables;
    longint port1_enables;
    longint edge_seen;
    int polls;
    int waited;
    if (!macros_mapped) begin
      fail("BIST behind a stalled step needs the macro identification");
      return;
    end
    stall_step(record, "BIST");
    table_enables = kvpf_macro_probe::enables[macro_slot[0]] + kvpf_macro_probe::enables[macro_slot[1]];
    port1_enables = kvpf_macro_probe::enables[macro_slot[12]];
    apb_write(REG_CTRL, 32'h2);
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (!status[2] && polls < 500);
    if (!status[2]) begin
      fail("STATUS.BIST_BUSY never rose for a request behind a stalled step");
    end

    // The request alone does not clock the front end, and the run waits for the step
    edge_seen = front_last_edge;
    wait_cycles(300);
    if (front_last_edge != edge_seen) begin
      fail($sformatf("the front end was clocked at cycle %0d while a BIST request waited", front_last_edge));
    end
    if (kvpf_macro_probe::enables[macro_slot[0]] + kvpf_macro_probe::enables[macro_slot[1]] != table_enables
        || kvpf_macro_probe::enables[macro_slot[12]] != port1_enables) begin
      fail("BIST started while a stalled step was in flight");
    end

    // Return the credits and find the run's start from port 1's list macro
    ctl_credit_on[0] = 1'b1;
    waited = 0;
    while (kvpf_macro_probe::enables[macro_slot[12]] == port1_enables && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    $display("BIST behind a stalled step started at cycle %0d, %0d cycles after its last issue", cycle,
             cycle - step_end[record]);
    if (waited >= 20000) begin
      fail("BIST never started after the stalled step");
    end else if (step_left[record] != 0) begin
      fail($sformatf("BIST started with %0d words of the stalled step not issued", step_left[record]));
    end
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[2] && polls < 1000);
    note_bist_end(status);
    apb_read(REG_BIST_FAIL_MASK, mask);
    if (!status[3] || status[2] || status[4] || mask[13:0] !== 14'h0) begin
      fail($sformatf("BIST behind a stalled step: status %02h, mask %04h", status, mask));
    end

    // March C- enables each macro ten times a row and in no other cycle
    for (int slot = 0; slot < kvpf_macro_probe::attached; slot++) begin
      bist_enables[slot] += MARCH_ACCESSES * (kvpf_macro_probe::kind[slot] == kvpf_macro_probe::KIND_BITMAP ? BITMAP_ROWS
                                              : LIST_ROWS);
    end
  endtask

  // A sweep that falls due while the step's last pages wait for FIFO room
  // must clear its 128 rows at consecutive edges, with the front end stopping
  // right after it. The last 128 cycles with a bitmap enable are the sweep,
  // because it starts only once every test of the step has ended.
  task automatic gate_sweep(int record);
    longint sweep_first;
    longint sweep_last;
    int rows;
    bitmap_cycles.delete();
    bitmap_trace = 1'b1;
    stall_step(record, "sweep");
    bitmap_trace = 1'b0;
    rows = bitmap_cycles.size();
    sweep_first = rows >= SWEEP_ROWS ? bitmap_cycles[rows - SWEEP_ROWS] : -1;
    sweep_last = rows > 0 ? bitmap_cycles[rows - 1] : -1;
    $display("sweep: %0d cycles with a bitmap enable, the last %0d from cycle %0d to %0d, front end stopped after cycle %0d",
             rows, SWEEP_ROWS, sweep_first, sweep_last, front_last_edge);
    if (rows < SWEEP_ROWS) begin
      fail($sformatf("sweep: only %0d cycles with a bitmap enable before the stall settled", rows));
    end else if (sweep_last - sweep_first != SWEEP_ROWS - 1) begin
      fail($sformatf("sweep: its %0d rows took %0d cycles while the step's pages waited", SWEEP_ROWS, sweep_last - sweep_first + 1));
    end else if (front_last_edge > sweep_last + 8) begin
      fail($sformatf("sweep: the front end ran until cycle %0d after the sweep, so it did not wait for room", front_last_edge));
    end
    ctl_credit_on[0] = 1'b1;
    drain();
  endtask

  // A minimum-length core reset while the front end is stopped
  task automatic gate_reset(int record);
    realtime started;
    longint edges;
    stall_step(record, "core reset");
    edges = front_edges;
    started = $realtime + period_ns * 0.3;
    core_reset_begin();
    ctl_credit_on[0] = 1'b1;
    send_record(record + 1);
    core_reset_end(50.0, started);
    $display("core reset: front end clocked at %0d edges while core_rst_n was low", front_edges - edges);
    if (front_edges == edges) begin
      fail("the front end saw no edge during a core reset that fell while its gate was closed");
    end
    wait_alloc_ready(3000);
    drain();
  endtask

  // Core reset alone in mid-traffic, with counter reads while it is held
  task automatic test_reset_core();
    start_up();

    // Minimum-length reset in mid-step, then the table and the step again
    play(1, 3);
    drain();
    check_counters();
    ctl_drain_period = '{1, 1};

    // Long reset during allocator beats, with counter reads while it is held
    play(4, 4);
    fork
      play(5, 5);
      watch_core_reset();
    join
    play(6, records);
    drain();
    check_counters();
  endtask

  task automatic watch_core_reset();
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [31:0] status;
    realtime fell;
    wait (!core_rst_n);
    fell = $realtime;
    status = '0;
    while (!status[1] && !core_rst_n) begin
      apb_read(REG_STATUS, status);
    end
    $display("STATUS.CORE_RESET seen %0.1f ns after core_rst_n fell", $realtime - fell);
    if (!status[1]) begin
      fail("STATUS.CORE_RESET never high during a core reset");
    end
    apb_read(REG_ISSUED0, first_read);
    repeat (20) @(posedge pclk);
    apb_read(REG_ISSUED0, second_read);
    if (first_read !== second_read) begin
      fail("ISSUED0 changes during a core reset");
    end
  endtask

  // APB reset alone in mid-step and across commits
  task automatic test_reset_apb();
    logic [31:0] values [5];
    int matched;
    int allowed [$];
    gap_percent = 20;
    start_up();

    // Reset the registers while a step runs on a committed set
    play(1, 1);
    wait_issued(1, 100);
    check_mid_step(1, "APB");
    apb_reset_pulse(50.0);
    for (int i = 0; i < 5; i++) begin
      apb_expect(CONFIG_ADDR[i], CONFIG_RESET[i], CONFIG_MASK[i]);
    end

    // Write another set without commit: the next step keeps the running set
    record_config(3, F_CONFIG, values);
    for (int i = 0; i < 5; i++) begin
      apb_write(CONFIG_ADDR[i], values[i]);
      apb_regs[i] = values[i];
    end
    play(2, 2);
    drain();

    // Commit it: the set applies from the next step
    play(3, 4);

    // Two quick commits while a step runs, the second cancelled by the APB reset before it is sent
    wait_issued(4, 50);
    record_config(5, F_CONFIG, values);
    commit_values(values, 1'b0);
    apb_fast_writes('{REG_HASH, REG_CTRL}, '{field(6, F_CONFIG + 2), 32'h1});
    check_mid_step(4, "APB");
    apb_reset_pulse(50.0);
    apb_expect(REG_STATUS, 32'h0, 32'h1);
    bank_time_check = field(4, F_CONFIG + 3) < field(5, F_CONFIG + 3) ? field(4, F_CONFIG + 3) : field(5, F_CONFIG + 3);
    drain();
    allowed = '{5, 6};
    probe(5, allowed, matched);
    if (matched == 6) begin
      fail("the commit cancelled by the APB reset was applied");
    end
    bank_time_check = field(5, F_CONFIG + 3);

    // Commit, then reset the registers at once
    record_config(8, F_CONFIG, values);
    for (int i = 0; i < 5; i++) begin
      apb_write(CONFIG_ADDR[i], values[i]);
      apb_regs[i] = values[i];
    end
    apb_write(REG_CTRL, 32'h1);
    apb_reset_pulse(50.0);
    apb_expect(REG_STATUS, 32'h0, 32'h1);
    bank_time_check = field(7, F_CONFIG + 3) < field(8, F_CONFIG + 3) ? field(7, F_CONFIG + 3) : field(8, F_CONFIG + 3);
    allowed = '{7, 8};
    probe(7, allowed, matched);
    $display("commit before the APB reset was %s", matched == 8 ? "taken" : "cancelled");
    play(9, records);
    drain();
    check_counters();
  endtask

  // Writes in consecutive transfers with no idle cycle between them
  task automatic apb_fast_writes(logic [11:0] addrs [2], logic [31:0] data [2]);
    for (int i = 0; i < 2; i++) begin
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b1;
      apb_paddr <= addrs[i];
      apb_pwdata <= data[i];
      @(posedge pclk);
      apb_penable <= 1'b1;
      @(posedge pclk);
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
        fail($sformatf("back-to-back write to %03h: pready %0b, pslverr %0b", addrs[i], apb_pready, apb_pslverr));
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // APB reset pulse, then a transfer in the first cycle after it ends
  task automatic apb_reset_pulse(real low_ns);
    logic [31:0] data;
    #(1.3);
    presetn = 1'b0;
    apb_reset_window = 1'b1;
    #(low_ns);
    presetn = 1'b1;
    for (int i = 0; i < 5; i++) begin
      apb_regs[i] = CONFIG_RESET[i];
    end
    apb_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h right after the APB reset", data));
    end
    apb_reset_window = 1'b0;
  endtask

  // Minimum-length resets swept over a configuration transfer
  task automatic test_reset_sweep();
    logic [31:0] old_values [5];
    logic [31:0] new_values [5];
    int matched;
    int allowed [$];
    int iteration;
    int cancelled;
    int taken;
    real offset;
    cancelled = 0;
    taken = 0;
    start_up();
    play(1, 1);
    drain();
    record_config(2, F_CONFIG, old_values);
    record_config(3, F_CONFIG, new_values);
    iteration = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (offset = 0.0; offset < 60.0; offset += 1.5) begin
        iteration++;
        for (int i = 0; i < 5; i++) begin
          apb_write(CONFIG_ADDR[i], new_values[i]);
          apb_regs[i] = new_values[i];
        end
        apb_write(REG_CTRL, 32'h1);
        sweep_resets(kind, offset, iteration);
        wait_alloc_ready(3000);
        bank_time_check = int'(old_values[3]) < int'(new_values[3]) ? int'(old_values[3]) : int'(new_values[3]);
        if (kind == 0) begin
          allowed = '{3};
        end else if (kind == 1) begin
          allowed = '{2, 3};
        end else begin
          allowed = '{4};
        end
        probe(2, allowed, matched);
        cancelled += (kind == 1 && matched == 2) ? 1 : 0;
        taken += (kind == 1 && matched == 3) ? 1 : 0;
        if (matched < 0) begin
          $display("  reset kind %0d at %0.1f ns after the commit", kind, offset);
        end
        commit_values(old_values);
        bank_time_check = int'(old_values[3]);
      end
    end
    $display("%0d reset sweep iterations, APB resets alone: %0d commits cancelled, %0d taken", iteration, cancelled, taken);
  endtask

  // Core, APB or both resets, 50 ns each, started offset ns after the commit's access phase
  task automatic sweep_resets(int kind, real offset, int iteration);
    real gap;
    #(offset);
    gap = (iteration % 8) * 1.1;
    if (kind == 1) begin
      presetn = 1'b0;
      apb_reset_window = 1'b1;
      #(50.0);
      presetn = 1'b1;
      for (int i = 0; i < 5; i++) begin
        apb_regs[i] = CONFIG_RESET[i];
      end
    end else begin
      fork
        begin
          core_reset_pulse(50.0);
        end
        begin
          if (kind == 2) begin
            #(period_ns * 0.3);
            if (iteration % 2) begin
              #(gap);
            end
            presetn = 1'b0;
            apb_reset_window = 1'b1;
            #(50.0 + (iteration % 2 ? 0.0 : gap));
            presetn = 1'b1;
            for (int i = 0; i < 5; i++) begin
              apb_regs[i] = CONFIG_RESET[i];
            end
          end
        end
      join
    end
    repeat (8) @(posedge pclk);
    apb_reset_window = 1'b0;
  endtask

  // Throttled and withheld credits, and a core reset with descriptors outstanding
  task automatic test_credits();
    int record;
    longint issued_before [2];
    ctl_depth = '{8, 8};
    start_up();

    // One credit every four cycles
    ctl_drain_period = '{4, 4};
    play(1, 1);
    drain(20000);

    // Withheld credits, then one at a time
    ctl_drain_period = '{1, 1};
    ctl_credit_on = '{1'b0, 1'b0};
    send_record(2);
    wait_cycles(300);
    for (int i = 0; i < 8; i++) begin
      ctl_single[i % 2] = 1'b1;
      wait_cycles(12);
      if (single_edge[i % 2] >= 0) begin
        fail("single credit still pending");
      end
      wait_cycles(40);
    end
    ctl_credit_on = '{1'b1, 1'b1};
    drain();
    $display("single credit to issue: %0d edges at most", single_worst);

    // Core reset with 0 to 8 descriptors outstanding
    ctl_drain_period = '{0, 0};
    record = 3;
    for (int outstanding = 0; outstanding <= 8; outstanding++) begin
      drain();
      if (outstanding > 0) begin
        send_record(record);
        record++;
        drain();
      end
      wait_cycles(30);
      if (ctl_held[0] != outstanding || ctl_held[1] != outstanding) begin
        fail($sformatf("controller holds %0d and %0d, expected %0d", ctl_held[0], ctl_held[1], outstanding));
      end
      core_reset_pulse(50.0 + 20.0 * outstanding);
      issued_before = issued_total;
      send_record(record);
      wait_cycles(600);
      for (int port = 0; port < 2; port++) begin
        if (issued_total[port] - issued_before[port] != 8) begin
          fail($sformatf("port %0d issued %0d after the reset with 8 credits", port, issued_total[port] - issued_before[port]));
        end
      end
      ctl_drain_period = '{1, 1};
      drain();
      wait_cycles(40);
      ctl_drain_period = '{0, 0};
      record++;
    end
    ctl_drain_period = '{1, 1};
  endtask

  // A commit made with the stream open between steps, while two one-beat steps
  // are offered from a set number of cycles after the pclk edge before the
  // commit's transfer. The first step may run on the old set or the new one,
  // and the next step runs on the new set.
  task automatic commit_offer(int record, output int matched);
    int next;
    int sets [$];
    int following [$];
    logic [31:0] values [5];
    longint reference;
    string outcome;
    next = record + 2;
    sets = '{record, record + 1};
    following = '{next};
    add_budget(sets);
    push_alloc(record);
    wait_stream_open(record);
    wait_cycles(32);

    // Write the new set, then arm the next step behind the first
    record_config(record + 1, F_CONFIG, values);
    for (int i = 0; i < 5; i++) begin
      if (apb_regs[i] !== values[i]) begin
        apb_write(CONFIG_ADDR[i], values[i]);
        apb_regs[i] = values[i];
      end
    end
    bank_time_check = field(record, F_CONFIG + 3) < field(record + 1, F_CONFIG + 3) ? field(record, F_CONFIG + 3)
                                                                                     : field(record + 1, F_CONFIG + 3);
    arm(next);
    add_budget(following);
    push_alloc(next);

    // Commit and offer the beats, collecting the first step's words by its sequence
    probe_words.delete();
    probe_seq_id = int'(seq_mem[field(record, F_SEQ_FIRST)][15:0]);
    probe_collect = 1'b1;
    @(posedge pclk);
    reference = cycle;
    fork
      apb_write(REG_CTRL, 32'h1);
      begin
        wait_cycles(field(record, F_PARAM));
        queue_seq(record);
        queue_seq(next);
      end
    join
    wait_sent();
    drain();
    while (cycle - last_issue_cycle < 300) begin
      @(negedge core_clk);
    end
    probe_collect = 1'b0;
    probe_seq_id = -1;
    matched = -1;
    foreach (sets[i]) begin
      if (same_words(sets[i])) begin
        matched = sets[i];
      end
    end
    outcome = matched == record ? "the old set" : matched == record + 1 ? "the new set" : "neither set";
    $display("commit offer record %0d: beats offered from %0d cycles after the commit's pclk edge, first taken %0d after it, ran on %s",
             record, field(record, F_PARAM), step_start[record] - reference, outcome);
    if (matched < 0) begin
      fail($sformatf("the step offered with a commit issued %0d words that match neither the old nor the new set",
                     probe_words.size()));
    end else begin
      add_counters(matched);
    end
    bank_time_check = field(record + 1, F_CONFIG + 3);
  endtask

  task automatic play_commit_offers(int first);
    int matched;
    int old_set;
    int new_set;
    old_set = 0;
    new_set = 0;
    for (int record = first; record + 2 <= records; record += 3) begin
      commit_offer(record, matched);
      old_set += int'(matched == record);
      new_set += int'(matched == record + 1);
    end
    $display("commit offers: the first step ran on the old set in %0d and on the new set in %0d", old_set, new_set);
    if (old_set == 0 || new_set == 0) begin
      fail("the commit offers do not cover both a step taken before the commit and one held back by it");
    end
  endtask

  function automatic int first_flagged(int flag);
    for (int record = 1; record <= records; record++) begin
      if (field(record, F_FLAGS) & flag) begin
        return record;
      end
    end
    return records + 1;
  endfunction

  // Registers, pslverr, commits and counters
  task automatic test_apb();
    int first_offer;
    logic [31:0] data;
    logic [31:0] counters [5];
    logic [11:0] bad [6];
    logic [11:0] counter_addr [5];
    start_up();
    wait_cycles(2000);

    // Reset values
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_STATUS, 32'h0, 32'h1F);
    for (int i = 0; i < 5; i++) begin
      apb_expect(CONFIG_ADDR[i], CONFIG_RESET[i], CONFIG_MASK[i]);
    end
    counter_addr = '{REG_STEPS, REG_ISSUED0, REG_ISSUED1, REG_DUPLICATES, REG_DROPPED};
    for (int i = 0; i < 5; i++) begin
      apb_expect(counter_addr[i], 32'h0);
    end
    apb_expect(REG_BIST_FAIL_MASK, 32'h0, 32'h3FFF);

    // Read and write every configuration register
    for (int i = 0; i < 5; i++) begin
      apb_write(CONFIG_ADDR[i], 32'hFFFFFFFF);
      apb_expect(CONFIG_ADDR[i], CONFIG_MASK[i], CONFIG_MASK[i]);
      apb_write(CONFIG_ADDR[i], 32'h0);
      apb_expect(CONFIG_ADDR[i], 32'h0, CONFIG_MASK[i]);
      apb_write(CONFIG_ADDR[i], 32'h5A5A5A5A);
      apb_expect(CONFIG_ADDR[i], 32'h5A5A5A5A, CONFIG_MASK[i]);
    end

    // Address bits 1:0 are ignored
    apb_expect(REG_ID | 12'h3, ID_VALUE);
    apb_write(REG_PAGE_SHIFT | 12'h1, 32'h7);
    apb_expect(REG_PAGE_SHIFT, 32'h7, CONFIG_MASK[1]);
    for (int i = 0; i < 5; i++) begin
      apb_write(CONFIG_ADDR[i], CONFIG_RESET[i]);
    end

    // Errors on read-only registers and unlisted addresses
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_STATUS, 32'hFFFFFFFF, 1'b1);
    apb_write(REG_BIST_FAIL_MASK, 32'hFFFFFFFF, 1'b1);
    for (int i = 0; i < 5; i++) begin
      apb_write(counter_addr[i], 32'h12345678, 1'b1);
      apb_expect(counter_addr[i], 32'h0);
    end
    bad = '{12'h00C, 12'h024, 12'h03C, 12'h058, 12'h100, 12'hFFC};
    for (int i = 0; i < 6; i++) begin
      apb_write(bad[i], 32'hFFFFFFFF, 1'b1);
      apb_read(bad[i], data, 1'b1);
      if (data !== 32'h0) begin
        fail($sformatf("unlisted address %03h reads %08h", bad[i], data));
      end
    end
    for (int i = 0; i < 5; i++) begin
      apb_expect(CONFIG_ADDR[i], CONFIG_RESET[i], CONFIG_MASK[i]);
    end

    // Abandoned write: the next transfer writes its data to the abandoned register
    apb_abandon(1'b1, REG_BANK_TIME, 32'h11);
    apb_after_abandon(1'b1, REG_HASH, 32'h0000002A, 32'h0, 1'b0);
    apb_expect(REG_BANK_TIME, 32'h2A, CONFIG_MASK[3]);
    apb_expect(REG_HASH, CONFIG_RESET[2], CONFIG_MASK[2]);

    // Abandoned read: the next transfer returns the abandoned register and writes nothing
    apb_abandon(1'b0, REG_ID, 32'h0);
    apb_after_abandon(1'b1, REG_POOL_SIZE, 32'h1234, ID_VALUE, 1'b0);
    apb_expect(REG_POOL_SIZE, CONFIG_RESET[0], CONFIG_MASK[0]);

    // A read after an abandoned write writes its own data and returns 0
    apb_abandon(1'b1, REG_POOL_SIZE, 32'h5555);
    apb_after_abandon(1'b0, REG_PAGE_SHIFT, 32'h777, 32'h0, 1'b0);
    apb_expect(REG_POOL_SIZE, 32'h777, CONFIG_MASK[0]);
    apb_expect(REG_PAGE_SHIFT, CONFIG_RESET[1], CONFIG_MASK[1]);

    // An APB reset clears an abandoned setup phase
    apb_abandon(1'b1, REG_BANK_TIME, 32'h11);
    apb_reset_pulse(50.0);
    apb_write(REG_HASH, 32'h2A);
    apb_expect(REG_HASH, 32'h2A, CONFIG_MASK[2]);
    apb_expect(REG_BANK_TIME, CONFIG_RESET[3], CONFIG_MASK[3]);

    // Restore the reset values for the steps
    for (int i = 0; i < 5; i++) begin
      apb_write(CONFIG_ADDR[i], CONFIG_RESET[i]);
      apb_expect(CONFIG_ADDR[i], CONFIG_RESET[i], CONFIG_MASK[i]);
    end

    // Commits during traffic apply between steps, and the last commit wins
    first_offer = first_flagged(FLAG_OFFER);
    play(1, first_offer - 1);
    drain();
    check_counters();

    // Commits made with the stream open between steps while beats are offered
    play_commit_offers(first_offer);
    check_counters();

    // Counter reads while the core is held in reset
    for (int i = 0; i < 5; i++) begin
      apb_read(counter_addr[i], counters[i]);
    end
    fork
      core_reset_pulse(2000.0);
      begin
        wait (!core_rst_n);
        repeat (20) @(posedge pclk);
        for (int i = 0; i < 5; i++) begin
          apb_expect(counter_addr[i], counters[i]);
        end
        apb_expect(REG_STATUS, 32'h2, 32'h2);
      end
    join
    wait_cycles(1500);
    for (int i = 0; i < 5; i++) begin
      apb_expect(counter_addr[i], 32'h0);
    end
    apb_expect(REG_STATUS, 32'h0, 32'h2);
  endtask

  // Wait until a record's allocator beats are taken and the sequence stream is open between steps
  task automatic wait_stream_open(int record);
    int waited;
    waited = 0;
    while (!(streams_idle() && seq_tready) && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!seq_tready) begin
      fail($sformatf("seq_tready still low 3000 cycles after the alloc_tlast beat of record %0d", record));
    end
  endtask

  // Two one-beat steps offered from a BIST request on, the first beat a set
  // number of cycles after the pclk edge before the request's transfer.
  // After the run the allocator sends the table of the first step not yet
  // taken, as a system would, so a step taken during the run reads the wrong
  // table.
  task automatic bist_offer(int record, output bit ran_before);
    int next;
    int allowed [$];
    int polls;
    int waited;
    longint reference;
    logic [31:0] status;
    next = record + 1;
    allowed = '{record};
    add_budget(allowed);
    allowed = '{next};
    add_budget(allowed);
    arm(record);
    arm(next);
    push_alloc(record);
    wait_stream_open(record);
    wait_cycles(32);

    // Request the run and watch it end, while the beats are offered
    @(posedge pclk);
    reference = cycle;
    fork
      begin
        apb_write(REG_CTRL, 32'h2);
        polls = 0;
        do begin
          apb_read(REG_STATUS, status);
          polls++;
        end while (!status[2] && polls < 500);
        if (!status[2]) begin
          fail("STATUS.BIST_BUSY never rose");
        end
        polls = 0;
        do begin
          apb_read(REG_STATUS, status);
          polls++;
        end while (status[2] && polls < 1000);
        if (status[2] || !status[3] || status[4]) begin
          fail($sformatf("BIST status %02h after the run", status));
        end
        note_bist_end(status);

        // A step taken by now must have run before BIST
        ran_before = step_started[record];
        for (int taken = record; taken <= next; taken++) begin
          if (step_started[taken] && step_left[taken] != 0) begin
            fail($sformatf("record %0d: first beat taken before BIST was seen to end, %0d of its words not issued by then",
                           taken, step_left[taken]));
          end
        end
      end
      begin
        wait_cycles(field(record, F_PARAM));
        queue_seq(record);
        queue_seq(next);
      end
    join
    $display("BIST offer record %0d: beats offered from %0d cycles after the request's pclk edge, first taken %s", record,
             field(record, F_PARAM), ran_before ? $sformatf("%0d cycles after it", step_start[record] - reference)
                                                : "after the run");

    // Send the table of the first step not yet taken, then the next one's
    if (!ran_before) begin
      allowed = '{record};
      add_budget(allowed);
      push_alloc(record);
      waited = 0;
      while (!step_started[record] && waited < 3000) begin
        @(negedge core_clk);
        waited++;
      end
      if (!step_started[record]) begin
        fail($sformatf("record %0d not taken 3000 cycles after its table was sent again", record));
      end
    end
    push_alloc(next);
    drain();

    // March C- enables each macro ten times a row and in no other cycle
    for (int slot = 0; slot < kvpf_macro_probe::attached; slot++) begin
      bist_enables[slot] += MARCH_ACCESSES * (kvpf_macro_probe::kind[slot] == kvpf_macro_probe::KIND_BITMAP ? BITMAP_ROWS
                                              : LIST_ROWS);
    end
  endtask

  // The BIST offers at the head of the case, from a core reset on
  task automatic play_bist_offers(output int last);
    int earlier;
    int held;
    bit ran_before;
    earlier = 0;
    held = 0;
    last = 0;
    for (int record = 1; record < records && (field(record, F_FLAGS) & FLAG_OFFER); record += 2) begin
      bist_offer(record, ran_before);
      earlier += int'(ran_before);
      held += int'(!ran_before);
      last = record + 1;
    end
    $display("BIST offers: the first step ran before the run in %0d and after it in %0d", earlier, held);
    if (earlier == 0 || held == 0) begin
      fail("the BIST offers do not cover both a step taken before the run and one held back by it");
    end
  endtask

  // BIST in idle and during a step, each followed by the table sent again
  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] mask;
    int base;
    start_up();

    // Beats offered while a BIST request waits and runs
    play_bist_offers(base);

    play(base + 1, base + 1);
    drain();
    bist_expect(16'h0, 1'b0);
    send_record(base + 2);
    drain();

    // Ask for BIST while a step runs: it starts after the step has issued
    send_record(base + 3);
    wait (step_started[base + 3]);
    $display("BIST requested at cycle %0d, %0d words of the running step not yet issued", cycle, step_left[base + 3]);
    bist_run(16'h0, status, mask);
    if (step_left[base + 3] != 0) begin
      fail($sformatf("%0d words of the step before BIST were not issued", step_left[base + 3]));
    end
    if (status[4] || mask[13:0] !== 14'h0) begin
      fail($sformatf("BIST fails with no fault: status %02h, mask %04h", status, mask));
    end
    send_record(base + 4);
    drain();

    // Identify the macros with coded faults
    map_macros();
    send_record(base + 5);
    drain();
    check_counters();
  endtask

  // Isolated steps from the reset configuration against the drain bound. The
  // record's param holds the step's shared references.
  task automatic test_drain();
    int worst;
    real worst_slack;
    real bound;
    real slack;
    longint cycles;
    ctl_depth = '{64, 64};
    start_up();

    // Run each step alone, with every bank free
    for (int record = 1; record <= records; record++) begin
      drain();
      wait_cycles(100);
      send_record(record);
    end
    drain();
    check_counters();

    // Report each step, then the worst
    worst = -1;
    worst_slack = 1.0e9;
    for (int record = 1; record <= records; record++) begin
      cycles = step_end[record] - step_start[record];
      bound = 0.6 * field(record, F_ISSUE_COUNT) + 300.0;
      slack = bound - real'(cycles);
      $display("drain record %0d: %0d pages, %0d shared references, %0d cycles, bound %0.1f, slack %0.1f", record,
               field(record, F_ISSUE_COUNT), field(record, F_PARAM), cycles, bound, slack);
      if (slack < 0.0) begin
        fail($sformatf("drain record %0d takes %0d cycles for %0d pages, over 0.6N+300", record, cycles,
                       field(record, F_ISSUE_COUNT)));
      end
      if (slack < worst_slack) begin
        worst_slack = slack;
        worst = record;
      end
    end
    $display("drain worst case: record %0d, %0d pages, %0d shared references, %0d cycles, slack %0.1f", worst,
             field(worst, F_ISSUE_COUNT), field(worst, F_PARAM), step_end[worst] - step_start[worst], worst_slack);
  endtask

  // Generic run of every record, with gaps in both streams
  task automatic test_records();
    gap_percent = 25;
    start_up();
    play(1, records);
    drain();
    check_counters();
  endtask

  // Issue latency of the latency records: a port's first descriptor of a step
  // that follows a drained block, and every page to a free bank within L plus
  // the pages that the record counts
  function automatic void check_latency();
    int expected;
    int flags;
    int limit;
    for (int record = 1; record <= records; record++) begin
      flags = field(record, F_FLAGS);
      if (!(flags & FLAG_LATENCY)) begin
        continue;
      end
      limit = ISSUE_LATENCY + field(record, F_PARAM) + PAGE_SLACK;
      for (int port = 0; port < 2; port++) begin
        expected = field(record, port == 0 ? F_ISSUED0 : F_ISSUED1) - field(record, F_HELD);
        $display("latency record %0d port %0d: first issue after %0d cycles, %0d of %0d pages within %0d, last after %0d",
                 record, port, first_issue[record][port], issued_in_time[record][port], expected, limit,
                 last_issue[record][port]);
        if (!step_armed[record] || first_issue[record][port] < 0) begin
          fail($sformatf("latency record %0d issued nothing on port %0d", record, port));
          continue;
        end
        if ((flags & FLAG_LATENCY_FIRST) && first_issue[record][port] > FIRST_ISSUE_LATENCY) begin
          fail($sformatf("record %0d port %0d: first descriptor %0d cycles after the step's first beat, over %0d", record,
                         port, first_issue[record][port], FIRST_ISSUE_LATENCY));
        end
        if (issued_in_time[record][port] < expected) begin
          fail($sformatf("record %0d port %0d: %0d of %0d pages to free banks issued within %0d cycles", record, port,
                         issued_in_time[record][port], expected, limit));
        end
      end
    end
  endfunction

  // Pages to free banks behind a full window: the record's busy bank takes
  // every entry but one, so each issue of a free-bank page lets in the next
  function automatic void check_refill();
    int expected;
    for (int record = 1; record <= records; record++) begin
      if (!(field(record, F_FLAGS) & FLAG_REFILL)) begin
        continue;
      end
      for (int port = 0; port < 2; port++) begin
        expected = field(record, port == 0 ? F_ISSUED0 : F_ISSUED1) - field(record, F_PARAM);
        $display("refill record %0d port %0d: %0d pages to free banks, at most %0d cycles apart", record, port,
                 refill_count[port], refill_worst[port]);
        if (refill_count[port] != expected) begin
          fail($sformatf("refill record %0d port %0d: %0d pages to free banks issued, expected %0d", record, port,
                         refill_count[port], expected));
        end
        if (refill_worst[port] > REFILL_CYCLES) begin
          fail($sformatf("refill record %0d port %0d: pages to free banks %0d cycles apart behind a full window", record,
                         port, refill_worst[port]));
        end
      end
    end
  endfunction

  // Chip enables outside BIST against the budgets of the steps sent: each
  // block-table and bitmap macro alone and the lists of a port together, or
  // each kind as a whole without the BIST identification. A bitmap bank may
  // also take one enable per core edge in reset. The other macros' enables in
  // the edges before a core reset reaches the logic are left out.
  function automatic int budget_group(int macro);
    if (!macros_mapped) begin
      return macro < 2 ? 0 : macro < 10 ? 2 : 10;
    end
    return macro < 10 ? macro : macro < 12 ? 10 : 12;
  endfunction

  function automatic void check_macro_enables();
    longint used [MACROS];
    longint allowed [MACROS];
    longint entry;
    int slot;
    int group;
    if (kvpf_macro_probe::attached != MACROS) begin
      fail($sformatf("%0d macro models attached, expected %0d", kvpf_macro_probe::attached, MACROS));
      return;
    end
    entry = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      used[macro] = 0;
      allowed[macro] = 0;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      allowed[budget_group(macro)] += macro_budget[macro];
      if (macro >= 2 && macro < 10) begin
        allowed[budget_group(macro)] += reset_held_edges;
      end
      if (macros_mapped) begin
        slot = macro_slot[macro];
        group = budget_group(macro);
      end else begin
        slot = macro;
        group = kvpf_macro_probe::kind[slot] == kvpf_macro_probe::KIND_TABLE ? 0
              : kvpf_macro_probe::kind[slot] == kvpf_macro_probe::KIND_BITMAP ? 2 : 10;
      end
      used[group] += kvpf_macro_probe::enables[slot] - bist_enables[slot];
      if (kvpf_macro_probe::kind[slot] != kvpf_macro_probe::KIND_BITMAP) begin
        used[group] -= kvpf_macro_probe::entry_enables[slot];
        entry += kvpf_macro_probe::entry_enables[slot];
      end
    end
    $display("%0d block-table and list macro enables before a core reset reached the logic", entry);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (budget_group(macro) == macro) begin
        $display("macro group from %0d: %0d enables outside BIST, budget %0d", macro, used[macro], allowed[macro]);
        if (used[macro] > allowed[macro]) begin
          fail($sformatf("macro group from %0d: %0d enables, over the budget of %0d", macro, used[macro], allowed[macro]));
        end
      end
    end
  endfunction

  // Watchdog
  initial begin
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.0f us in test %s", watchdog_us, test);
    $finish;
  end

  // Run the test named by +test
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $readmemh({"tests/cases/", test, "_steps.hex"}, record_mem);
    $readmemh({"tests/cases/", test, "_alloc.hex"}, alloc_mem);
    $readmemh({"tests/cases/", test, "_seq.hex"}, seq_mem);
    $readmemh({"tests/cases/", test, "_issue.hex"}, issue_mem);
    $readmemh({"tests/cases/", test, "_budget.hex"}, budget_mem);
    records = field(0, 0);
    if (records < 1 || records >= MAX_RECORDS) begin
      $display("BENCH FAIL: no records read for test %s", test);
      $finish;
    end
    $display("test %s: %0d records, core_clk %0.3f ns", test, records, period_ns);
    case (test)
      "workload": test_workload();
      "idle": test_idle();
      "half": test_half();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_sweep": test_reset_sweep();
      "credits": test_credits();
      "apb": test_apb();
      "bist": test_bist();
      "drain": test_drain();
      default: test_records();
    endcase
    if (words_left > 0) begin
      fail($sformatf("%0d expected words never issued", words_left));
      report_missing();
    end
    check_latency();
    check_refill();
    check_macro_enables();
    if (late_reset_outputs > 0) begin
      $display("outputs high after the third edge of a core reset in %0d cycles", late_reset_outputs);
    end
    $display("issued %0d on port 0 and %0d on port 1 in %0d cycles", issued_total[0], issued_total[1], cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
