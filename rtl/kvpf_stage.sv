// Page mapping and port lists

module kvpf_stage
  import kvpf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  cfg_t                         cfg,
  input  logic [1:0]                   st_valid,
  output logic                         st_ready,
  input  logic [1:0][PAGE_W-1:0]       st_page,
  input  logic [1:0][ID_W-1:0]         st_seq_id,
  input  logic [1:0][DEADLINE_W-1:0]   st_deadline,
  output logic [1:0]                   wr_valid,
  input  logic [1:0]                   wr_ready,
  output desc_t [1:0]                  wr_desc,
  output logic [1:0]                   wake,
  output logic [1:0]                   drop_inc,
  output logic                         map_idle,
  output logic                         empty,
  output logic                         busy,
  input  bist_cmd_t                    bist,
  output logic [3:0]                   bist_fail
);

  localparam int FIFO_DEPTH = 16;

  logic [1:0][8:0]      hash;
  logic [1:0]           keep;
  logic [1:0]           accept;
  desc_t [1:0]          new_desc;

  logic [1:0]           map_taken;
  logic [1:0]           map_keep;
  logic [1:0]           map_valid;
  logic [1:0]           map_port;
  desc_t [1:0]          map_desc;
  logic [1:0][1:0]      map_count;
  logic [1:0]           room;

  logic [1:0][1:0]      fifo_push;
  logic [1:0]           fifo_pop;
  desc_t [1:0]          fifo_head;
  logic [1:0][4:0]      fifo_count;

  logic [1:0]           filled_sel;
  logic [1:0][8:0]      filled_count;
  logic [1:0][8:0]      drain_count;
  logic [1:0][8:0]      read_ptr;
  logic [1:0]           read_pending;
  logic [1:0]           lists_empty;
  logic [1:0]           list_write;
  logic [1:0]           list_read;
  logic [1:0]           swap;
  logic [1:0]           pass;
  logic [1:0]           take;
  logic [1:0]           out_push;
  desc_t [1:0]          out_data;
  logic [1:0]           skid_valid;
  desc_t [1:0]          skid_desc;
  logic [1:0][1:0]      out_count;

  logic [1:0][1:0]      mem_ce;
  logic [1:0][1:0]      mem_we;
  logic [1:0][1:0][7:0] mem_addr;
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

  // Take both lanes only while both FIFOs have room for them and for the
  // pages already in the hash stage.
  for (genvar p = 0; p < 2; p++) begin : g_room
    always_comb begin
      fifo_push[p][0] = map_valid[0] && (map_port[0] == 1'(p));
      fifo_push[p][1] = map_valid[1] && (map_port[1] == 1'(p));
      map_count[p] = 2'(fifo_push[p][0]) + 2'(fifo_push[p][1]);
      room[p] = (fifo_count[p] + 5'(map_count[p])) <= 5'(FIFO_DEPTH - 2);
    end
  end

  assign st_ready = &room;

  // Per-port FIFO, lists and output register
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [1:0]  push_valid;
    desc_t [1:0] push_data;

    // Move lane 1 down when lane 0 maps to the other port
    assign push_valid[0] = fifo_push[p][0] | fifo_push[p][1];
    assign push_valid[1] = fifo_push[p][0] & fifo_push[p][1];
    assign push_data[0] = fifo_push[p][0] ? map_desc[0] : map_desc[1];
    assign push_data[1] = map_desc[1];

    kvpf_stage_fifo #(
      .DEPTH(FIFO_DEPTH)
    ) u_fifo (
      .clk(clk),
      .rst(rst),
      .push_valid(push_valid),
      .push_data(push_data),
      .pop(fifo_pop[p]),
      .head_data(fifo_head[p]),
      .count(fifo_count[p])
    );

    // List state
    assign take[p] = wr_valid[p] & wr_ready[p];
    assign lists_empty[p] = (filled_count[p] == 9'd0) && (read_ptr[p] == drain_count[p]) && !read_pending[p];
    assign out_count[p] = 2'(wr_valid[p]) + 2'(skid_valid[p]);

    // Pass the FIFO head straight to the output while both lists are empty
    assign pass[p] = (fifo_count[p] != 5'd0) && lists_empty[p] && ((out_count[p] - 2'(take[p])) <= 2'd1);
    assign list_write[p] = (fifo_count[p] != 5'd0) && !pass[p] && (filled_count[p] != 9'd256);
    assign fifo_pop[p] = pass[p] | list_write[p];

    // Read the drained list while the output has room for the read in flight
    assign list_read[p] = (read_ptr[p] != drain_count[p])
                          && ((out_count[p] + 2'(read_pending[p]) - 2'(take[p])) <= 2'd1);

    // Swap when every read of the drained list has been made. A read still
    // pending lands at the swap edge with the old selection, so it is safe.
    assign swap[p] = (read_ptr[p] == drain_count[p]) && (filled_count[p] != 9'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        filled_sel[p] <= 1'b0;
        filled_count[p] <= 9'd0;
        drain_count[p] <= 9'd0;
        read_ptr[p] <= 9'd0;
        read_pending[p] <= 1'b0;
      end else begin
        read_pending[p] <= list_read[p];
        if (swap[p]) begin
          filled_sel[p] <= !filled_sel[p];
          drain_count[p] <= filled_count[p] + 9'(list_write[p]);
          filled_count[p] <= 9'd0;
          read_ptr[p] <= 9'd0;
        end else begin
          filled_count[p] <= filled_count[p] + 9'(list_write[p]);
          read_ptr[p] <= read_ptr[p] + 9'(list_read[p]);
        end
      end
    end

    // List macros: ping is index 0, pong index 1
    always_comb begin
      for (int m = 0; m < 2; m++) begin
        if (filled_sel[p] == 1'(m)) begin
          mem_ce[p][m] = list_write[p];
          mem_we[p][m] = list_write[p];
          mem_addr[p][m] = filled_count[p][7:0];
        end else begin
          mem_ce[p][m] = list_read[p];
          mem_we[p][m] = 1'b0;
          mem_addr[p][m] = read_ptr[p][7:0];
        end
      end
    end

    for (genvar m = 0; m < 2; m++) begin : g_list
      kvpf_sram_sp #(
        .WIDTH(64)
      ) u_list (
        .clk(clk),
        .ce(mem_ce[p][m]),
        .we(mem_we[p][m]),
        .addr(mem_addr[p][m]),
        .wdata(fifo_head[p]),
        .rdata(mem_rdata[p][m]),
        .bist(bist),
        .bist_fail(bist_fail[2 * p + m])
      );
    end

    // Output register and skid entry
    assign out_push[p] = read_pending[p] | pass[p];
    assign out_data[p] = read_pending[p] ? mem_rdata[p][!filled_sel[p]] : fifo_head[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_valid[p] <= 1'b0;
        skid_valid[p] <= 1'b0;
      end else begin
        if (take[p] || !wr_valid[p]) begin
          wr_valid[p] <= skid_valid[p] | out_push[p];
          skid_valid[p] <= skid_valid[p] & out_push[p];
        end else begin
          skid_valid[p] <= skid_valid[p] | out_push[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take[p] || !wr_valid[p]) begin
        if (skid_valid[p]) begin
          wr_desc[p] <= skid_desc[p];
        end else if (out_push[p]) begin
          wr_desc[p] <= out_data[p];
        end
      end
      if (out_push[p] && (skid_valid[p] || (wr_valid[p] && !take[p]))) begin
        skid_desc[p] <= out_data[p];
      end
    end

    // Wake the port while anything for it is on the way
    assign wake[p] = (fifo_count[p] != 5'd0) || !lists_empty[p] || wr_valid[p];
  end

  // Activity
  assign map_idle = !(|st_valid) && !(|map_taken);
  assign empty = !(|map_taken) && !(|wake);
  assign busy = !empty || (drop_inc != 2'd0);

endmodule
