// Reference queue with compacting writes

module kvpf_dedup_queue #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 16,
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [LANES-1:0]             push_valid,
  input  logic [LANES-1:0][WIDTH-1:0]  push_data,
  input  logic [1:0]                   pop,
  output logic [1:0][WIDTH-1:0]        head_data,
  output logic [$clog2(DEPTH):0]       count
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int COL_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int ROWS = DEPTH / LANES;
  localparam int ROW_W = (ROWS > 1) ? $clog2(ROWS) : 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [ADDR_W-1:0] write_ptr;
  logic [ADDR_W-1:0] read_ptr;

  logic [LANES-1:0][WIDTH-1:0] packed_data;
  logic [LANES-1:0][WIDTH-1:0] column_data;
  logic [LANES-1:0]            column_en;
  logic [LANES-1:0]            column_next_row;
  logic [COL_W:0]              push_count;
  logic [ROWS-1:0]             row_this;
  logic [ROWS-1:0]             row_next;
  logic [ROW_W-1:0]            write_row;

  // Pack valid lanes to the front in lane order
  always_comb begin
    logic [COL_W:0] slot;
    slot = '0;
    packed_data = '0;
    for (int j = 0; j < LANES; j++) begin
      if (push_valid[j]) begin
        packed_data[slot[COL_W-1:0]] = push_data[j];
        slot = slot + 1'b1;
      end
    end
    push_count = slot;
  end

  // Rotate packed slots onto the columns of the entry array
  if (LANES > 1) begin : g_columns
    logic [COL_W-1:0] write_col;

    assign write_col = write_ptr[COL_W-1:0];
    assign write_row = write_ptr[ADDR_W-1:COL_W];
    always_comb begin
      for (int r = 0; r < LANES; r++) begin
        logic [COL_W-1:0] offset;
        offset = COL_W'(r) - write_col;
        column_data[r] = packed_data[offset];
        column_en[r] = ({1'b0, offset} < push_count);
        column_next_row[r] = (COL_W'(r) < write_col);
      end
    end
  end else begin : g_single
    assign write_row = write_ptr;
    assign column_data[0] = packed_data[0];
    assign column_en[0] = push_count[0];
    assign column_next_row[0] = 1'b0;
  end

  // Decode the row of the write pointer and the row after it
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      row_this[i] = (write_row == ROW_W'(i));
      row_next[i] = (write_row == ROW_W'((i + ROWS - 1) % ROWS));
    end
  end

  // Entry array
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (column_en[e % LANES] && (column_next_row[e % LANES] ? row_next[e / LANES] : row_this[e / LANES])) begin
        entry[e] <= column_data[e % LANES];
      end
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + ADDR_W'(push_count);
      read_ptr <= read_ptr + ADDR_W'(pop);
      count <= count + ($clog2(DEPTH)+1)'(push_count) - ($clog2(DEPTH)+1)'(pop);
    end
  end

  // Read the head pair from the even and odd halves
  always_comb begin
    logic [WIDTH-1:0] even_data;
    logic [WIDTH-1:0] odd_data;
    logic [ADDR_W-1:1] even_row;
    even_row = read_ptr[ADDR_W-1:1] + (ADDR_W-1)'(read_ptr[0]);
    even_data = entry[{even_row, 1'b0}];
    odd_data = entry[{read_ptr[ADDR_W-1:1], 1'b1}];
    head_data[0] = read_ptr[0] ? odd_data : even_data;
    head_data[1] = read_ptr[0] ? even_data : odd_data;
  end

endmodule
