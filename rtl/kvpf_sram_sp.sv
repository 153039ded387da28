// Single-port SRAM wrapper with BIST access

module kvpf_sram_sp
  import kvpf_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input  bist_cmd_t        bist,
  output logic             bist_fail
);

  logic             mem_ce;
  logic             mem_we;
  logic [7:0]       mem_addr;
  logic [WIDTH-1:0] mem_wdata;
  logic             check_q;
  logic             xbit_q;

  // Select the BIST port while it owns the macro
  assign mem_ce = bist.on ? bist.ce : ce;
  assign mem_we = bist.on ? bist.we : we;
  assign mem_addr = bist.on ? bist.addr : addr;
  assign mem_wdata = bist.on ? {WIDTH{bist.wbit}} : wdata;

  if (WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_mem (
      .clk(clk),
      .ce_in(mem_ce),
      .we_in(mem_we),
      .addr_in(mem_addr),
      .wd_in(mem_wdata),
      .rd_out(rdata)
    );
  end else begin : g_256x64
    fakeram_256x64 u_mem (
      .clk(clk),
      .ce_in(mem_ce),
      .we_in(mem_we),
      .addr_in(mem_addr),
      .wd_in(mem_wdata),
      .rd_out(rdata)
    );
  end

  // Compare read data one cycle after the BIST read
  always_ff @(posedge clk) begin
    check_q <= bist.on & bist.check;
    xbit_q <= bist.xbit;
    if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (check_q && (rdata != {WIDTH{xbit_q}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
