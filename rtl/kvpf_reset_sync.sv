// Reset synchronizer

module kvpf_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic [1:0] stage_n;
  logic [1:0] hold_n;

  // Release the asynchronous reset on a clock edge
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage_n <= 2'b00;
    end else begin
      stage_n <= {stage_n[0], 1'b1};
    end
  end

  // Retime the assertion too, so that synchronous resets and clock-gate
  // enables never see the asynchronous edge of the input.
  always_ff @(posedge clk) begin
    hold_n <= {hold_n[0], stage_n[1]};
  end

  assign rst = !hold_n[1];

endmodule
