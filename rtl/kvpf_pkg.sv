// KVPF shared types

package kvpf_pkg;

  localparam int PAGE_W = 16;
  localparam int ID_W = 16;
  localparam int DEADLINE_W = 24;
  localparam int BANK_W = 8;
  localparam int BUSY_W = 6;
  localparam int CREDIT_W = 8;
  localparam int WORD_W = 72;
  localparam int MACROS = 14;

  // Running configuration, applied between steps
  typedef struct packed {
    logic [16:0] pool_size;
    logic [3:0]  page_shift;
    logic [8:0]  hash_key;
    logic        hash_fold;
    logic [5:0]  bank_busy;
    logic [1:0]  port_enable;
  } cfg_t;

  // Reset values, in the order of cfg_t
  localparam cfg_t CFG_RESET = {17'h10000, 4'd4, 9'd0, 1'b1, 6'd32, 2'b11};

  // Descriptor as issued, low 64 bits of the issue word
  typedef struct packed {
    logic [DEADLINE_W-1:0] deadline;
    logic [ID_W-1:0]       seq_id;
    logic [3:0]            pc;
    logic [3:0]            bank;
    logic [PAGE_W-1:0]     page;
  } desc_t;

  // BIST command to every macro wrapper
  typedef struct packed {
    logic       on;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       wbit;
    logic       check;
    logic       xbit;
    logic       clear;
  } bist_cmd_t;

endpackage
