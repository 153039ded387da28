`timescale 1ns / 1ps

// Four-state reset check

module kvpf_xprop_tb;

  localparam real CORE_HALF_NS = 0.5;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real RESET_MIN_NS = 50.0;

  // Core outputs reach their reset values at the fourth core_clk edge after
  // core_rst_n falls: two edges through the retiming flops, one into the
  // synchronous resets and the port gate enables, and one gated edge for
  // issN_valid. One more edge covers a fall inside an edge's setup window.
  localparam int CORE_ENTRY_EDGES = 5;

  // APB outputs reach their reset values at the third pclk edge after
  // presetn falls, plus one edge for the setup window.
  localparam int APB_ENTRY_EDGES = 4;

  localparam logic [31:0] ID_VALUE = 32'h4B565046;

  logic         core_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         core_rst_n;
  logic         presetn;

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
  logic         iss0_credit = 1'b0;
  logic         iss1_valid;
  logic [71:0]  iss1_data;
  logic         iss1_credit = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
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
    .iss0_credit(iss0_credit),
    .iss1_valid(iss1_valid),
    .iss1_data(iss1_data),
    .iss1_credit(iss1_credit),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real pclk_phase_ns;

  always #(CORE_HALF_NS) core_clk = !core_clk;

  initial begin
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) begin
      pclk_phase_ns = 3.37;
    end
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // Checker state
  logic core_check = 1'b0;
  logic apb_check = 1'b0;
  logic core_in_reset = 1'b0;
  logic apb_in_reset = 1'b0;
  int   core_unknown;
  int   apb_unknown;
  int   valid_high;
  int   ready_in_reset;
  int   pready_in_reset;
  int   samples;
  int   unknown_unchecked;
  real  ready_at;
  int   reports;
  int   passed = 0;
  int   failed = 0;
  real  known_at [0:6];

  task automatic clear_counts();
    core_unknown = 0;
    apb_unknown = 0;
    valid_high = 0;
    ready_in_reset = 0;
    pready_in_reset = 0;
    samples = 0;
    reports = 0;
    unknown_unchecked = 0;
    ready_at = -1.0;
  endtask

  task automatic verdict(input string name, input int errors, input string detail);
    if (errors == 0) begin
      passed++;
      $display("PASS %s (%s)", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors (%s)", name, errors, detail);
    end
  endtask

  function automatic logic unknown(input logic [7:0] value);
    return ^value === 1'bx;
  endfunction

  // Sample the outputs between the edges of both clocks
  always @(negedge core_clk) begin
    samples++;
    if (core_check) begin
      if (unknown(seq_tready) || unknown(alloc_tready) || unknown(iss0_valid) || unknown(iss1_valid) || unknown(scan_out)) begin
        core_unknown++;
        if (reports < 8) begin
          reports++;
          $display("  %0.3f ns: unknown core output seq_tready=%b alloc_tready=%b iss0_valid=%b iss1_valid=%b scan_out=%b",
                   $realtime, seq_tready, alloc_tready, iss0_valid, iss1_valid, scan_out);
        end
      end
      if (iss0_valid !== 1'b0 || iss1_valid !== 1'b0) begin
        valid_high++;
      end
    end
    if (apb_check) begin
      if (unknown(apb_pready) || unknown(apb_pslverr)) begin
        apb_unknown++;
        if (reports < 8) begin
          reports++;
          $display("  %0.3f ns: unknown APB output apb_pready=%b apb_pslverr=%b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
    if ((!core_check && (unknown(seq_tready) || unknown(alloc_tready) || unknown(iss0_valid) || unknown(iss1_valid)))
        || (!apb_check && (unknown(apb_pready) || unknown(apb_pslverr)))) begin
      unknown_unchecked++;
    end
    if (ready_at < 0.0 && core_rst_n === 1'b1 && alloc_tready === 1'b1) begin
      ready_at = $realtime;
    end
    if (core_in_reset && (seq_tready !== 1'b0 || alloc_tready !== 1'b0)) begin
      ready_in_reset++;
    end
    if (apb_in_reset && apb_pready !== 1'b0) begin
      pready_in_reset++;
    end
  end

  // Record when each output first leaves X in the start from X
  initial begin
    for (int i = 0; i < 7; i++) begin
      known_at[i] = -1.0;
    end
  end

  always @(negedge core_clk) begin
    if (known_at[0] < 0.0 && !unknown(seq_tready)) known_at[0] = $realtime;
    if (known_at[1] < 0.0 && !unknown(alloc_tready)) known_at[1] = $realtime;
    if (known_at[2] < 0.0 && !unknown(iss0_valid)) known_at[2] = $realtime;
    if (known_at[3] < 0.0 && !unknown(iss1_valid)) known_at[3] = $realtime;
    if (known_at[4] < 0.0 && !unknown(apb_pready)) known_at[4] = $realtime;
    if (known_at[5] < 0.0 && !unknown(apb_pslverr)) known_at[5] = $realtime;
    if (known_at[6] < 0.0 && !unknown(scan_out)) known_at[6] = $realtime;
  end

  // APB read, checked for data and error
  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expected, input logic expected_error, output int errors);
    int waits;
    errors = 0;
    waits = 0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 16) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1) begin
      $display("  read of 0x%03h got no pready", addr);
      errors++;
    end else if (apb_pslverr !== expected_error || (!expected_error && apb_prdata !== expected)) begin
      $display("  read of 0x%03h returned 0x%08h pslverr=%b", addr, apb_prdata, apb_pslverr);
      errors++;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Load unknowns into the output and gate-enable registers. They stay
  // unknown until a reset or new data overwrites them.
  task automatic scramble_core();
    force dut.u_seq_in.s_tready = 1'bx;
    force dut.u_seq_in.stopped = 1'bx;
    force dut.u_seq_in.head_valid = 1'bx;
    force dut.u_alloc_in.s_tready = 1'bx;
    force dut.u_alloc_in.stopped = 1'bx;
    force dut.u_alloc_in.head_valid = 1'bx;
    force dut.u_issue0.iss_valid = 1'bx;
    force dut.u_issue1.iss_valid = 1'bx;
    force dut.u_gate_ctrl.front_en = 1'bx;
    force dut.u_gate_ctrl.port_en = 2'bxx;
    force dut.u_gate_ctrl.bist_en = 1'bx;
    force dut.u_core_reset_sync.hold_n = 2'bxx;
    #0.1;
    release dut.u_seq_in.s_tready;
    release dut.u_seq_in.stopped;
    release dut.u_seq_in.head_valid;
    release dut.u_alloc_in.s_tready;
    release dut.u_alloc_in.stopped;
    release dut.u_alloc_in.head_valid;
    release dut.u_issue0.iss_valid;
    release dut.u_issue1.iss_valid;
    release dut.u_gate_ctrl.front_en;
    release dut.u_gate_ctrl.port_en;
    release dut.u_gate_ctrl.bist_en;
    release dut.u_core_reset_sync.hold_n;
  endtask

  task automatic scramble_apb();
    force dut.u_apb.pready = 1'bx;
    force dut.u_apb.pslverr = 1'bx;
    force dut.u_apb_reset_sync.hold_n = 2'bxx;
    #0.1;
    release dut.u_apb.pready;
    release dut.u_apb.pslverr;
    release dut.u_apb_reset_sync.hold_n;
  endtask

  // Open each domain's checks once its reset has had time to take hold
  task automatic arm_core_check();
    repeat (CORE_ENTRY_EDGES) @(posedge core_clk);
    #0.1;
    core_check = 1'b1;
    core_in_reset = !core_rst_n;
  endtask

  task automatic arm_apb_check();
    repeat (APB_ENTRY_EDGES) @(posedge pclk);
    #0.1;
    apb_check = 1'b1;
    apb_in_reset = !presetn;
  endtask

  // Check one phase and the APB path after it
  task automatic finish_phase(input string name, input int cycles, input logic core_was_reset);
    int read_errors;
    int error_errors;
    string detail;
    repeat (cycles) @(posedge core_clk);
    apb_read(12'h000, ID_VALUE, 1'b0, read_errors);
    apb_read(12'hffc, 32'h0, 1'b1, error_errors);
    repeat (20) @(posedge core_clk);
    $sformat(detail, "%0d samples up to %0.1f ns", samples, $realtime);
    verdict({name, " core outputs known"}, core_unknown, detail);
    verdict({name, " APB outputs known"}, apb_unknown, detail);
    verdict({name, " issue valid low"}, valid_high, "no credit was sent");
    verdict({name, " tready low in reset"}, ready_in_reset, "seq_tready and alloc_tready");
    verdict({name, " pready low in reset"}, pready_in_reset, "apb_pready");
    verdict({name, " APB reads"}, read_errors + error_errors, "ID and an unlisted address");
    if (core_was_reset) begin
      $sformat(detail, "first high at %0.1f ns", ready_at);
      verdict({name, " alloc_tready rises"}, ready_at < 0.0, detail);
    end
    $display("  unknown samples before the resets took hold: %0d", unknown_unchecked);
    clear_counts();
  endtask

  // Reset phases
  real reset_ns;
  real start;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = RESET_MIN_NS;
    end
    clear_counts();

    // Start from unknown state with both resets low from time zero
    if (reset_ns > 0.0) begin
      $display("Phase x_start: both resets low for %0.1f ns from time 0", reset_ns);
    end else begin
      $display("Phase x_start: both resets held high, no reset");
    end
    if (reset_ns > 0.0) begin
      core_rst_n = 1'b0;
      presetn = 1'b0;
    end else begin
      core_rst_n = 1'b1;
      presetn = 1'b1;
    end
    fork
      arm_core_check();
      arm_apb_check();
      begin
        #(reset_ns);
        core_rst_n = 1'b1;
        presetn = 1'b1;
        core_in_reset = 1'b0;
        ready_at = -1.0;
        apb_in_reset = 1'b0;
      end
    join
    finish_phase("x_start", 400, 1'b1);
    $display("  first known (ns): seq_tready %0.1f alloc_tready %0.1f iss0_valid %0.1f iss1_valid %0.1f apb_pready %0.1f apb_pslverr %0.1f scan_out %0.1f",
             known_at[0], known_at[1], known_at[2], known_at[3], known_at[4], known_at[5], known_at[6]);

    // Reset the core alone while the APB side runs
    #0.23;
    start = $realtime;
    $display("Phase core_reset: core_rst_n low for %0.1f ns from %0.2f ns", RESET_MIN_NS, start);
    core_check = 1'b0;
    core_rst_n = 1'b0;
    fork
      scramble_core();
      arm_core_check();
      begin
        #(RESET_MIN_NS);
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        ready_at = -1.0;
      end
    join
    finish_phase("core_reset", 300, 1'b1);

    // Reset the APB side alone while the core runs
    #2.71;
    start = $realtime;
    $display("Phase apb_reset: presetn low for %0.1f ns from %0.2f ns", RESET_MIN_NS, start);
    apb_check = 1'b0;
    presetn = 1'b0;
    fork
      scramble_apb();
      arm_apb_check();
      begin
        #(RESET_MIN_NS);
        presetn = 1'b1;
        apb_in_reset = 1'b0;
      end
    join
    finish_phase("apb_reset", 300, 1'b0);

    // Reset both together again
    #4.49;
    start = $realtime;
    $display("Phase both_reset: both resets low for %0.1f ns from %0.2f ns", RESET_MIN_NS, start);
    core_check = 1'b0;
    apb_check = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    fork
      scramble_core();
      scramble_apb();
      arm_core_check();
      arm_apb_check();
      begin
        #(RESET_MIN_NS);
        core_rst_n = 1'b1;
        presetn = 1'b1;
        core_in_reset = 1'b0;
        ready_at = -1.0;
        apb_in_reset = 1'b0;
      end
    join
    finish_phase("both_reset", 300, 1'b1);

    $display("XPROP %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
