// Port side of the stage: FIFO read, lists and hand-off

module kvpf_port_list
  import kvpf_pkg::*;
#(
  parameter int FIFO_DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [$clog2(FIFO_DEPTH):0] write_ptr,
  output logic [$clog2(FIFO_DEPTH):0] read_ptr,
  input  desc_t                       fifo_head,
  output logic [1:0]                  mem_ce,
  output logic [1:0]                  mem_we,
  output logic [1:0][7:0]             mem_addr,
  input  logic [1:0][63:0]            mem_rdata,
  output logic                        wr_valid,
  input  logic                        wr_ready,
  output desc_t                       wr_desc,
  output logic                        busy
);

  localparam int PTR_W = $clog2(FIFO_DEPTH) + 1;

  logic        fifo_held;
  logic        fifo_pop;
  logic        filled_sel;
  logic [8:0]  filled_count;
  logic [8:0]  drain_count;
  logic [8:0]  drain_ptr;
  logic        drain_pending;
  logic        lists_empty;
  logic        list_write;
  logic        list_read;
  logic        swap;
  logic        pass;
  logic        take;
  logic        out_push;
  desc_t       out_data;
  logic        skid_valid;
  desc_t       skid_desc;
  logic [1:0]  out_count;

  // FIFO occupancy from the two pointers. The write pointer belongs to the
  // front end and only moves forward, so a held entry is already written.
  assign fifo_held = write_ptr != read_ptr;

  // List state
  assign take = wr_valid & wr_ready;
  assign lists_empty = (filled_count == 9'd0) && (drain_ptr == drain_count) && !drain_pending;
  assign out_count = 2'(wr_valid) + 2'(skid_valid);

  // Pass the FIFO head straight to the hand-off while both lists are empty.
  // The pointers reset in different regions, so no pop is made in reset.
  assign pass = !rst && fifo_held && lists_empty && ((out_count - 2'(take)) <= 2'd1);
  assign list_write = !rst && fifo_held && !pass && (filled_count != 9'd256);
  assign fifo_pop = pass | list_write;

  // Read the drained list while the hand-off has room for the read in flight
  assign list_read = !rst && (drain_ptr != drain_count) && ((out_count + 2'(drain_pending) - 2'(take)) <= 2'd1);

  // Swap when every read of the drained list has been made. A read still
  // pending lands at the swap edge with the old selection, so it is safe.
  assign swap = (drain_ptr == drain_count) && (filled_count != 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= read_ptr + PTR_W'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled_sel <= 1'b0;
      filled_count <= 9'd0;
      drain_count <= 9'd0;
      drain_ptr <= 9'd0;
      drain_pending <= 1'b0;
    end else begin
      drain_pending <= list_read;
      if (swap) begin
        filled_sel <= !filled_sel;
        drain_count <= filled_count + 9'(list_write);
        filled_count <= 9'd0;
        drain_ptr <= 9'd0;
      end else begin
        filled_count <= filled_count + 9'(list_write);
        drain_ptr <= drain_ptr + 9'(list_read);
      end
    end
  end

  // List macros: ping is index 0, pong index 1
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (filled_sel == 1'(m)) begin
        mem_ce[m] = list_write;
        mem_we[m] = list_write;
        mem_addr[m] = filled_count[7:0];
      end else begin
        mem_ce[m] = list_read;
        mem_we[m] = 1'b0;
        mem_addr[m] = drain_ptr[7:0];
      end
    end
  end

  // Hand-off register and skid entry
  assign out_push = drain_pending | pass;
  assign out_data = drain_pending ? mem_rdata[!filled_sel] : fifo_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take || !wr_valid) begin
        wr_valid <= skid_valid | out_push;
        skid_valid <= skid_valid & out_push;
      end else begin
        skid_valid <= skid_valid | out_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take || !wr_valid) begin
      if (skid_valid) begin
        wr_desc <= skid_desc;
      end else if (out_push) begin
        wr_desc <= out_data;
      end
    end
    if (out_push && (skid_valid || (wr_valid && !take))) begin
      skid_desc <= out_data;
    end
  end

  // Keep the port clocked while the FIFO, a list or the hand-off holds a page
  assign busy = fifo_held || !lists_empty || wr_valid;

endmodule
