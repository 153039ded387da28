// KV-cache page prefetch scheduler

module kvpf
  import kvpf_pkg::*;
#(
  parameter int WINDOW_DEPTH = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Sequence stream
  input  logic         seq_tvalid,
  output logic         seq_tready,
  input  logic [127:0] seq_tdata,
  input  logic         seq_tlast,

  // Allocator stream
  input  logic         alloc_tvalid,
  output logic         alloc_tready,
  input  logic [63:0]  alloc_tdata,
  input  logic         alloc_tlast,

  // Issue ports
  output logic         iss0_valid,
  output logic [71:0]  iss0_data,
  input  logic         iss0_credit,
  output logic         iss1_valid,
  output logic [71:0]  iss1_data,
  input  logic         iss1_credit,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets and clocks
  logic rst;
  logic prst;
  logic front_clk;
  logic bist_clk;
  logic [1:0] port_clk;
  logic front_en;
  logic bist_en;
  logic [1:0] port_en;

  // Configuration
  cfg_t cfg;
  logic cfg_valid;
  logic set_pending;
  logic hold;
  logic alloc_hold;

  // Crossings
  logic cfg_req;
  logic cfg_ack;
  cfg_t cfg_set;
  logic cfg_commit;
  logic cfg_bist;
  logic cfg_fetch;
  logic status_req;
  logic status_ack;
  logic [4:0][31:0] status_counters;
  logic [2:0] status_bist;
  logic [MACROS-1:0] status_fail_mask;

  // Streams
  logic seq_valid;
  logic seq_ready;
  logic [127:0] seq_data;
  logic seq_last;
  logic seq_resume;
  logic seq_wake;
  logic seq_hold_step;
  logic front_quiet;
  logic alloc_valid;
  logic alloc_ready;
  logic [63:0] alloc_data;
  logic alloc_last;
  logic alloc_resume;
  logic alloc_wake;

  // Intake to block table
  logic lk_valid;
  logic lk_ready;
  logic [10:0] lk_entry;
  logic [2:0] lk_count;
  logic [15:0] lk_seq_id;
  logic [23:0] lk_deadline;
  logic lk_last;
  logic fence_open;
  logic step_inc;
  logic between_steps;

  // Block table to filter
  logic rf_valid;
  logic rf_ready;
  logic [3:0] rf_mask;
  logic [3:0][15:0] rf_page;
  logic [3:0] rf_shared;
  logic [15:0] rf_seq_id;
  logic [23:0] rf_deadline;
  logic rf_last;
  logic btc_idle;

  // Filter to stage
  logic [1:0] st_valid;
  logic st_ready;
  logic [1:0][15:0] st_page;
  logic [1:0][15:0] st_seq_id;
  logic [1:0][23:0] st_deadline;
  logic step_done;
  logic sweep_busy;
  logic [1:0] dup_inc;
  logic dedup_idle;

  // Stage to issue
  logic [1:0] wr_valid;
  logic [1:0] wr_ready;
  desc_t [1:0] wr_desc;
  logic [1:0] map_wake;
  logic [1:0] list_busy;
  logic [1:0] drop_inc;
  logic map_idle;
  logic stage_empty;

  // Issue state
  logic [1:0] credit_q;
  logic [1:0] port_busy;
  logic [1:0] port_empty;

  // Region busy flags: intake, block table, filter, stage
  logic [3:0] front_busy;

  // BIST
  bist_cmd_t bist;
  logic [MACROS-1:0] bist_fail;
  logic bist_request;
  logic bist_busy;
  logic bist_done;
  logic bist_failed;
  logic [MACROS-1:0] bist_fail_mask;
  logic block_idle;
  logic rst_early;
  logic prst_early;

  assign scan_out = '0;

  // Reset synchronizers
  kvpf_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .rst(rst),
    .rst_early(rst_early)
  );

  kvpf_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_n_async(presetn),
    .rst(prst),
    .rst_early(prst_early)
  );

  // Root clock gates
  kvpf_clock_gate u_gate_front (
    .clk(core_clk),
    .en(front_en),
    .test_en(scan_en),
    .gclk(front_clk)
  );

  kvpf_clock_gate u_gate_port0 (
    .clk(core_clk),
    .en(port_en[0]),
    .test_en(scan_en),
    .gclk(port_clk[0])
  );

  kvpf_clock_gate u_gate_port1 (
    .clk(core_clk),
    .en(port_en[1]),
    .test_en(scan_en),
    .gclk(port_clk[1])
  );

  kvpf_clock_gate u_gate_bist (
    .clk(core_clk),
    .en(bist_en),
    .test_en(scan_en),
    .gclk(bist_clk)
  );

  kvpf_gate_ctrl u_gate_ctrl (
    .core_clk(core_clk),
    .rst(rst),
    .bist_busy(bist_busy),
    .bist_request(bist_request),
    .front_busy(front_busy),
    .seq_wake(seq_wake),
    .alloc_wake(alloc_wake),
    .set_pending(set_pending),
    .port_busy(port_busy),
    .list_busy(list_busy),
    .map_wake(map_wake),
    .credit_q(credit_q),
    .front_en(front_en),
    .port_en(port_en),
    .bist_en(bist_en)
  );

  // Registers
  kvpf_apb u_apb (
    .pclk(pclk),
    .prst(prst),
    .prst_early(prst_early),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .core_rst(rst),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_set(cfg_set),
    .cfg_commit(cfg_commit),
    .cfg_bist(cfg_bist),
    .cfg_fetch(cfg_fetch),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_counters(status_counters),
    .status_bist(status_bist),
    .status_fail_mask(status_fail_mask)
  );

  kvpf_csr_core u_csr_core (
    .core_clk(core_clk),
    .rst(rst),
    .prst(prst),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_set(cfg_set),
    .cfg_commit(cfg_commit),
    .cfg_bist(cfg_bist),
    .cfg_fetch(cfg_fetch),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_counters(status_counters),
    .status_bist(status_bist),
    .status_fail_mask(status_fail_mask),
    .cfg(cfg),
    .cfg_valid(cfg_valid),
    .set_pending(set_pending),
    .hold(hold),
    .alloc_hold(alloc_hold),
    .front_en(front_en),
    .between_steps(front_quiet),
    .btc_idle(btc_idle),
    .dedup_idle(dedup_idle),
    .map_idle(map_idle),
    .step_inc(step_inc),
    .dup_inc(dup_inc),
    .drop_inc(drop_inc),
    .iss0_valid(iss0_valid),
    .iss1_valid(iss1_valid),
    .bist_request(bist_request),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_failed),
    .bist_fail_mask(bist_fail_mask)
  );

  // Stream inputs. A step in progress is never held, because BIST and a new
  // configuration wait for its end. Between steps the sequence port closes
  // while a configuration or BIST waits or runs, and while the block-table
  // fence is shut, which after a BIST run lasts until an alloc_tlast beat
  // sent after the run has been applied.
  assign seq_hold_step = hold | !fence_open;

  // No step under way or waiting at the sequence port, and the port closed.
  // A configuration is applied and BIST started only at an edge at which this
  // holds, so that a beat taken while either waits belongs to a step before it.
  assign front_quiet = between_steps & !seq_valid & !seq_tready;

  kvpf_stream_in #(
    .WIDTH(128)
  ) u_seq_in (
    .core_clk(core_clk),
    .rst(rst),
    .rst_early(rst_early),
    .s_tvalid(seq_tvalid),
    .s_tready(seq_tready),
    .s_tdata(seq_tdata),
    .s_tlast(seq_tlast),
    .m_valid(seq_valid),
    .m_ready(seq_ready),
    .m_data(seq_data),
    .m_last(seq_last),
    .m_en(front_en),
    .resume(seq_resume),
    .hold(1'b0),
    .hold_step(seq_hold_step),
    .wake(seq_wake)
  );

  kvpf_stream_in #(
    .WIDTH(64)
  ) u_alloc_in (
    .core_clk(core_clk),
    .rst(rst),
    .rst_early(rst_early),
    .s_tvalid(alloc_tvalid),
    .s_tready(alloc_tready),
    .s_tdata(alloc_tdata),
    .s_tlast(alloc_tlast),
    .m_valid(alloc_valid),
    .m_ready(alloc_ready),
    .m_data(alloc_data),
    .m_last(alloc_last),
    .m_en(front_en),
    .resume(alloc_resume),
    .hold(alloc_hold),
    .hold_step(1'b0),
    .wake(alloc_wake)
  );

  // Front end
  kvpf_intake u_intake (
    .clk(front_clk),
    .rst(rst),
    .cfg(cfg),
    .cfg_valid(cfg_valid),
    .hold(hold),
    .s_valid(seq_valid),
    .s_ready(seq_ready),
    .s_data(seq_data),
    .s_last(seq_last),
    .resume(seq_resume),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_entry(lk_entry),
    .lk_count(lk_count),
    .lk_seq_id(lk_seq_id),
    .lk_deadline(lk_deadline),
    .lk_last(lk_last),
    .fence_open(fence_open),
    .step_done(step_done),
    .sweep_busy(sweep_busy),
    .step_inc(step_inc),
    .between_steps(between_steps),
    .busy(front_busy[0])
  );

  kvpf_btc u_btc (
    .clk(front_clk),
    .rst(rst),
    .cfg_valid(cfg_valid),
    .sweep_busy(sweep_busy),
    .hold(hold),
    .a_valid(alloc_valid),
    .a_ready(alloc_ready),
    .a_data(alloc_data),
    .a_last(alloc_last),
    .a_resume(alloc_resume),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_entry(lk_entry),
    .lk_count(lk_count),
    .lk_seq_id(lk_seq_id),
    .lk_deadline(lk_deadline),
    .lk_last(lk_last),
    .fence_open(fence_open),
    .rf_valid(rf_valid),
    .rf_ready(rf_ready),
    .rf_mask(rf_mask),
    .rf_page(rf_page),
    .rf_shared(rf_shared),
    .rf_seq_id(rf_seq_id),
    .rf_deadline(rf_deadline),
    .rf_last(rf_last),
    .idle(btc_idle),
    .busy(front_busy[1]),
    .bist(bist),
    .bist_fail(bist_fail[1:0])
  );

  kvpf_dedup u_dedup (
    .clk(front_clk),
    .rst(rst),
    .rf_valid(rf_valid),
    .rf_ready(rf_ready),
    .rf_mask(rf_mask),
    .rf_page(rf_page),
    .rf_shared(rf_shared),
    .rf_seq_id(rf_seq_id),
    .rf_deadline(rf_deadline),
    .rf_last(rf_last),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_page(st_page),
    .st_seq_id(st_seq_id),
    .st_deadline(st_deadline),
    .step_done(step_done),
    .sweep_busy(sweep_busy),
    .dup_inc(dup_inc),
    .idle(dedup_idle),
    .busy(front_busy[2]),
    .bist(bist),
    .bist_fail(bist_fail[9:2])
  );

  kvpf_stage u_stage (
    .clk(front_clk),
    .port_clk(port_clk),
    .rst(rst),
    .cfg(cfg),
    .port_en(port_en),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_page(st_page),
    .st_seq_id(st_seq_id),
    .st_deadline(st_deadline),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_desc(wr_desc),
    .map_wake(map_wake),
    .list_busy(list_busy),
    .drop_inc(drop_inc),
    .map_idle(map_idle),
    .empty(stage_empty),
    .busy(front_busy[3]),
    .bist(bist),
    .bist_fail(bist_fail[13:10])
  );

  // Issue ports
  kvpf_issue #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_issue0 (
    .core_clk(core_clk),
    .clk(port_clk[0]),
    .en(port_en[0]),
    .rst(rst),
    .bank_busy(cfg.bank_busy),
    .wr_valid(wr_valid[0]),
    .wr_ready(wr_ready[0]),
    .wr_desc(wr_desc[0]),
    .credit(iss0_credit),
    .iss_valid(iss0_valid),
    .iss_data(iss0_data),
    .credit_q(credit_q[0]),
    .busy(port_busy[0]),
    .empty(port_empty[0])
  );

  kvpf_issue #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_issue1 (
    .core_clk(core_clk),
    .clk(port_clk[1]),
    .en(port_en[1]),
    .rst(rst),
    .bank_busy(cfg.bank_busy),
    .wr_valid(wr_valid[1]),
    .wr_ready(wr_ready[1]),
    .wr_desc(wr_desc[1]),
    .credit(iss1_credit),
    .iss_valid(iss1_valid),
    .iss_data(iss1_data),
    .credit_q(credit_q[1]),
    .busy(port_busy[1]),
    .empty(port_empty[1])
  );

  // BIST starts only at an edge that samples seq_tready low, so that no beat
  // is taken at the run's first edge; a beat taken before it belongs to a
  // step that the run waits for.
  assign block_idle = front_quiet & btc_idle & dedup_idle & stage_empty & (&port_empty) & !alloc_valid;

  kvpf_bist u_bist (
    .clk(bist_clk),
    .rst(rst),
    .request(bist_request),
    .idle(block_idle),
    .bist(bist),
    .bist_fail(bist_fail),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_failed),
    .fail_mask(bist_fail_mask)
  );

endmodule
