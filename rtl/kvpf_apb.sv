// APB registers

module kvpf_apb
  import kvpf_pkg::*;
(
  input  logic                  pclk,
  input  logic                  prst,
  input  logic                  prst_early,

  // APB3 target
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [11:0]           paddr,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  // Core reset, from the core_clk domain
  input  logic                  core_rst,

  // Configuration crossing
  output logic                  cfg_req,
  input  logic                  cfg_ack,
  output cfg_t                  cfg_set,
  output logic                  cfg_commit,
  output logic                  cfg_bist,
  input  logic                  cfg_fetch,

  // Status crossing
  input  logic                  status_req,
  output logic                  status_ack,
  input  logic [4:0][31:0]      status_counters,
  input  logic [2:0]            status_bist,
  input  logic [MACROS-1:0]     status_fail_mask
);

  // Word addresses (byte offset / 4)
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] POOL_SIZE_WORD = 10'h004;
  localparam logic [9:0] PAGE_SHIFT_WORD = 10'h005;
  localparam logic [9:0] HASH_WORD = 10'h006;
  localparam logic [9:0] BANK_TIME_WORD = 10'h007;
  localparam logic [9:0] PORT_ENABLE_WORD = 10'h008;
  localparam logic [9:0] STEPS_WORD = 10'h010;
  localparam logic [9:0] ISSUED0_WORD = 10'h011;
  localparam logic [9:0] ISSUED1_WORD = 10'h012;
  localparam logic [9:0] DUPLICATES_WORD = 10'h013;
  localparam logic [9:0] DROPPED_WORD = 10'h014;
  localparam logic [9:0] FAIL_MASK_WORD = 10'h015;

  localparam logic [31:0] ID_VALUE = 32'h4B565046;

  logic                  core_reset;
  logic                  ack_seen;
  logic                  fetch_seen;
  logic                  status_seen;
  cfg_t                  regs;
  logic                  setup;
  logic                  access_end;
  logic                  listed;
  logic                  read_only;
  logic [31:0]           read_data;
  logic                  write_valid;
  logic [9:0]            write_word;
  logic                  commit_pending;
  logic                  bist_pending;
  logic                  send;
  logic                  commit_write;
  logic                  bist_write;
  logic [1:0]            refresh_count;
  logic                  send_busy;
  logic [4:0][31:0]      counters;
  logic [2:0]            bist_state;
  logic [MACROS-1:0]     fail_mask;

  // Synchronizers
  kvpf_sync u_core_reset_sync (
    .clk(pclk),
    .d(core_rst),
    .q(core_reset)
  );

  kvpf_sync u_cfg_ack_sync (
    .clk(pclk),
    .d(cfg_ack),
    .q(ack_seen)
  );

  kvpf_sync u_cfg_fetch_sync (
    .clk(pclk),
    .d(cfg_fetch),
    .q(fetch_seen)
  );

  kvpf_sync u_status_req_sync (
    .clk(pclk),
    .d(status_req),
    .q(status_seen)
  );

  // Transfer phases. A transfer that began while in reset is answered with
  // one wait state, because its setup phase was missed.
  assign setup = psel & !pready;
  assign access_end = psel & penable & pready;

  // Read decode
  always_comb begin
    read_data = '0;
    listed = 1'b1;
    read_only = 1'b1;
    case (paddr[11:2])
      ID_WORD: begin
        read_data = ID_VALUE;
      end
      CTRL_WORD: begin
        read_only = 1'b0;
      end
      STATUS_WORD: begin
        read_data[0] = send_busy;
        read_data[1] = core_reset;
        read_data[4:2] = bist_state;
      end
      POOL_SIZE_WORD: begin
        read_data[16:0] = regs.pool_size;
        read_only = 1'b0;
      end
      PAGE_SHIFT_WORD: begin
        read_data[3:0] = regs.page_shift;
        read_only = 1'b0;
      end
      HASH_WORD: begin
        read_data[8:0] = regs.hash_key;
        read_data[16] = regs.hash_fold;
        read_only = 1'b0;
      end
      BANK_TIME_WORD: begin
        read_data[5:0] = regs.bank_busy;
        read_only = 1'b0;
      end
      PORT_ENABLE_WORD: begin
        read_data[1:0] = regs.port_enable;
        read_only = 1'b0;
      end
      STEPS_WORD: begin
        read_data = counters[0];
      end
      ISSUED0_WORD: begin
        read_data = counters[1];
      end
      ISSUED1_WORD: begin
        read_data = counters[2];
      end
      DUPLICATES_WORD: begin
        read_data = counters[3];
      end
      DROPPED_WORD: begin
        read_data = counters[4];
      end
      FAIL_MASK_WORD: begin
        read_data[MACROS-1:0] = fail_mask;
      end
      default: begin
        listed = 1'b0;
      end
    endcase
  end

  // Register the response in the setup phase
  always_ff @(posedge pclk) begin
    if (prst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      write_valid <= 1'b0;
      write_word <= '0;
    end else if (setup) begin
      pready <= !prst_early;
      pslverr <= !listed | (pwrite & read_only);
      prdata <= (pwrite | !listed) ? '0 : read_data;
      write_valid <= pwrite & listed & !read_only;
      write_word <= paddr[11:2];
    end else if (access_end) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      write_valid <= 1'b0;
    end
  end

  // Write at the end of the access phase
  assign commit_write = access_end & write_valid & (write_word == CTRL_WORD) & pwdata[0];
  assign bist_write = access_end & write_valid & (write_word == CTRL_WORD) & pwdata[1];

  always_ff @(posedge pclk) begin
    if (prst) begin
      regs <= CFG_RESET;
    end else if (access_end && write_valid) begin
      case (write_word)
        POOL_SIZE_WORD: begin
          regs.pool_size <= pwdata[16:0];
        end
        PAGE_SHIFT_WORD: begin
          regs.page_shift <= pwdata[3:0];
        end
        HASH_WORD: begin
          regs.hash_key <= pwdata[8:0];
          regs.hash_fold <= pwdata[16];
        end
        BANK_TIME_WORD: begin
          regs.bank_busy <= pwdata[5:0];
        end
        PORT_ENABLE_WORD: begin
          regs.port_enable <= pwdata[1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Send a commit, a BIST start or a fresh copy, one at a time
  assign send = !cfg_req & !ack_seen & !core_reset & (commit_pending | bist_pending | fetch_seen);

  always_ff @(posedge pclk) begin
    if (prst) begin
      commit_pending <= 1'b0;
      bist_pending <= 1'b0;
    end else if (core_reset) begin
      commit_pending <= 1'b0;
      bist_pending <= 1'b0;
    end else begin
      commit_pending <= (commit_pending & !send) | commit_write;
      bist_pending <= (bist_pending & !send) | bist_write;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      cfg_req <= 1'b0;
      cfg_set <= CFG_RESET;
      cfg_commit <= 1'b0;
      cfg_bist <= 1'b0;
    end else if (core_reset) begin
      cfg_req <= 1'b0;
    end else if (send) begin
      cfg_req <= 1'b1;
      cfg_set <= regs;
      cfg_commit <= commit_pending | fetch_seen;
      cfg_bist <= bist_pending;
    end else if (ack_seen) begin
      cfg_req <= 1'b0;
    end
  end

  // Keep SEND_BUSY up until a status copy taken after the core's acknowledge
  // has arrived, so that BIST_BUSY is already set when SEND_BUSY falls.
  always_ff @(posedge pclk) begin
    if (prst) begin
      refresh_count <= '0;
    end else if (core_reset) begin
      refresh_count <= '0;
    end else if (cfg_req && ack_seen) begin
      refresh_count <= 2'd2;
    end else if (status_seen && !status_ack && refresh_count != 2'd0) begin
      refresh_count <= refresh_count - 2'd1;
    end
  end

  assign send_busy = commit_pending | bist_pending | cfg_req | (refresh_count != 2'd0);

  // Take the status copy from the core
  always_ff @(posedge pclk) begin
    if (prst) begin
      status_ack <= 1'b0;
      counters <= '0;
      bist_state <= '0;
      fail_mask <= '0;
    end else if (core_reset) begin
      status_ack <= 1'b0;
    end else if (status_seen && !status_ack) begin
      status_ack <= 1'b1;
      counters <= status_counters;
      bist_state <= status_bist;
      fail_mask <= status_fail_mask;
    end else if (!status_seen) begin
      status_ack <= 1'b0;
    end
  end

endmodule
