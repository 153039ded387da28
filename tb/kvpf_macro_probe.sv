// Macro activity probe

package kvpf_macro_probe;

  localparam int SLOTS = 16;

  // Macro kinds
  localparam int KIND_TABLE = 0;
  localparam int KIND_BITMAP = 1;
  localparam int KIND_LIST = 2;

  int attached = 0;
  int kind [SLOTS];
  longint enables [SLOTS];
  longint entry_enables [SLOTS];
  longint clock_edges [SLOTS];
  logic [SLOTS-1:0] fault = '0;

  // Set by the bench in the edges before a core reset reaches the logic
  bit reset_entry = 1'b1;

  // Give each macro model a slot at time zero
  function automatic int attach(int macro_kind);
    int slot;
    slot = attached;
    kind[slot] = macro_kind;
    enables[slot] = 0;
    entry_enables[slot] = 0;
    clock_edges[slot] = 0;
    attached = attached + 1;
    return slot;
  endfunction

  function automatic void count_enable(int slot);
    enables[slot] = enables[slot] + 1;
    if (reset_entry) begin
      entry_enables[slot] = entry_enables[slot] + 1;
    end
  endfunction

  // Rising edges at the macro's clock pin, which show its region's root gate
  function automatic void count_clock(int slot);
    clock_edges[slot] = clock_edges[slot] + 1;
  endfunction

  function automatic longint total_enables();
    longint sum;
    sum = 0;
    for (int slot = 0; slot < attached; slot++) begin
      sum = sum + enables[slot];
    end
    return sum;
  endfunction

endpackage
