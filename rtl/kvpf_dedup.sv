// Duplicate filter on the page bitmap

module kvpf_dedup
  import kvpf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         rf_valid,
  output logic                         rf_ready,
  input  logic [3:0]                   rf_mask,
  input  logic [3:0][PAGE_W-1:0]       rf_page,
  input  logic [3:0]                   rf_shared,
  input  logic [ID_W-1:0]              rf_seq_id,
  input  logic [DEADLINE_W-1:0]        rf_deadline,
  input  logic                         rf_last,
  output logic [1:0]                   st_valid,
  input  logic                         st_ready,
  output logic [1:0][PAGE_W-1:0]       st_page,
  output logic [1:0][ID_W-1:0]         st_seq_id,
  output logic [1:0][DEADLINE_W-1:0]   st_deadline,
  output logic                         step_done,
  output logic                         sweep_busy,
  output logic [1:0]                   dup_inc,
  output logic                         idle,
  output logic                         busy,
  input  bist_cmd_t                    bist,
  output logic [7:0]                   bist_fail
);

  localparam int GROUP_W = ID_W + DEADLINE_W;
  localparam int REF_W = PAGE_W + GROUP_W;

  // Shared references wait in a queue of 64. Their sequence and deadline
  // are kept once per group in a queue of 16 groups.
  localparam int SHARED_DEPTH = 64;
  localparam int GROUP_DEPTH = 16;
  localparam int BYPASS_DEPTH = 32;
  localparam int OWNER_DEPTH = 8;

  logic                          accept;
  logic [3:0]                    shared_push;
  logic [3:0]                    bypass_push;
  logic [3:0]                    group_end;
  logic [3:0][PAGE_W:0]          shared_data;
  logic [3:0][REF_W-1:0]         bypass_data;
  logic [1:0][PAGE_W:0]          shared_head;
  logic [1:0][GROUP_W-1:0]       group_head;
  logic [1:0][REF_W-1:0]         bypass_head;
  logic [1:0][REF_W-1:0]         owner_head;
  logic [1:0][REF_W-1:0]         owner_data;
  logic [6:0]                    shared_count;
  logic [4:0]                    group_count;
  logic [5:0]                    bypass_count;
  logic [3:0]                    owner_count;
  logic [1:0]                    shared_pop;
  logic [1:0]                    group_pop;
  logic [1:0]                    bypass_pop;
  logic [1:0]                    owner_pop;
  logic [1:0]                    owner_drain;
  logic [1:0]                    bypass_drain;
  logic [2:0]                    shared_added;
  logic [2:0]                    bypass_added;
  logic [6:0]                    shared_next;
  logic [4:0]                    group_next;
  logic [5:0]                    bypass_held;
  logic                          bypass_room;

  logic [1:0]                    head_valid;
  logic [1:0][PAGE_W-1:0]        head_page;
  logic [1:0]                    head_last;
  logic                          owner_room;
  logic                          same_bank;
  logic                          take0;
  logic                          take1;
  logic [1:0]                    forward;

  logic [1:0]                    read_valid;
  logic [1:0][PAGE_W-1:0]        read_page;
  logic [1:0]                    read_last;
  logic [1:0]                    read_dup;
  logic [7:0]                    bank_bit;

  logic [1:0]                    set_valid;
  logic [1:0][PAGE_W-1:0]        set_page;
  logic [1:0]                    set_last;
  logic [1:0]                    set_dup;
  logic [1:0]                    set_hit;
  logic [1:0]                    owner;
  logic [1:0]                    duplicate;

  logic [7:0]                    mem_re;
  logic [7:0][6:0]               mem_raddr;
  logic [7:0][63:0]              mem_rdata;
  logic [7:0]                    mem_we;
  logic [7:0][6:0]               mem_waddr;
  logic [7:0][63:0]              mem_wmask;
  logic [1:0][63:0]              set_bit_mask;

  logic                          closing;
  logic                          swept;
  logic                          sweeping;
  logic [6:0]                    sweep_row;
  logic [7:0]                    sweep_banks;
  logic [7:0]                    dirty;
  logic                          tests_idle;
  logic                          outputs_idle;
  logic                          output_free;
  logic                          refill;
  logic                          sweep_start;
  logic                          step_end;

  // Input split
  assign accept = rf_valid & rf_ready;
  assign shared_push = accept ? (rf_mask & rf_shared) : 4'b0000;
  assign bypass_push = accept ? (rf_mask & ~rf_shared) : 4'b0000;

  // Mark the last shared reference of each group
  assign group_end[3] = shared_push[3];
  assign group_end[2] = shared_push[2] & !shared_push[3];
  assign group_end[1] = shared_push[1] & !(|shared_push[3:2]);
  assign group_end[0] = shared_push[0] & !(|shared_push[3:1]);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      shared_data[j] = {group_end[j], rf_page[j]};
      bypass_data[j] = {rf_page[j], rf_seq_id, rf_deadline};
    end
  end

  // Count the queues after this edge's pushes and pops
  assign shared_added = 3'(shared_push[0]) + 3'(shared_push[1]) + 3'(shared_push[2]) + 3'(shared_push[3]);
  assign bypass_added = 3'(bypass_push[0]) + 3'(bypass_push[1]) + 3'(bypass_push[2]) + 3'(bypass_push[3]);
  assign shared_next = shared_count + 7'(shared_added) - 7'(shared_pop);
  assign group_next = group_count + 5'(|shared_push) - 5'(group_pop);
  assign bypass_held = bypass_count + 6'(bypass_added);

  // Select the output pop last, because st_ready settles late in the cycle
  assign bypass_room = output_free ? (bypass_held - 6'(bypass_drain) <= 6'(BYPASS_DEPTH - 4))
                                   : (bypass_held <= 6'(BYPASS_DEPTH - 4));

  // Accept a group only when every queue has room for it after this edge.
  // The ready flop leaves the counts off the input path.
  always_ff @(posedge clk) begin
    if (rst) begin
      rf_ready <= 1'b0;
    end else begin
      rf_ready <= !closing && !(accept && rf_last) && !sweeping
                  && (shared_next <= 7'(SHARED_DEPTH - 4))
                  && (group_next <= 5'(GROUP_DEPTH - 1))
                  && bypass_room;
    end
  end

  // Reference queues
  kvpf_dedup_queue #(
    .DEPTH(SHARED_DEPTH),
    .WIDTH(PAGE_W + 1),
    .LANES(4)
  ) u_shared (
    .clk(clk),
    .rst(rst),
    .push_valid(shared_push),
    .push_data(shared_data),
    .pop(shared_pop),
    .head_data(shared_head),
    .count(shared_count)
  );

  kvpf_dedup_queue #(
    .DEPTH(GROUP_DEPTH),
    .WIDTH(GROUP_W),
    .LANES(1)
  ) u_group (
    .clk(clk),
    .rst(rst),
    .push_valid(|shared_push),
    .push_data({rf_seq_id, rf_deadline}),
    .pop(group_pop),
    .head_data(group_head),
    .count(group_count)
  );

  kvpf_dedup_queue #(
    .DEPTH(BYPASS_DEPTH),
    .WIDTH(REF_W),
    .LANES(4)
  ) u_bypass (
    .clk(clk),
    .rst(rst),
    .push_valid(bypass_push),
    .push_data(bypass_data),
    .pop(bypass_pop),
    .head_data(bypass_head),
    .count(bypass_count)
  );

  // Test lanes
  // Results land in the owner queue two cycles after the test, so a test
  // starts only while the queue has room for everything in flight.
  assign owner_room = (owner_count <= 4'(OWNER_DEPTH - 6));
  assign same_bank = (head_page[0][2:0] == head_page[1][2:0]);
  assign take0 = head_valid[0] & owner_room;
  // A second reference of the same bank waits a cycle. A copy of the same
  // page then finds the first one in the read stage.
  assign take1 = take0 & head_valid[1] & !same_bank;

  // Refill the head pair from the shared queue
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 2'b00;
    end else begin
      if (take1 || (take0 && !head_valid[1]) || !head_valid[0]) begin
        head_valid[0] <= (shared_count != 0);
        head_valid[1] <= (shared_count > 1);
      end else if (take0 || !head_valid[1]) begin
        head_valid[0] <= 1'b1;
        head_valid[1] <= (shared_count != 0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take1 || (take0 && !head_valid[1]) || !head_valid[0]) begin
      {head_last[0], head_page[0]} <= shared_head[0];
      {head_last[1], head_page[1]} <= shared_head[1];
    end else if (take0 || !head_valid[1]) begin
      if (take0) begin
        head_last[0] <= head_last[1];
        head_page[0] <= head_page[1];
      end
      {head_last[1], head_page[1]} <= shared_head[0];
    end
  end

  always_comb begin
    if (take1 || (take0 && !head_valid[1]) || !head_valid[0]) begin
      shared_pop = (shared_count > 1) ? 2'd2 : 2'(shared_count);
    end else if (take0 || !head_valid[1]) begin
      shared_pop = (shared_count != 0) ? 2'd1 : 2'd0;
    end else begin
      shared_pop = 2'd0;
    end
  end

  // Compare each new test with the tests whose set has not landed
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      forward[l] = (read_valid[0] && read_page[0] == head_page[l])
                   || (read_valid[1] && read_page[1] == head_page[l])
                   || (set_valid[0] && set_page[0] == head_page[l])
                   || (set_valid[1] && set_page[1] == head_page[l]);
    end
  end

  // Bitmap reads
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      mem_re[b] = (take0 && head_page[0][2:0] == 3'(b)) || (take1 && head_page[1][2:0] == 3'(b));
      mem_raddr[b] = (head_page[0][2:0] == 3'(b)) ? head_page[0][9:3] : head_page[1][9:3];
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 2'b00;
    end else begin
      read_valid <= {take1, take0};
    end
  end

  always_ff @(posedge clk) begin
    if (take0) begin
      read_page <= head_page;
      read_last <= head_last;
      read_dup <= forward;
    end
  end

  // Select each bank's tested bit before registering it
  for (genvar b = 0; b < 8; b++) begin : g_bank_bit
    always_ff @(posedge clk) begin
      if (read_valid[0]) begin
        if (read_page[0][2:0] == 3'(b)) begin
          bank_bit[b] <= mem_rdata[b][read_page[0][15:10]];
        end else begin
          bank_bit[b] <= mem_rdata[b][read_page[1][15:10]];
        end
      end
    end
  end

  // Set stage
  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 2'b00;
    end else begin
      set_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[0]) begin
      set_page <= read_page;
      set_last <= read_last;
      set_dup <= read_dup;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_set
    always_comb begin
      set_hit[l] = bank_bit[set_page[l][2:0]];
      duplicate[l] = set_valid[l] & (set_dup[l] | set_hit[l]);
      owner[l] = set_valid[l] & !set_dup[l] & !set_hit[l];
      set_bit_mask[l] = 64'd1 << set_page[l][15:10];
    end
  end

  // Bitmap writes: set the owner's bit, or clear whole rows in a sweep
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (sweeping) begin
        mem_we[b] = sweep_banks[b];
        mem_waddr[b] = sweep_row;
        mem_wmask[b] = '1;
      end else begin
        mem_we[b] = (owner[0] && set_page[0][2:0] == 3'(b)) || (owner[1] && set_page[1][2:0] == 3'(b));
        if (set_valid[0] && set_page[0][2:0] == 3'(b)) begin
          mem_waddr[b] = set_page[0][9:3];
          mem_wmask[b] = set_bit_mask[0];
        end else begin
          mem_waddr[b] = set_page[1][9:3];
          mem_wmask[b] = set_bit_mask[1];
        end
      end
    end
  end

  // Bitmap banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    kvpf_sram_rf u_bank (
      .clk(clk),
      .re(mem_re[b]),
      .raddr(mem_raddr[b]),
      .rdata(mem_rdata[b]),
      .we(mem_we[b]),
      .waddr(mem_waddr[b]),
      .wdata({64{!sweeping}}),
      .wmask(mem_wmask[b]),
      .bist(bist),
      .bist_fail(bist_fail[b])
    );
  end

  // Owners with their group's sequence and deadline
  assign group_pop = 2'(set_valid[0] & set_last[0]) + 2'(set_valid[1] & set_last[1]);
  assign owner_data[0] = {set_page[0], group_head[0]};
  assign owner_data[1] = {set_page[1], (set_last[0] ? group_head[1] : group_head[0])};

  kvpf_dedup_queue #(
    .DEPTH(OWNER_DEPTH),
    .WIDTH(REF_W),
    .LANES(2)
  ) u_owner (
    .clk(clk),
    .rst(rst),
    .push_valid(owner),
    .push_data(owner_data),
    .pop(owner_pop),
    .head_data(owner_head),
    .count(owner_count)
  );

  // Duplicate count
  always_ff @(posedge clk) begin
    if (rst) begin
      dup_inc <= 2'd0;
    end else begin
      dup_inc <= 2'(duplicate[0]) + 2'(duplicate[1]);
    end
  end

  // Merge owners ahead of bypassed pages into the output lanes
  assign output_free = !st_valid[0] || st_ready;

  always_comb begin
    owner_drain = 2'd0;
    bypass_drain = 2'd0;
    if (owner_count > 1) begin
      owner_drain = 2'd2;
    end else if (owner_count == 1) begin
      owner_drain = 2'd1;
      bypass_drain = (bypass_count != 0) ? 2'd1 : 2'd0;
    end else begin
      bypass_drain = (bypass_count > 1) ? 2'd2 : 2'(bypass_count);
    end
  end

  assign owner_pop = output_free ? owner_drain : 2'd0;
  assign bypass_pop = output_free ? bypass_drain : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid <= 2'b00;
    end else if (output_free) begin
      st_valid[0] <= (owner_count != 0) || (bypass_count != 0);
      st_valid[1] <= (6'(owner_count) + bypass_count) > 1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (owner_count != 0) begin
        {st_page[0], st_seq_id[0], st_deadline[0]} <= owner_head[0];
      end else if (bypass_count != 0) begin
        {st_page[0], st_seq_id[0], st_deadline[0]} <= bypass_head[0];
      end
      if (owner_count > 1) begin
        {st_page[1], st_seq_id[1], st_deadline[1]} <= owner_head[1];
      end else if (owner_count == 1 && bypass_count != 0) begin
        {st_page[1], st_seq_id[1], st_deadline[1]} <= bypass_head[0];
      end else if (bypass_count > 1) begin
        {st_page[1], st_seq_id[1], st_deadline[1]} <= bypass_head[1];
      end
    end
  end

  // Step end and sweeps
  assign tests_idle = (shared_count == 0) && !head_valid[0] && !read_valid[0] && !set_valid[0];
  assign outputs_idle = (owner_count == 0) && (bypass_count == 0) && !st_valid[0];
  assign sweep_start = closing && !swept && !sweeping && tests_idle;
  assign step_end = closing && swept && outputs_idle;

  // Sweep all banks after reset, because their contents are unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= 1'b0;
      swept <= 1'b0;
      sweeping <= 1'b1;
      sweep_row <= '0;
      sweep_banks <= 8'hff;
      dirty <= 8'h00;
      step_done <= 1'b0;
    end else begin
      step_done <= 1'b0;
      if (accept && rf_last) begin
        closing <= 1'b1;
      end

      // Mark banks that an owner set
      if (!sweeping) begin
        dirty <= dirty | mem_we;
      end

      // Start the step's sweep once every test has finished
      if (sweep_start) begin
        if (dirty != 8'h00) begin
          sweeping <= 1'b1;
          sweep_banks <= dirty;
          dirty <= 8'h00;
        end else begin
          swept <= 1'b1;
        end
      end

      if (sweeping) begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_row == 7'd127) begin
          sweeping <= 1'b0;
          swept <= closing;
        end
      end

      // End the step when its last page has left
      if (step_end) begin
        step_done <= 1'b1;
        closing <= 1'b0;
        swept <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweeping;

  // Activity
  assign idle = tests_idle && outputs_idle && !sweeping && !closing;

  // Count a reference only where it moves. The read and set stages always
  // move, and lane 1 never holds a reference without lane 0. A full output
  // register moves with st_ready, which the stage counts.
  assign refill = !st_valid[0] && ((owner_count != 0) || (bypass_count != 0));
  assign busy = (shared_pop != 2'd0) || take0 || read_valid[0] || set_valid[0] || refill
                || sweeping || sweep_start || step_end || step_done || (dup_inc != 2'd0);

endmodule
