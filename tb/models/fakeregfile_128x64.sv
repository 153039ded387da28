// Two-port register file model

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] mem [0:127];
  int probe_slot;

  // Register with the bench's activity probe
  initial begin
    probe_slot = kvpf_macro_probe::attach(kvpf_macro_probe::KIND_BITMAP);
  end

  // Count clock edges and enabled cycles, with both ports on one clock
  always @(posedge rclk) begin
    kvpf_macro_probe::count_clock(probe_slot);
    if (ren_in || wen_in) begin
      kvpf_macro_probe::count_enable(probe_slot);
    end
  end

  // Write only the bits whose mask is set
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the old word when both ports meet on one row
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] ^ {64{kvpf_macro_probe::fault[probe_slot]}};
    end
  end

endmodule
