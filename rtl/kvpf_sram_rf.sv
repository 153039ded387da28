// Two-port register file wrapper with BIST access

module kvpf_sram_rf
  import kvpf_pkg::*;
(
  input  logic        clk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  bist_cmd_t   bist,
  output logic        bist_fail
);

  logic        bist_access;
  logic        mem_re;
  logic        mem_we;
  logic [6:0]  mem_raddr;
  logic [6:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;
  logic        check_q;
  logic        xbit_q;

  // Skip BIST addresses above the 128 rows
  assign bist_access = bist.ce & !bist.addr[7];

  // Select the BIST port while it owns the macro
  assign mem_re = bist.on ? (bist_access & !bist.we) : re;
  assign mem_we = bist.on ? (bist_access & bist.we) : we;
  assign mem_raddr = bist.on ? bist.addr[6:0] : raddr;
  assign mem_waddr = bist.on ? bist.addr[6:0] : waddr;
  assign mem_wdata = bist.on ? {64{bist.wbit}} : wdata;
  assign mem_wmask = bist.on ? {64{1'b1}} : wmask;

  fakeregfile_128x64 u_mem (
    .rclk(clk),
    .wclk(clk),
    .ren_in(mem_re),
    .wen_in(mem_we),
    .raddr_in(mem_raddr),
    .waddr_in(mem_waddr),
    .wdata_in(mem_wdata),
    .wmask_in(mem_wmask),
    .rdata_out(rdata)
  );

  // Compare read data one cycle after the BIST read
  always_ff @(posedge clk) begin
    check_q <= bist.on & bist.check & !bist.addr[7];
    xbit_q <= bist.xbit;
    if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (check_q && (rdata != {64{xbit_q}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
