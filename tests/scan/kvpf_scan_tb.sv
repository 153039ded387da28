// Scan shift bench

module kvpf_scan_tb;

  localparam int MAX_CYCLES = 1 << 17;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  // Both clocks from one tester clock at 100 MHz, so they stay in phase
  always #5 clk = ~clk;

  // Resets released and functional inputs held low
  kvpf u_dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .seq_tvalid(1'b0),
    .seq_tready(),
    .seq_tdata('0),
    .seq_tlast(1'b0),
    .alloc_tvalid(1'b0),
    .alloc_tready(),
    .alloc_tdata('0),
    .alloc_tlast(1'b0),
    .iss0_valid(),
    .iss0_data(),
    .iss0_credit(1'b0),
    .iss1_valid(),
    .iss1_data(),
    .iss1_credit(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Sample scan_out and apply the next scan_in bits between rising edges
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR missing +pattern or +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %h %h", cycle, pattern[cycle], scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
