// Page mapping and port lists

module kvpf_stage
  import kvpf_pkg::*;
(
  input  logic                         clk,
  input  logic [1:0]                   port_clk,
  input  logic                         rst,
  input  cfg_t                         cfg,
  input  logic [1:0]                   port_en,
  input  logic [1:0]                   st_valid,
  output logic                         st_ready,
  input  logic [1:0][PAGE_W-1:0]       st_page,
  input  logic [1:0][ID_W-1:0]         st_seq_id,
  input  logic [1:0][DEADLINE_W-1:0]   st_deadline,
  output logic [1:0]                   wr_valid,
  input  logic [1:0]                   wr_ready,
  output desc_t [1:0]                  wr_desc,
  output logic [1:0]                   map_wake,
  output logic [1:0]                   list_busy,
  output logic [1:0]                   drop_inc,
  output logic                         map_idle,
  output logic                         empty,
  output logic                         busy,
  input  bist_cmd_t                    bist,
  output logic [3:0]                   bist_fail
);

  localparam int FIFO_DEPTH = 16;
  localparam int PTR_W = $clog2(FIFO_DEPTH) + 1;

  // Room thresholds in entries claimed of the FIFO: room for a pair, and the
  // reopen room of 12 after the stage has stopped
  localparam int PAIR_CLAIM = FIFO_DEPTH - 2;
  localparam int REOPEN_CLAIM = FIFO_DEPTH - 12;

  logic [1:0][8:0]       hash;
  logic [1:0]            keep;
  logic [1:0]            accept;
  desc_t [1:0]           new_desc;

  logic [1:0]            map_taken;
  logic [1:0]            map_keep;
  logic [1:0]            map_valid;
  logic [1:0]            map_port;
  desc_t [1:0]           map_desc;

  logic [1:0][1:0]       fifo_push;
  logic [1:0][1:0]       lane_claim;
  logic [1:0][PTR_W-1:0] claim_ptr;
  logic [1:0][PTR_W-1:0] claimed;
  logic [1:0][PTR_W-1:0] write_ptr;
  logic [1:0][PTR_W-1:0] read_ptr;
  desc_t [1:0]           fifo_head;
  logic [1:0]            pair_for;
  logic [1:0]            fill;
  logic [1:0]            ready;

  logic [1:0][1:0]       mem_ce;
  logic [1:0][1:0]       mem_we;
  logic [1:0][1:0][7:0]  mem_addr;
  logic [1:0][1:0][63:0] mem_rdata;

  // Pool and port checks and the hash
  for (genvar l = 0; l < 2; l++) begin : g_hash
    always_comb begin
      hash[l] = st_page[l][8:0] ^ cfg.hash_key ^ (cfg.hash_fold ? {2'b00, st_page[l][15:9]} : 9'd0);
      keep[l] = ({1'b0, st_page[l]} < cfg.pool_size) && (hash[l][0] ? cfg.port_enable[1] : cfg.port_enable[0]);
      accept[l] = st_valid[l] & st_ready;
      new_desc[l].deadline = st_deadline[l];
      new_desc[l].seq_id = st_seq_id[l];
      new_desc[l].pc = hash[l][4:1];
      new_desc[l].bank = hash[l][8:5];
      new_desc[l].page = st_page[l];
    end
  end

  // Hash stage
  always_ff @(posedge clk) begin
    if (rst) begin
      map_taken <= 2'b00;
      drop_inc <= 2'd0;
    end else begin
      map_taken <= accept;
      drop_inc <= 2'(map_taken[0] & !map_keep[0]) + 2'(map_taken[1] & !map_keep[1]);
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_map
    always_ff @(posedge clk) begin
      if (accept[l]) begin
        map_desc[l] <= new_desc[l];
        map_port[l] <= hash[l][0];
        map_keep[l] <= keep[l];
      end
    end
  end

  assign map_valid = map_taken & map_keep;

  // Claim FIFO entries as the pair is taken. The claim pointer runs ahead of
  // the write pointer by the hash stage's pages, so room is one subtraction.
  for (genvar p = 0; p < 2; p++) begin : g_claim
    always_comb begin
      fifo_push[p][0] = map_valid[0] && (map_port[0] == 1'(p));
      fifo_push[p][1] = map_valid[1] && (map_port[1] == 1'(p));
      lane_claim[p][0] = keep[0] && (hash[0][0] == 1'(p));
      lane_claim[p][1] = keep[1] && (hash[1][0] == 1'(p));
      pair_for[p] = (st_valid[0] && lane_claim[p][0]) || (st_valid[1] && lane_claim[p][1]);
      claimed[p] = claim_ptr[p] - read_ptr[p];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        claim_ptr[p] <= '0;
      end else begin
        claim_ptr[p] <= claim_ptr[p] + PTR_W'(accept[0] & lane_claim[p][0]) + PTR_W'(accept[1] & lane_claim[p][1]);
      end
    end
  end

  // Take a pair while both FIFOs have room for it. Once a FIFO has been too
  // full, wait for the reopen room, unless the other port is clocked anyway
  // or the pair has a page for it.
  for (genvar p = 0; p < 2; p++) begin : g_ready
    assign ready[p] = (claimed[p] <= PTR_W'(PAIR_CLAIM))
                      && (fill[p] || (claimed[p] <= PTR_W'(REOPEN_CLAIM)) || port_en[1 - p] || pair_for[1 - p]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 2'b00;
    end else begin
      fill <= ready;
    end
  end

  assign st_ready = &ready;

  // Per-port FIFO, lists and hand-off
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [1:0]  push_valid;
    desc_t [1:0] push_data;

    // Move lane 1 down when lane 0 maps to the other port
    assign push_valid[0] = fifo_push[p][0] | fifo_push[p][1];
    assign push_valid[1] = fifo_push[p][0] & fifo_push[p][1];
    assign push_data[0] = fifo_push[p][0] ? map_desc[0] : map_desc[1];
    assign push_data[1] = map_desc[1];

    // Write side on the front-end clock
    kvpf_stage_fifo #(
      .DEPTH(FIFO_DEPTH)
    ) u_fifo (
      .clk(clk),
      .rst(rst),
      .push_valid(push_valid),
      .push_data(push_data),
      .read_ptr(read_ptr[p]),
      .head_data(fifo_head[p]),
      .write_ptr(write_ptr[p])
    );

    // Read side, lists and hand-off on the port's clock
    kvpf_port_list #(
      .FIFO_DEPTH(FIFO_DEPTH)
    ) u_port_list (
      .clk(port_clk[p]),
      .rst(rst),
      .write_ptr(write_ptr[p]),
      .read_ptr(read_ptr[p]),
      .fifo_head(fifo_head[p]),
      .mem_ce(mem_ce[p]),
      .mem_we(mem_we[p]),
      .mem_addr(mem_addr[p]),
      .mem_rdata(mem_rdata[p]),
      .wr_valid(wr_valid[p]),
      .wr_ready(wr_ready[p]),
      .wr_desc(wr_desc[p]),
      .busy(list_busy[p])
    );

    for (genvar m = 0; m < 2; m++) begin : g_list
      kvpf_sram_sp #(
        .WIDTH(64)
      ) u_list (
        .clk(port_clk[p]),
        .ce(mem_ce[p][m]),
        .we(mem_we[p][m]),
        .addr(mem_addr[p][m]),
        .wdata(fifo_head[p]),
        .rdata(mem_rdata[p][m]),
        .bist(bist),
        .bist_fail(bist_fail[2 * p + m])
      );
    end

    // Open the port's gate one edge ahead of the FIFO write
    assign map_wake[p] = |fifo_push[p];
  end

  // Activity. The hash stage needs no term, because the move that loaded it
  // kept the next edge, which writes it into the FIFO.
  assign map_idle = !(|st_valid) && !(|map_taken);
  assign empty = !(|map_taken) && !(|list_busy);
  assign busy = (st_valid[0] & st_ready) || (drop_inc != 2'd0);

endmodule
