// March C- memory test

module kvpf_bist
  import kvpf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              request,
  input  logic              idle,
  output bist_cmd_t         bist,
  input  logic [MACROS-1:0] bist_fail,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic [MACROS-1:0] fail_mask
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t      state;
  logic [1:0]  wait_count;
  logic [2:0]  element;
  logic [7:0]  step;
  logic        second;
  logic        last_step;
  logic        two_ops;
  logic        element_end;
  bist_cmd_t   march_cmd;

  // Decode the current March operation
  always_comb begin
    march_cmd = '0;
    march_cmd.on = 1'b1;
    march_cmd.ce = 1'b1;
    march_cmd.addr = step;
    two_ops = 1'b1;
    case (element)
      3'd0: begin
        march_cmd.we = 1'b1;
        march_cmd.wbit = 1'b0;
        two_ops = 1'b0;
      end
      3'd1: begin
        march_cmd.we = second;
        march_cmd.wbit = 1'b1;
        march_cmd.xbit = 1'b0;
      end
      3'd2: begin
        march_cmd.we = second;
        march_cmd.wbit = 1'b0;
        march_cmd.xbit = 1'b1;
      end
      3'd3: begin
        march_cmd.addr = ~step;
        march_cmd.we = second;
        march_cmd.wbit = 1'b1;
        march_cmd.xbit = 1'b0;
      end
      3'd4: begin
        march_cmd.addr = ~step;
        march_cmd.we = second;
        march_cmd.wbit = 1'b0;
        march_cmd.xbit = 1'b1;
      end
      default: begin
        march_cmd.we = 1'b0;
        march_cmd.xbit = 1'b0;
        two_ops = 1'b0;
      end
    endcase
    march_cmd.check = !march_cmd.we;
  end

  // Find the end of an element
  assign last_step = step == 8'd255;
  assign element_end = last_step & (second | !two_ops);

  // Sequence the run
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      step <= '0;
      second <= 1'b0;
      busy <= 1'b0;
      bist <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request && idle) begin
            state <= CLEAR;
            wait_count <= '0;
            element <= '0;
            step <= '0;
            second <= 1'b0;
            busy <= 1'b1;
            bist <= '0;
            bist.on <= 1'b1;
            bist.clear <= 1'b1;
          end
        end
        CLEAR: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= MARCH;
            bist.clear <= 1'b0;
          end
        end
        MARCH: begin
          bist <= march_cmd;
          second <= two_ops & !second;
          if (second || !two_ops) begin
            step <= step + 8'd1;
          end
          if (element_end) begin
            element <= element + 3'd1;
            if (element == 3'd5) begin
              state <= DRAIN;
              wait_count <= '0;
            end
          end
        end
        default: begin
          bist <= '0;
          bist.on <= 1'b1;
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state <= IDLE;
            busy <= 1'b0;
            bist.on <= 1'b0;
          end
        end
      endcase
    end
  end

  // Latch the result once the last compare has landed
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_mask <= '0;
    end else if (state == DRAIN && wait_count == 2'd3) begin
      done <= 1'b1;
      fail <= |bist_fail;
      fail_mask <= bist_fail;
    end
  end

endmodule
