// Sequence intake and page groups

module kvpf_intake
  import kvpf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  cfg_t         cfg,
  input  logic         cfg_valid,
  input  logic         hold,
  input  logic         s_valid,
  output logic         s_ready,
  input  logic [127:0] s_data,
  input  logic         s_last,
  output logic         resume,
  output logic         lk_valid,
  input  logic         lk_ready,
  output logic [10:0]  lk_entry,
  output logic [2:0]   lk_count,
  output logic [15:0]  lk_seq_id,
  output logic [23:0]  lk_deadline,
  output logic         lk_last,
  input  logic         fence_open,
  input  logic         step_done,
  input  logic         sweep_busy,
  output logic         step_inc,
  output logic         between_steps,
  output logic         busy
);

  // Beat fields
  logic [15:0] beat_seq_id;
  logic [23:0] beat_context;
  logic [10:0] beat_base;
  logic [23:0] beat_deadline;
  logic [23:0] beat_pages;
  logic        accept;

  assign beat_seq_id = s_data[15:0];
  assign beat_context = s_data[39:16];
  assign beat_base = s_data[50:40];
  assign beat_deadline = s_data[87:64];
  assign beat_pages = beat_context >> cfg.page_shift;
  assign accept = s_valid & s_ready;

  // Decoded beat
  logic        decode_valid;
  logic [15:0] decode_seq_id;
  logic [23:0] decode_deadline;
  logic [10:0] decode_base;
  logic [10:0] decode_span;
  logic        decode_last;

  // Group generator
  logic        group_valid;
  logic [10:0] group_entry;
  logic [10:0] group_left;
  logic        group_final;
  logic [2:0]  group_count;
  logic        group_step_last;
  logic        group_last;
  logic [15:0] group_seq_id;
  logic [23:0] group_deadline;
  logic        send;
  logic        group_free;
  logic        load;
  logic        advance;
  logic        final_next;
  logic [1:0]  left_low;

  assign send = lk_valid & lk_ready;
  assign group_free = !group_valid || (send && group_final);
  assign load = decode_valid & group_free;
  assign advance = send & !group_final;
  assign s_ready = !decode_valid || group_free;

  // Register the page span before the generator counts it
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else if (accept) begin
      decode_valid <= 1'b1;
    end else if (load) begin
      decode_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      decode_seq_id <= beat_seq_id;
      decode_deadline <= beat_deadline;
      decode_base <= beat_base;
      decode_span <= beat_pages[10:0];
      decode_last <= s_last;
    end
  end

  // Entries left after this group, minus one
  always_comb begin
    if (load) begin
      final_next = decode_span[10:2] == 9'd0;
      left_low = decode_span[1:0];
    end else begin
      final_next = group_left[10:2] == 9'd1;
      left_low = group_left[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else if (load) begin
      group_valid <= 1'b1;
    end else if (send && group_final) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load || advance) begin
      group_final <= final_next;
      group_count <= final_next ? {1'b0, left_low} + 3'd1 : 3'd4;
    end

    if (load) begin
      group_entry <= decode_base;
      group_left <= decode_span;
      group_step_last <= decode_last;
      group_last <= decode_last & final_next;
      group_seq_id <= decode_seq_id;
      group_deadline <= decode_deadline;
    end else if (advance) begin
      group_entry[10:2] <= group_entry[10:2] + 9'd1;
      group_left[10:2] <= group_left[10:2] - 9'd1;
      group_last <= group_step_last & final_next;
    end
  end

  assign lk_valid = group_valid & fence_open;
  assign lk_entry = group_entry;
  assign lk_count = group_count;
  assign lk_seq_id = group_seq_id;
  assign lk_deadline = group_deadline;
  assign lk_last = group_last;

  // Step tracking
  logic wait_done;
  logic wait_resume;
  logic in_step;
  logic start;

  assign start = wait_resume & !wait_done & fence_open & cfg_valid & !sweep_busy & !hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_done <= 1'b0;
      wait_resume <= 1'b1;
      in_step <= 1'b0;
      resume <= 1'b0;
      step_inc <= 1'b0;
    end else begin
      resume <= start;
      step_inc <= accept & s_last;

      if (send && lk_last) begin
        wait_done <= 1'b1;
      end else if (step_done) begin
        wait_done <= 1'b0;
      end

      if (step_done && wait_done) begin
        wait_resume <= 1'b1;
      end else if (start) begin
        wait_resume <= 1'b0;
      end

      if (accept) begin
        in_step <= 1'b1;
      end else if (send && lk_last) begin
        in_step <= 1'b0;
      end
    end
  end

  assign between_steps = !in_step;

  // Count a beat or group only where it moves. A group that waits for the
  // fence is clocked again by the block table's allocator stages.
  assign busy = load | send | resume | step_inc | (wait_resume & fence_open);

endmodule
