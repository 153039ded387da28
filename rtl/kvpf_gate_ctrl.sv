// Root clock gate enables

module kvpf_gate_ctrl (
  input  logic       core_clk,
  input  logic       rst,
  input  logic       bist_busy,
  input  logic       bist_request,
  input  logic [3:0] front_busy,
  input  logic       seq_wake,
  input  logic       alloc_wake,
  input  logic       set_pending,
  input  logic [1:0] port_busy,
  input  logic [1:0] list_busy,
  input  logic [1:0] map_wake,
  input  logic [1:0] credit_q,
  output logic       front_en,
  output logic [1:0] port_en,
  output logic       bist_en
);

  // Front end
  always_ff @(posedge core_clk) begin
    if (rst) begin
      front_en <= 1'b1;
    end else begin
      front_en <= bist_busy | (|front_busy) | seq_wake | alloc_wake | set_pending;
    end
  end

  // Issue ports
  always_ff @(posedge core_clk) begin
    if (rst) begin
      port_en <= 2'b11;
    end else begin
      port_en <= {2{bist_busy}} | port_busy | list_busy | map_wake | credit_q;
    end
  end

  // BIST sequencer
  always_ff @(posedge core_clk) begin
    if (rst) begin
      bist_en <= 1'b1;
    end else begin
      bist_en <= bist_busy | bist_request;
    end
  end

endmodule
