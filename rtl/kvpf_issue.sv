// Issue port window and pick

module kvpf_issue
  import kvpf_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic              core_clk,
  input  logic              clk,
  input  logic              en,
  input  logic              rst,
  input  logic [BUSY_W-1:0] bank_busy,
  input  logic              wr_valid,
  output logic              wr_ready,
  input  desc_t             wr_desc,
  input  logic              credit,
  output logic              iss_valid,
  output logic [WORD_W-1:0] iss_data,
  output logic              credit_q,
  output logic              busy,
  output logic              empty
);

  localparam int BANKS = 1 << BANK_W;
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = BANKS / GROUP_SIZE;
  localparam int PAIRS = WINDOW_DEPTH * (WINDOW_DEPTH - 1) / 2;

  // Pair bit of entries a < b, in the priority matrix set when a goes first
  function automatic int pair_index(int a, int b);
    return a * (2 * WINDOW_DEPTH - a - 1) / 2 + (b - a - 1);
  endfunction

  logic [CREDIT_W-1:0] credit_count;
  logic                credit_ok;

  logic                input_valid;
  desc_t               input_desc;
  logic [7:0]          input_check;
  logic [BUSY_W-1:0]   input_copy;
  logic                input_move;

  logic                staged_valid;
  logic [WORD_W-1:0]   staged_word;
  logic [BUSY_W-1:0]   staged_count;
  logic                staged_issued_bank;
  logic [BUSY_W-1:0]   staged_count_next;
  logic                has_free;
  logic                write;

  logic [WINDOW_DEPTH-1:0]             entry_valid;
  logic [WINDOW_DEPTH-1:0]             entry_ready;
  logic [WINDOW_DEPTH-1:0][WORD_W-1:0] entry_word;
  logic [WINDOW_DEPTH-1:0][BUSY_W-1:0] entry_count;
  logic [PAIRS-1:0]                    priority_bits;
  logic [PAIRS-1:0]                    same_bank_bits;

  logic [WINDOW_DEPTH-1:0] write_slot;
  logic [WINDOW_DEPTH-1:0] earlier_deadline;
  logic [WINDOW_DEPTH-1:0] staged_same_bank;
  logic [WINDOW_DEPTH-1:0] beaten;
  logic [WINDOW_DEPTH-1:0] grant;
  logic [WINDOW_DEPTH-1:0] hit;
  logic                    hit_staged;
  logic                    issue;
  logic [WORD_W-1:0]       issue_word;

  logic [BUSY_W-1:0] reload;
  logic [BUSY_W-1:0] issue_reload;
  logic [BUSY_W-1:0] late_reload;
  logic              reload_zero;

  logic [BANKS-1:0][BUSY_W-1:0] timer;
  logic [GROUPS-1:0]            group_active;
  logic [BUSY_W-1:0]            bank_timer;
  logic [BUSY_W-1:0]            countdown;
  logic [BUSY_W-1:0]            countdown_next;

  // Credit input and count
  always_ff @(posedge core_clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit;
    end
  end

  // Count an issue only at an edge that reaches the port region
  always_ff @(posedge core_clk) begin
    if (rst) begin
      credit_count <= '0;
    end else if (issue & en) begin
      if (!credit_q) begin
        credit_count <= credit_count - CREDIT_W'(1);
      end
    end else if (credit_q) begin
      credit_count <= credit_count + CREDIT_W'(1);
    end
  end

  assign credit_ok = |credit_count;

  // Input register
  assign input_move = input_valid & (~staged_valid | has_free);
  assign wr_ready = ~rst & (~input_valid | ~staged_valid | has_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else if (wr_valid & wr_ready) begin
      input_valid <= 1'b1;
    end else if (input_move) begin
      input_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid & wr_ready) begin
      input_desc <= wr_desc;
    end
  end

  kvpf_secded u_secded (
    .data(input_desc),
    .check(input_check)
  );

  // Copy the bank timer as it will be after this edge
  assign bank_timer = timer[{input_desc.pc, input_desc.bank}];

  always_comb begin
    if (iss_valid & (iss_data[23:16] == {input_desc.pc, input_desc.bank})) begin
      input_copy = late_reload;
    end else if (bank_timer != '0) begin
      input_copy = bank_timer - BUSY_W'(1);
    end else begin
      input_copy = '0;
    end
  end

  // Staging register, which counts like a window entry while it waits
  assign has_free = ~&entry_valid;
  assign write = staged_valid & has_free;
  assign staged_issued_bank = iss_valid & (staged_word[23:16] == iss_data[23:16]);

  always_comb begin
    if (staged_issued_bank) begin
      staged_count_next = late_reload;
    end else if (staged_count != '0) begin
      staged_count_next = staged_count - BUSY_W'(1);
    end else begin
      staged_count_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else if (input_move) begin
      staged_valid <= 1'b1;
    end else if (write) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (input_move) begin
      staged_word <= {input_check, input_desc};
      staged_count <= input_copy;
    end else if (staged_valid) begin
      staged_count <= staged_count_next;
    end
  end

  // Pick the lowest free entry
  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      write_slot[i] = write & ~entry_valid[i] & ~|(~entry_valid & ((WINDOW_DEPTH'(1) << i) - WINDOW_DEPTH'(1)));
    end
  end

  // Compare the new deadline and bank with every entry
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_compare
    always_comb begin
      earlier_deadline[i] = entry_word[i][63:40] <= staged_word[63:40];
      staged_same_bank[i] = entry_word[i][23:16] == staged_word[23:16];
    end
  end

  // Busy values
  assign reload = (bank_busy == '0) ? '0 : bank_busy - BUSY_W'(1);
  assign reload_zero = reload == '0;
  assign late_reload = (issue_reload == '0) ? '0 : issue_reload - BUSY_W'(1);

  // Block every entry that a ready entry goes ahead of
  always_comb begin
    for (int j = 0; j < WINDOW_DEPTH; j++) begin
      beaten[j] = 1'b0;
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        if (i < j) begin
          beaten[j] = beaten[j] | (entry_ready[i] & priority_bits[pair_index(i, j)]);
        end else if (i > j) begin
          beaten[j] = beaten[j] | (entry_ready[i] & ~priority_bits[pair_index(j, i)]);
        end
      end
    end
  end

  assign grant = entry_ready & ~beaten;
  assign issue = (|entry_ready) & credit_ok;

  // Broadcast the issued bank through the same-bank matrix
  always_comb begin
    for (int j = 0; j < WINDOW_DEPTH; j++) begin
      hit[j] = 1'b0;
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        if (i < j) begin
          hit[j] = hit[j] | (grant[i] & same_bank_bits[pair_index(i, j)]);
        end else if (i > j) begin
          hit[j] = hit[j] | (grant[i] & same_bank_bits[pair_index(j, i)]);
        end
      end
      hit[j] = hit[j] & credit_ok;
    end
  end

  // Reload the entry being written when its bank issues in the same cycle
  assign hit_staged = credit_ok & |(grant & staged_same_bank);

  // Select the granted word
  always_comb begin
    issue_word = '0;
    for (int j = 0; j < WINDOW_DEPTH; j++) begin
      issue_word = issue_word | ({WORD_W{grant[j]}} & entry_word[j]);
    end
  end

  // Window entries
  // Keep a ready flag beside each count so that the pick starts from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_ready <= '0;
    end else begin
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        if (write_slot[j]) begin
          entry_valid[j] <= 1'b1;
          entry_ready[j] <= hit_staged ? reload_zero : (staged_count_next == '0);
        end else begin
          if (issue & grant[j]) begin
            entry_valid[j] <= 1'b0;
          end
          entry_ready[j] <= entry_valid[j] & ~(issue & grant[j]) & (hit[j] ? reload_zero : (entry_count[j] <= BUSY_W'(1)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WINDOW_DEPTH; j++) begin
      if (write_slot[j]) begin
        entry_word[j] <= staged_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WINDOW_DEPTH; j++) begin
      if (write_slot[j]) begin
        entry_count[j] <= hit_staged ? reload : staged_count_next;
      end else if (entry_valid[j]) begin
        if (hit[j]) begin
          entry_count[j] <= reload;
        end else if (entry_count[j] != '0) begin
          entry_count[j] <= entry_count[j] - BUSY_W'(1);
        end
      end
    end
  end

  // Update the order and bank pairs of the new entry against the others
  always_ff @(posedge clk) begin
    for (int a = 0; a < WINDOW_DEPTH; a++) begin
      for (int b = a + 1; b < WINDOW_DEPTH; b++) begin
        if (write_slot[b]) begin
          priority_bits[pair_index(a, b)] <= earlier_deadline[a];
          same_bank_bits[pair_index(a, b)] <= staged_same_bank[a];
        end else if (write_slot[a]) begin
          priority_bits[pair_index(a, b)] <= ~earlier_deadline[b];
          same_bank_bits[pair_index(a, b)] <= staged_same_bank[b];
        end
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      iss_data <= '0;
      issue_reload <= '0;
    end else begin
      iss_valid <= issue;
      if (issue) begin
        iss_data <= issue_word;
        issue_reload <= reload;
      end
    end
  end

  // Bank timers
  // The issued bank's timer loads one edge late, from the output register, to keep the bank decode away from the pick. The timer copy and the staging register allow for that edge.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_comb begin
      group_active[g] = (|timer[g * GROUP_SIZE +: GROUP_SIZE]) | (iss_valid & (iss_data[23:20] == 4'(g)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (group_active[g]) begin
          for (int t = g * GROUP_SIZE; t < (g + 1) * GROUP_SIZE; t++) begin
            if (iss_valid & (iss_data[23:16] == BANK_W'(t))) begin
              timer[t] <= late_reload;
            end else if (timer[t] != '0) begin
              timer[t] <= timer[t] - BUSY_W'(1);
            end
          end
        end
      end
    end
  end

  // Countdown to the last timer reaching zero
  always_comb begin
    countdown_next = (countdown == '0) ? '0 : countdown - BUSY_W'(1);
    if (issue & (reload > countdown_next)) begin
      countdown_next = reload;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      countdown <= '0;
    end else begin
      countdown <= countdown_next;
    end
  end

  // Region status
  assign busy = ((|entry_valid) & credit_ok) | (countdown != '0) | iss_valid | input_valid | staged_valid;
  assign empty = ~|entry_valid & ~input_valid & ~staged_valid & ~iss_valid;

endmodule
