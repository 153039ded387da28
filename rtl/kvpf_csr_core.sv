// Core side of the register crossings

module kvpf_csr_core
  import kvpf_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst,
  input  logic                  prst,

  // Configuration crossing
  input  logic                  cfg_req,
  output logic                  cfg_ack,
  input  cfg_t                  cfg_set,
  input  logic                  cfg_commit,
  input  logic                  cfg_bist,
  output logic                  cfg_fetch,

  // Status crossing
  output logic                  status_req,
  input  logic                  status_ack,
  output logic [4:0][31:0]      status_counters,
  output logic [2:0]            status_bist,
  output logic [MACROS-1:0]     status_fail_mask,

  // Running configuration
  output cfg_t                  cfg,
  output logic                  cfg_valid,
  output logic                  set_pending,
  output logic                  hold,
  output logic                  alloc_hold,

  // Front end state
  input  logic                  front_en,
  input  logic                  between_steps,
  input  logic                  btc_idle,
  input  logic                  dedup_idle,
  input  logic                  map_idle,

  // Counter increments
  input  logic                  step_inc,
  input  logic [1:0]            dup_inc,
  input  logic [1:0]            drop_inc,
  input  logic                  iss0_valid,
  input  logic                  iss1_valid,

  // BIST
  output logic                  bist_request,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic                  bist_fail,
  input  logic [MACROS-1:0]     bist_fail_mask
);

  logic        apb_reset;
  logic        req_seen;
  logic        status_ack_seen;
  logic        capture;
  logic        apply;
  logic        quiet;
  logic        pending_seen;
  logic        bist_pending;
  logic        bist_busy_q;
  logic        status_load;
  logic        step_add;
  logic [1:0]  duplicate_add;
  logic [1:0]  dropped_add;
  cfg_t        next_set;
  logic [31:0] step_count;
  logic [31:0] issued0_count;
  logic [31:0] issued1_count;
  logic [31:0] duplicate_count;
  logic [31:0] dropped_count;

  // Synchronizers
  kvpf_sync u_apb_reset_sync (
    .clk(core_clk),
    .d(prst),
    .q(apb_reset)
  );

  kvpf_sync u_cfg_req_sync (
    .clk(core_clk),
    .d(cfg_req),
    .q(req_seen)
  );

  kvpf_sync u_status_ack_sync (
    .clk(core_clk),
    .d(status_ack),
    .q(status_ack_seen)
  );

  // Take a set from the APB side
  assign capture = req_seen & !cfg_ack & !apb_reset;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else if (apb_reset) begin
      cfg_ack <= 1'b0;
    end else if (capture) begin
      cfg_ack <= 1'b1;
    end else if (!req_seen) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      next_set <= CFG_RESET;
    end else if (capture && cfg_commit) begin
      next_set <= cfg_set;
    end
  end

  // Ask for a fresh copy after reset
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_fetch <= 1'b1;
    end else if (capture && cfg_commit) begin
      cfg_fetch <= 1'b0;
    end
  end

  // Apply the set once no page is ahead of the hash. Wait a cycle after the
  // set arrives, so that the intake has seen hold and starts no step.
  assign quiet = between_steps & btc_idle & dedup_idle & map_idle;
  assign apply = set_pending & (!cfg_valid | (pending_seen & quiet));

  always_ff @(posedge core_clk) begin
    if (rst) begin
      pending_seen <= 1'b0;
    end else begin
      pending_seen <= set_pending & !apply;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      set_pending <= 1'b0;
    end else if (capture && cfg_commit) begin
      set_pending <= 1'b1;
    end else if (apply) begin
      set_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg <= CFG_RESET;
      cfg_valid <= 1'b0;
    end else if (apply) begin
      cfg <= next_set;
      cfg_valid <= 1'b1;
    end
  end

  // BIST request until the run starts
  always_ff @(posedge core_clk) begin
    if (rst) begin
      bist_pending <= 1'b0;
      bist_busy_q <= 1'b0;
    end else begin
      bist_busy_q <= bist_busy;
      if (capture && cfg_bist) begin
        bist_pending <= 1'b1;
      end else if (bist_busy && !bist_busy_q) begin
        bist_pending <= 1'b0;
      end
    end
  end

  assign bist_request = bist_pending;
  assign hold = set_pending | bist_pending | bist_busy;
  assign alloc_hold = bist_pending | bist_busy;

  // Counters, each with its own load enable so that it sits behind a leaf gate
  assign step_add = step_inc & front_en;
  assign duplicate_add = dup_inc & {2{front_en}};
  assign dropped_add = drop_inc & {2{front_en}};

  always_ff @(posedge core_clk) begin
    if (rst) begin
      step_count <= '0;
    end else if (step_add) begin
      step_count <= step_count + 32'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      issued0_count <= '0;
    end else if (iss0_valid) begin
      issued0_count <= issued0_count + 32'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      issued1_count <= '0;
    end else if (iss1_valid) begin
      issued1_count <= issued1_count + 32'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      duplicate_count <= '0;
    end else if (|duplicate_add) begin
      duplicate_count <= duplicate_count + {30'd0, duplicate_add};
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      dropped_count <= '0;
    end else if (|dropped_add) begin
      dropped_count <= dropped_count + {30'd0, dropped_add};
    end
  end

  // Send the status continuously
  assign status_load = !rst & !apb_reset & !status_req & !status_ack_seen;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      status_req <= 1'b0;
    end else if (apb_reset) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= 1'b1;
    end else if (status_ack_seen) begin
      status_req <= 1'b0;
    end
  end

  // Keep the held status through a core reset, because the APB side may be
  // sampling it when the reset arrives. It is loaded only before a request.
  always_ff @(posedge core_clk) begin
    if (status_load) begin
      status_counters[0] <= step_count;
      status_counters[1] <= issued0_count;
      status_counters[2] <= issued1_count;
      status_counters[3] <= duplicate_count;
      status_counters[4] <= dropped_count;
      status_bist <= {bist_fail, bist_done, bist_pending | bist_busy};
      status_fail_mask <= bist_fail_mask;
    end
  end

endmodule
