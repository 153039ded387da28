// SECDED check byte

module kvpf_secded (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Place data bits on the code positions that are not powers of two
  function automatic logic [63:0] check_mask(int j);
    logic [63:0] mask;
    logic [7:0] position;
    int bit_index;
    mask = '0;
    bit_index = 0;
    for (int p = 3; p < 72; p++) begin
      position = 8'(p);
      if ((position & (position - 8'd1)) != 8'd0) begin
        // Fold c[6:0] into the overall parity, which leaves the bits of even position weight
        if (j == 7) begin
          mask[bit_index] = ~^position[6:0];
        end else begin
          mask[bit_index] = position[j];
        end
        bit_index++;
      end
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 8; j++) begin : g_check
    localparam logic [63:0] MASK = check_mask(j);

    assign check[j] = ^(data & MASK);
  end

endmodule
