// APB mutant 106 miter

module apb_mutant106_miter
  import kvpf_pkg::*;
(
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [11:0]           paddr,
  input  logic [31:0]           pwdata,
  input  logic                  core_rst,
  input  logic                  cfg_ack,
  input  logic                  cfg_fetch,
  input  logic                  status_req,
  input  logic [4:0][31:0]      status_counters,
  input  logic [2:0]            status_bist,
  input  logic [MACROS-1:0]     status_fail_mask
);

  logic                  prst;
  logic                  prst_early;
  logic [31:0]           prdata_rtl;
  logic [31:0]           prdata_mutant;
  logic                  pready_rtl;
  logic                  pready_mutant;
  logic                  pslverr_rtl;
  logic                  pslverr_mutant;
  logic                  cfg_req_rtl;
  logic                  cfg_req_mutant;
  cfg_t                  cfg_set_rtl;
  cfg_t                  cfg_set_mutant;
  logic                  cfg_commit_rtl;
  logic                  cfg_commit_mutant;
  logic                  cfg_bist_rtl;
  logic                  cfg_bist_mutant;
  logic                  status_ack_rtl;
  logic                  status_ack_mutant;

  // Shared reset synchronizer
  kvpf_reset_sync u_reset_sync (
    .clk(pclk),
    .rst_n_async(presetn),
    .rst(prst),
    .rst_early(prst_early)
  );

  // RTL and mutant on the same inputs
  kvpf_apb u_rtl (
    .pclk(pclk),
    .prst(prst),
    .prst_early(prst_early),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata_rtl),
    .pready(pready_rtl),
    .pslverr(pslverr_rtl),
    .core_rst(core_rst),
    .cfg_req(cfg_req_rtl),
    .cfg_ack(cfg_ack),
    .cfg_set(cfg_set_rtl),
    .cfg_commit(cfg_commit_rtl),
    .cfg_bist(cfg_bist_rtl),
    .cfg_fetch(cfg_fetch),
    .status_req(status_req),
    .status_ack(status_ack_rtl),
    .status_counters(status_counters),
    .status_bist(status_bist),
    .status_fail_mask(status_fail_mask)
  );

  kvpf_apb_mutant106 u_mutant (
    .pclk(pclk),
    .prst(prst),
    .prst_early(prst_early),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata_mutant),
    .pready(pready_mutant),
    .pslverr(pslverr_mutant),
    .core_rst(core_rst),
    .cfg_req(cfg_req_mutant),
    .cfg_ack(cfg_ack),
    .cfg_set(cfg_set_mutant),
    .cfg_commit(cfg_commit_mutant),
    .cfg_bist(cfg_bist_mutant),
    .cfg_fetch(cfg_fetch),
    .status_req(status_req),
    .status_ack(status_ack_mutant),
    .status_counters(status_counters),
    .status_bist(status_bist),
    .status_fail_mask(status_fail_mask)
  );

  // Count cycles and reset length, and keep the last transfer
  logic [5:0]            cycle = '0;
  logic [2:0]            reset_cycles = '0;
  logic                  past_valid = 1'b0;
  logic                  past_presetn;
  logic                  past_psel;
  logic                  past_penable;
  logic                  past_pready;
  logic                  past_pwrite;
  logic [11:0]           past_paddr;
  logic [31:0]           past_pwdata;

  always_ff @(posedge pclk) begin
    past_valid <= 1'b1;
    if (cycle != '1) begin
      cycle <= cycle + 6'd1;
    end
    if (presetn) begin
      reset_cycles <= '0;
    end else if (reset_cycles != '1) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    past_presetn <= presetn;
    past_psel <= psel;
    past_penable <= penable;
    past_pready <= pready_rtl;
    past_pwrite <= pwrite;
    past_paddr <= paddr;
    past_pwdata <= pwdata;
  end

  always_comb begin
    // Apply a power-on reset, so that both copies start from reset values
    if (cycle < 6) begin
      assume (!presetn);
    end

    // Hold every later reset for the specification's minimum of five cycles
    if (past_valid && !past_presetn && reset_cycles < 5) begin
      assume (!presetn);
    end

    // Follow the APB3 master rules outside reset
    if (past_valid && presetn && past_presetn) begin
      // Continue a transfer after its setup phase and through wait states
`ifdef ABANDON
      // Drop PSEL at will instead, abandoning the transfer
      if (past_psel && (!past_penable || !past_pready) && psel) begin
        assume (penable);
      end
`else
      if (past_psel && (!past_penable || !past_pready)) begin
        assume (psel && penable);
      end
`endif

      // Hold address, direction and data through the transfer
      if (past_psel && (!past_penable || !past_pready)) begin
        assume (paddr == past_paddr);
        assume (pwrite == past_pwrite);
        assume (pwdata == past_pwdata);
      end

      // Enter an access phase only with PSEL already high. This also lets
      // one access phase follow another, which APB3 forbids, to widen the proof.
      if (psel && penable) begin
        assume (past_psel);
      end
    end

    // Check after the power-on reset
    if (cycle >= 8) begin
`ifdef REACH_WRITE
      // Claim that no write to POOL_SIZE completes, to show one can
      assert (!(psel && penable && pwrite && pready_rtl && !pslverr_rtl && paddr[11:2] == 10'h004));
`elsif REACH_COMMIT
      // Claim that no commit carries a new pool size, to show one can
      assert (!(cfg_req_rtl && cfg_commit_rtl && cfg_set_rtl.pool_size != CFG_RESET.pool_size));
`else
      // Compare every output
      assert (prdata_rtl == prdata_mutant);
      assert (pready_rtl == pready_mutant);
      assert (pslverr_rtl == pslverr_mutant);
      assert (cfg_req_rtl == cfg_req_mutant);
      assert (cfg_set_rtl == cfg_set_mutant);
      assert (cfg_commit_rtl == cfg_commit_mutant);
      assert (cfg_bist_rtl == cfg_bist_mutant);
      assert (status_ack_rtl == status_ack_mutant);
`endif
    end

`ifdef REACH_COMMIT
    // Keep the core from fetching, so that only a CTRL write can commit
    assume (!cfg_fetch);
`endif
  end

endmodule
