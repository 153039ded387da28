// SECDED check byte

module kvpf_secded (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Place data bits on the code positions that are not powers of two
  function automatic logic [7:0][63:0] check_masks();
    logic [7:0][63:0] masks;
    logic [7:0] position;
    int bit_index;
    masks = '0;
    bit_index = 0;
    for (int p = 3; p < 72; p++) begin
      position = 8'(p);
      if ((position & (position - 8'd1)) != 8'd0) begin
        for (int j = 0; j < 7; j++) begin
          masks[j][bit_index] = position[j];
        end
        // Fold c[6:0] into the overall parity, which leaves the bits of even position weight
        masks[7][bit_index] = ~^position[6:0];
        bit_index++;
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] MASKS = check_masks();

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & MASKS[j]);
    end
  end

endmodule
