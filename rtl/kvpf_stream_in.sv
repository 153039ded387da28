// Stream input register

module kvpf_stream_in #(
  parameter int WIDTH = 128
) (
  input  logic             core_clk,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             s_tvalid,
  output logic             s_tready,
  input  logic [WIDTH-1:0] s_tdata,
  input  logic             s_tlast,
  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data,
  output logic             m_last,
  input  logic             m_en,
  input  logic             resume,
  input  logic             hold,
  input  logic             hold_step,
  output logic             wake
);

  logic             accept;
  logic             take;
  logic             head_valid;
  logic             head_valid_next;
  logic [WIDTH-1:0] head_data;
  logic             head_last;
  logic             spare_valid;
  logic             spare_valid_next;
  logic [WIDTH-1:0] spare_data;
  logic             spare_last;
  logic             stopped;
  logic             stopped_next;
  logic             in_step;
  logic             in_step_next;
  logic             hold_now;

  // A transfer out needs an edge of the consumer's clock
  assign accept = s_tvalid & s_tready;
  assign take = head_valid & m_ready & m_en;

  // Buffer occupancy
  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (take) begin
      head_valid_next = spare_valid | accept;
      spare_valid_next = 1'b0;
    end else if (accept) begin
      head_valid_next = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  // Stop after a last beat until the consumer resumes
  always_comb begin
    stopped_next = stopped;
    if (resume && m_en) begin
      stopped_next = 1'b0;
    end
    if (accept && s_tlast) begin
      stopped_next = 1'b1;
    end
  end

  // A step is open at the port from its first beat until its last beat.
  // hold_step closes the port only between steps, so a step already begun is
  // always taken whole.
  assign in_step_next = accept ? !s_tlast : in_step;
  assign hold_now = hold | (hold_step & !in_step_next);

  // Hold reaches s_tready one edge after it rises, because s_tready is a flop
  always_ff @(posedge core_clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      stopped <= 1'b1;
      in_step <= 1'b0;
      s_tready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      stopped <= stopped_next;
      in_step <= in_step_next;
      s_tready <= !stopped_next && !hold_now && !spare_valid_next && !rst_early;
    end
  end

  // Beat data
  always_ff @(posedge core_clk) begin
    if (take && spare_valid) begin
      head_data <= spare_data;
      head_last <= spare_last;
    end else if (accept && (take || !head_valid)) begin
      head_data <= s_tdata;
      head_last <= s_tlast;
    end

    if (accept && head_valid && !take) begin
      spare_data <= s_tdata;
      spare_last <= s_tlast;
    end
  end

  assign m_valid = head_valid;
  assign m_data = head_data;
  assign m_last = head_last;

  // Clock the consumer while a beat that it can take waits or arrives. Its
  // ready changes only at its own edges, so a masked beat is seen after one.
  assign wake = (head_valid | accept) & m_ready;

endmodule
