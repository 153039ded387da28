// Port FIFO write side with two writes a cycle

module kvpf_stage_fifo
  import kvpf_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             push_valid,
  input  desc_t [1:0]            push_data,
  input  logic [$clog2(DEPTH):0] read_ptr,
  output desc_t                  head_data,
  output logic [$clog2(DEPTH):0] write_ptr
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int ROWS = DEPTH / 2;

  desc_t             entry [DEPTH];
  logic [1:0]        push_count;
  desc_t [1:0]       column_data;
  logic [1:0]        column_en;
  logic [ROWS-1:0]   row_this;
  logic [ROWS-1:0]   row_next;

  assign push_count = 2'(push_valid[0]) + 2'(push_valid[1]);

  // Steer lanes onto the even and odd columns, lane 0 at the write pointer
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      column_data[c] = (1'(c) == write_ptr[0]) ? push_data[0] : push_data[1];
      column_en[c] = (1'(c) == write_ptr[0]) ? push_valid[0] : push_valid[1];
    end
  end

  // Decode the row of the write pointer and the row after it
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      row_this[i] = (write_ptr[ADDR_W-1:1] == (ADDR_W-1)'(i));
      row_next[i] = (write_ptr[ADDR_W-1:1] == (ADDR_W-1)'((i + ROWS - 1) % ROWS));
    end
  end

  // Write the even column into the next row when the pointer is odd
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (column_en[e % 2] && ((e % 2 == 0 && write_ptr[0]) ? row_next[e / 2] : row_this[e / 2])) begin
        entry[e] <= column_data[e % 2];
      end
    end
  end

  // Entry and wrap bit. The read pointer belongs to the port's clock region,
  // so neither side keeps a count.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + (ADDR_W+1)'(push_count);
    end
  end

  assign head_data = entry[read_ptr[ADDR_W-1:0]];

endmodule
