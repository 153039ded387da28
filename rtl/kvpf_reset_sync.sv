// Reset synchronizer

module kvpf_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst,
  output logic rst_early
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

  // Assert one edge ahead of rst, for handshake outputs that must close
  // before the logic behind them enters reset
  assign rst_early = !hold_n[0];

endmodule
