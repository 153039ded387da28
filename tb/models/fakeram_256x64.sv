// Single-port RAM model

module fakeram_256x64 (
  output logic [64-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic          we_in,
  input  logic [64-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [64-1:0] mem [0:256-1];
  int probe_slot;

  // Register with the bench's activity probe
  initial begin
    probe_slot = kvpf_macro_probe::attach(kvpf_macro_probe::KIND_LIST);
  end

  // Count clock edges and enabled cycles
  always @(posedge clk) begin
    kvpf_macro_probe::count_clock(probe_slot);
    if (ce_in) begin
      kvpf_macro_probe::count_enable(probe_slot);
    end
  end

  // Read and write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] ^ {64{kvpf_macro_probe::fault[probe_slot]}};
    end
  end

endmodule
