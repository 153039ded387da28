// Block-table cache

module kvpf_btc
  import kvpf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             cfg_valid,
  input  logic             sweep_busy,
  input  logic             hold,
  input  logic             a_valid,
  output logic             a_ready,
  input  logic [63:0]      a_data,
  input  logic             a_last,
  output logic             a_resume,
  input  logic             lk_valid,
  output logic             lk_ready,
  input  logic [10:0]      lk_entry,
  input  logic [2:0]       lk_count,
  input  logic [15:0]      lk_seq_id,
  input  logic [23:0]      lk_deadline,
  input  logic             lk_last,
  output logic             fence_open,
  output logic             rf_valid,
  input  logic             rf_ready,
  output logic [3:0]       rf_mask,
  output logic [3:0][15:0] rf_page,
  output logic [3:0]       rf_shared,
  output logic [15:0]      rf_seq_id,
  output logic [23:0]      rf_deadline,
  output logic             rf_last,
  output logic             idle,
  output logic             busy,
  input  bist_cmd_t        bist,
  output logic [1:0]       bist_fail
);

  // Macro ports
  logic         even_ce;
  logic         even_we;
  logic [7:0]   even_addr;
  logic [127:0] even_rdata;
  logic         odd_ce;
  logic         odd_we;
  logic [7:0]   odd_addr;
  logic [127:0] odd_rdata;
  logic [127:0] store_word;

  kvpf_sram_sp #(
    .WIDTH(128)
  ) u_even (
    .clk(clk),
    .ce(even_ce),
    .we(even_we),
    .addr(even_addr),
    .wdata(store_word),
    .rdata(even_rdata),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  kvpf_sram_sp #(
    .WIDTH(128)
  ) u_odd (
    .clk(clk),
    .ce(odd_ce),
    .we(odd_we),
    .addr(odd_addr),
    .wdata(store_word),
    .rdata(odd_rdata),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  // Word register and output queue fill
  logic         word_valid;
  logic         word_move;
  logic [127:0] word_even;
  logic [127:0] word_odd;
  logic [1:0]   word_offset;
  logic         word_swap;
  logic [3:0]   word_mask;
  logic [15:0]  word_seq_id;
  logic [23:0]  word_deadline;
  logic         word_last;
  logic [1:0]   out_count;
  logic         pop;

  // Lookup read
  logic       lookup_fire;
  logic [3:0] lookup_end;
  logic       lookup_cross;
  logic       lookup_even;
  logic       lookup_odd;
  logic [7:0] lookup_even_addr;
  logic [3:0] lookup_mask;
  logic [2:0] pending;

  assign lookup_end = {2'b00, lk_entry[1:0]} + {1'b0, lk_count};
  assign lookup_cross = lookup_end > 4'd4;
  assign lookup_even = !lk_entry[2] || lookup_cross;
  assign lookup_odd = lk_entry[2] || lookup_cross;
  assign lookup_even_addr = lk_entry[10:3] + {7'd0, lk_entry[2]};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lookup_mask[lane] = lk_count > 3'(lane);
    end
  end

  // Accept a group only if every group in flight fits the output queue
  // after this edge's pop
  assign pop = rf_valid & rf_ready;
  assign lk_ready = fence_open && (pending <= 3'(pop) + 3'd3);
  assign lookup_fire = lk_valid & lk_ready;

  // Read in flight
  logic        read_valid;
  logic        read_even;
  logic        read_odd;
  logic [1:0]  read_offset;
  logic        read_swap;
  logic [3:0]  read_mask;
  logic [15:0] read_seq_id;
  logic [23:0] read_deadline;
  logic        read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_fire) begin
      read_even <= lookup_even;
      read_odd <= lookup_odd;
      read_offset <= lk_entry[1:0];
      read_swap <= lk_entry[2];
      read_mask <= lookup_mask;
      read_seq_id <= lk_seq_id;
      read_deadline <= lk_deadline;
      read_last <= lk_last;
    end
  end

  // Allocator beat fields
  logic        alloc_write;
  logic [10:0] alloc_index;
  logic [31:0] alloc_entry;
  logic        alloc_fire;
  logic        alloc_take;
  logic        alloc_fetch;

  assign alloc_write = a_data[63];
  assign alloc_index = a_data[42:32];
  assign alloc_entry = a_data[31:0];

  // Allocator fetch and store stages
  logic        fetch_valid;
  logic        fetch_write;
  logic        fetch_last;
  logic [10:0] fetch_index;
  logic [31:0] fetch_entry;
  logic        store_valid;
  logic        store_write;
  logic        store_last;
  logic [10:0] store_index;
  logic [31:0] store_entry;
  logic        store_now;
  logic        forward;

  assign store_now = store_valid & store_write;

  // Discard allocator beats while BIST owns the macros
  assign a_ready = bist.on || (!fence_open && !read_valid && !word_valid
                   && !(store_now && (store_index[2] == alloc_index[2])));
  assign alloc_fire = a_valid & a_ready;
  assign alloc_take = alloc_fire & !bist.on;
  assign alloc_fetch = alloc_take & alloc_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      fetch_valid <= alloc_take;
      store_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      fetch_write <= alloc_write;
      fetch_last <= a_last;
      fetch_index <= alloc_index;
      fetch_entry <= alloc_entry;
    end

    if (fetch_valid) begin
      store_write <= fetch_write;
      store_last <= fetch_last;
      store_index <= fetch_index;
      store_entry <= fetch_entry;
    end
  end

  // Take the word being stored when the next write reads the same word
  assign forward = fetch_valid & fetch_write & store_now & (fetch_index[10:2] == store_index[10:2]);

  // Replace one entry of the fetched word
  // Write the lane by constant slices. A variable part-select here becomes a
  // negative-offset select in the Yosys netlist, which Verilator misreads.
  always_comb begin
    store_word = store_index[2] ? word_odd : word_even;
    for (int lane = 0; lane < 4; lane++) begin
      if (store_index[1:0] == 2'(lane)) begin
        store_word[32*lane +: 32] = store_entry;
      end
    end
  end

  // Macro access
  always_comb begin
    even_we = store_now & !store_index[2];
    odd_we = store_now & store_index[2];
    even_ce = even_we || (lookup_fire && lookup_even) || (alloc_fetch && !alloc_index[2]);
    odd_ce = odd_we || (lookup_fire && lookup_odd) || (alloc_fetch && alloc_index[2]);

    if (even_we) begin
      even_addr = store_index[10:3];
    end else if (fence_open) begin
      even_addr = lookup_even_addr;
    end else begin
      even_addr = alloc_index[10:3];
    end

    if (odd_we) begin
      odd_addr = store_index[10:3];
    end else if (fence_open) begin
      odd_addr = lk_entry[10:3];
    end else begin
      odd_addr = alloc_index[10:3];
    end
  end

  // Word register
  assign word_move = word_valid && ((out_count != 2'd3) || pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (read_valid) begin
      word_valid <= 1'b1;
    end else if (word_move) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((read_valid && read_even) || (fetch_valid && fetch_write && !fetch_index[2])) begin
      word_even <= forward ? store_word : even_rdata;
    end

    if ((read_valid && read_odd) || (fetch_valid && fetch_write && fetch_index[2])) begin
      word_odd <= forward ? store_word : odd_rdata;
    end

    if (read_valid) begin
      word_offset <= read_offset;
      word_swap <= read_swap;
      word_mask <= read_mask;
      word_seq_id <= read_seq_id;
      word_deadline <= read_deadline;
      word_last <= read_last;
    end
  end

  // Entries in lane order
  logic [7:0][31:0] window;
  logic [3:0][31:0] lane_entry;
  logic [3:0][15:0] lane_page;
  logic [3:0]       lane_shared;

  assign window = word_swap ? {word_even, word_odd} : {word_odd, word_even};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_entry[lane] = window[3'(lane) + {1'b0, word_offset}];
    end
  end

  // Split each entry into its page and shared flag
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_page[lane] = lane_entry[lane][15:0];
    assign lane_shared[lane] = lane_entry[lane][23:17] != 7'd0;
  end

  // Output queue
  logic [2:0][3:0]       out_mask;
  logic [2:0][3:0][15:0] out_page;
  logic [2:0][3:0]       out_shared;
  logic [2:0][15:0]      out_seq_id;
  logic [2:0][23:0]      out_deadline;
  logic [2:0]            out_last;
  logic [1:0]            out_head;
  logic [1:0]            out_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= 2'd0;
      out_head <= 2'd0;
      out_tail <= 2'd0;
    end else begin
      out_count <= out_count + {1'b0, word_move} - {1'b0, pop};
      if (word_move) begin
        out_tail <= (out_tail == 2'd2) ? 2'd0 : out_tail + 2'd1;
      end
      if (pop) begin
        out_head <= (out_head == 2'd2) ? 2'd0 : out_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (word_move && (out_tail == 2'(slot))) begin
        out_mask[slot] <= word_mask;
        out_seq_id[slot] <= word_seq_id;
        out_deadline[slot] <= word_deadline;
        out_last[slot] <= word_last;
        out_page[slot] <= lane_page;
        out_shared[slot] <= lane_shared;
      end
    end
  end

  assign pending = {2'b00, read_valid} + {2'b00, word_valid} + {1'b0, out_count};

  assign rf_valid = out_count != 2'd0;
  assign rf_mask = out_mask[out_head];
  assign rf_page = out_page[out_head];
  assign rf_shared = out_shared[out_head];
  assign rf_seq_id = out_seq_id[out_head];
  assign rf_deadline = out_deadline[out_head];
  assign rf_last = out_last[out_head];

  // Fence and allocator resume
  logic need_resume;
  logic restart;

  assign restart = need_resume & !bist.on & cfg_valid & !sweep_busy & !hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_open <= 1'b0;
      need_resume <= 1'b1;
      a_resume <= 1'b0;
    end else begin
      a_resume <= restart || (lookup_fire && lk_last);

      if (bist.on) begin
        fence_open <= 1'b0;
      end else if (store_valid && store_last) begin
        fence_open <= 1'b1;
      end else if (lookup_fire && lk_last) begin
        fence_open <= 1'b0;
      end

      if (bist.on) begin
        need_resume <= 1'b1;
      end else if (restart) begin
        need_resume <= 1'b0;
      end
    end
  end

  assign idle = !read_valid && !word_valid && (out_count == 2'd0) && !fetch_valid && !store_valid;
  // The read register always moves, because a lookup is taken only while
  // every group in flight fits the output queue
  assign busy = read_valid || word_move || pop || fetch_valid || store_valid || a_resume || need_resume;

endmodule
