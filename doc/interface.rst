KVPF interface
==============

KVPF takes one AXI4-Stream beat per sequence of a decode step, reads each
sequence's pages from its block-table cache, removes repeated shared pages,
and issues one 72-bit descriptor for every distinct page to one of two
memory-controller ports. This page gives everything that you can see at the
ports and registers. The function of the units behind them is in the plan.

Ports
-----

Every output is driven straight from a flip-flop. No input reaches an output
through logic.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, unrelated to ``core_clk``.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously.
   * - ``seq_tvalid``, ``seq_tready``, ``seq_tlast``
     - in, out, in
     - 1
     - core_clk
     - Sequence stream from the batch sequencer. ``seq_tlast`` ends a step.
   * - ``seq_tdata``
     - in
     - 128
     - core_clk
     - Sequence beat, see `Sequence beat`_.
   * - ``alloc_tvalid``, ``alloc_tready``, ``alloc_tlast``
     - in, out, in
     - 1
     - core_clk
     - Block-table stream from the page allocator. ``alloc_tlast`` ends the
       writes meant for the next step.
   * - ``alloc_tdata``
     - in
     - 64
     - core_clk
     - Allocator beat, see `Allocator beat`_.
   * - ``iss0_valid``, ``iss1_valid``
     - out
     - 1
     - core_clk
     - One descriptor per cycle in which it is high.
   * - ``iss0_data``, ``iss1_data``
     - out
     - 72
     - core_clk
     - Issue word, see `Issue word`_.
   * - ``iss0_credit``, ``iss1_credit``
     - in
     - 1
     - core_clk
     - One credit per cycle in which it is high.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - pclk
     - Write and read data.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - Transfer end and error.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Tie low in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - Scan chain heads and tails. ``scan_out`` reads 0 in the RTL. The chains
       are stitched in the layout.

Sequence beat
-------------

One beat describes one sequence. The beats of a step arrive in deadline order
and the last one has ``seq_tlast`` high. Reserved bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``seq_id``
     - Sequence identifier, copied into each of its descriptors.
   * - 39:16
     - ``ctx_len``
     - Tokens already held in the KV cache for this sequence.
   * - 50:40
     - ``bt_base``
     - Block-table entry of the sequence's first page.
   * - 63:51
     - reserved
     -
   * - 87:64
     - ``deadline``
     - Deadline of the sequence's fetches, an unsigned number. Smaller is
       earlier.
   * - 127:88
     - reserved
     -

The next step writes token ``ctx_len`` and reads tokens 0 to ``ctx_len``. Its
page set is therefore the block-table entries ``(bt_base + k) mod 2048`` for
``k = 0 .. count - 1``, where

``count = ((ctx_len >> PAGE_SHIFT) mod 2048) + 1``

The last of these entries is the page that the new token opens when
``ctx_len`` is a multiple of the page size. A sequence references between 1
and 2,048 entries.

Allocator beat
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``entry``
     - The block-table entry to store, see `Block-table entry`_.
   * - 42:32
     - ``index``
     - Entry number, 0 to 2,047.
   * - 62:43
     - reserved
     -
   * - 63
     - ``write``
     - 1 writes ``entry`` at ``index``. 0 writes nothing, which suits a beat
       that only carries ``alloc_tlast``.

Block-table entry
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``page``
     - Physical page in the pool of 65,536 pages.
   * - 23:16
     - ``share``
     - Number of entries that name this page. A page with a share count of 2
       or more is fetched once in a step, however often it is referenced.
       Pages with 0 or 1 bypass the duplicate filter.
   * - 31:24
     - reserved
     - Stored and ignored.

Descriptor and page mapping
---------------------------

Every page that survives the duplicate filter and the pool and port checks is
mapped to a port, a pseudo-channel and a bank by the value

``z = page[8:0] xor KEY xor (FOLD ? page[15:9] : 0)``

with ``port = z[0]``, ``pc = z[4:1]`` and ``bank = z[8:5]``. ``KEY`` and
``FOLD`` are fields of the HASH register. The descriptor is then:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``page``
     - Physical page.
   * - 19:16
     - ``bank``
     - Bank within the pseudo-channel.
   * - 23:20
     - ``pc``
     - Pseudo-channel within the controller half.
   * - 39:24
     - ``seq_id``
     - Sequence of the page's first reference in the step.
   * - 63:40
     - ``deadline``
     - Deadline of that sequence.

Each port has 256 banks, numbered ``{pc, bank}``.

Issue word
----------

``issN_data[63:0]`` is the descriptor and ``issN_data[71:64]`` its SECDED
check byte ``c``. Number the code positions from 1 and give data bit ``i``
the ``i``-th position, counting from 0, among 3, 5, 6, 7, 9, 10 and every
later position that is not a power of two, so that data bit 63 has position
71. Then, for ``j`` from 0 to 6, ``c[j]`` is the XOR of the data bits whose
position has bit ``j`` set, and ``c[7]`` is the XOR of all 64 data bits and
``c[6:0]``.

Issue and credit rules
----------------------

Edges are rising edges of ``core_clk``. An output changes at the edge that
loads it, and is high at edge ``n`` when edge ``n`` samples it high.

A port issues only while its credit count is above zero. Each cycle with
``issN_credit`` high adds one credit, and each cycle with ``issN_valid`` high
uses one. The count is reset to zero by a core reset and holds up to 255
credits. The controller must never return more credits than it has queue
entries.

- Each port issues at most one descriptor a cycle.
- Among the descriptors in its window whose bank is free, a port issues the
  one with the smallest deadline. Between equal deadlines the one that entered
  the window first goes first.
- A bank is free again ``T`` cycles after it was issued to, where ``T`` is
  BANK_TIME.BUSY. Two descriptors of one port to one bank leave at least
  ``max(T, 1)`` cycles apart.
- When a port has no credit and a descriptor with a free bank waits, a
  credit that is high at edge ``k`` makes ``issN_valid`` high at edge
  ``k + 4`` at the latest. The controller's queue allows five. This holds
  also when the port has been idle and its clock gate has closed.
- A port's window holds 24 descriptors. While it is full, the descriptor
  that waits next takes the entry of each one issued. When its bank is free
  and no other descriptor in the window has a free bank, the port issues it
  two cycles after the issue that freed the entry.

The first issues of a step meet the two rules below while no earlier page
waits for room in its port's staging FIFO (see `Step rules`_):

- When a port's window is empty, it has credit and the first page of a step
  that maps to it is unshared, has a free bank and is among the step's first
  four entries, the port issues its first descriptor of the step within 24
  cycles of the step's first accepted sequence beat.
- When every page of the earlier steps has been issued and the step's first
  two entries are unshared, each port that gets one of those two pages, has
  credit and has that page's bank free issues its first descriptor of the
  step within 15 cycles of the step's first accepted sequence beat.

Step rules
----------

A step is the run of sequence beats from the first beat after a
``seq_tlast`` up to and including the next beat with ``seq_tlast``.

- Every page of the step's page sets is issued exactly once, with the
  exceptions below. An issued page carries the ``seq_id`` and ``deadline`` of
  its first reference in stream order (beat order, then ``k``).
- A page whose entry has ``share`` of 2 or more and that an earlier entry of
  the same step has already named, also with ``share`` of 2 or more, is a
  duplicate. It is not issued and is counted in DUPLICATES.
- A page at or above POOL_SIZE, or one that maps to a port whose
  PORT_ENABLE bit is 0, is not issued and is counted in DROPPED. Duplicates
  are removed first.
- The order in which a port issues is the window's choice above. Pages of one
  port that all have free banks leave in the order in which they reached the
  port, which is stream order when the step has no shared page.
- Pages of both ports pass the duplicate filter and the stage unit in stream
  order, and the stage unit takes a pair of pages only when both ports'
  staging FIFOs have room. A port whose FIFO is full, for example for want of
  credit, therefore holds back the other port's later pages until it has
  room again.
- Issues of one step may overlap the next step's issues. The bitmap that finds
  duplicates is clear at the start of every step.

Stream flow control
-------------------

``seq_tready`` is low:

- while the core is in reset, and until the configuration has arrived after
  the reset and the duplicate bitmap has been cleared,
- from the beat that carries ``seq_tlast`` until that step's last page has
  left the duplicate filter and the bitmap has been cleared,
- while no allocator beat with ``alloc_tlast`` has been applied since the
  previous step's last block-table lookup, the last BIST run or the core
  reset (see `Block-table fence`_),
- while a committed configuration waits to be applied, and while a BIST
  request waits or BIST runs.

Apart from a core reset, these reasons lower ``seq_tready`` only between
steps. Within a step it is otherwise low only while the stream input register
is full. That register holds two beats, which wait there while the intake is
full. A step whose first beat has been taken is therefore always taken to its
end, and a configuration or BIST request waits for it.

``alloc_tready`` is low while the core is in reset, while a BIST request
waits or BIST runs, and from the beat that carries ``alloc_tlast`` until the
next step's last block-table lookup. It can also fall for a cycle or two
between writes, while an earlier write to the same block-table macro is
stored. One macro holds the entries whose index has bit 2 low, the other
those with bit 2 high. Writes to consecutive entries are taken at two beats
in three cycles, and writes in any order at one beat in two cycles or
faster, when the allocator offers a beat in every cycle.

Block-table fence
-----------------

Allocator writes and a step's lookups never meet on the block table. The
writes sent before an ``alloc_tlast`` beat, and that beat's own write, are
applied before the next step's first lookup. Later allocator beats wait until
that step's last lookup has been made. A step therefore sees exactly the
writes sent for it.

After a core reset or a BIST run the table contents are undefined and no
``alloc_tlast`` has been applied. The allocator must then send every entry that
the next step will read, ending with an ``alloc_tlast`` beat, before that step
can start. The allocator must also keep share counts consistent: when a page's
count rises above 1, every entry that names the page is rewritten before the
``alloc_tlast`` beat of the step that first shares it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Allocator write and a step's lookup of one entry
     - Cannot meet. The fence above orders them.
   * - Two writes to one entry before one ``alloc_tlast``
     - The later write wins.
   * - Two shared references to one page in one cycle
     - The one earlier in stream order owns the page. The other is a duplicate.
   * - Two shared references to one bitmap bank in one cycle
     - Both are tested, one a cycle later than the other. No outcome changes.
   * - An issue and a new window entry on one bank in one cycle
     - The new entry sees the bank as busy for the full ``T`` cycles.
   * - An issue on each port in one cycle
     - Independent. Each port has its own 256 banks.
   * - APB writes during traffic
     - They change only the APB registers. The core uses a new set only after a
       commit, and only between steps.
   * - Counter reads during a core reset
     - Return the last value that crossed from the core before the reset.
       After the reset the counters restart from zero.
   * - Credits during or right after a core reset
     - Ignored until the credit counter has left reset, see `Resets`_.
   * - A commit while a commit is in flight
     - The second is sent when the first has been taken. The core applies
       both in order, so the last one wins.

Registers
---------

The registers are 32 bits wide on ``pclk``. An access to an address that is
not listed, or a write to a read-only register, completes with
``apb_pslverr`` high, writes nothing and reads 0. Bits outside the listed
fields read 0 and ignore writes. Every transfer takes the minimum two cycles,
with ``apb_pready`` high in the access phase, except while the APB logic is
in reset, when ``apb_pready`` stays low.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B565046
     - Block identifier.
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] COMMIT: 1 sends the configuration registers to the core.
       [1] BIST_START: 1 asks the core to run BIST. Reads 0.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] SEND_BUSY: a commit or BIST request has not yet been taken by the
       core, or the core fetches the registers after its reset.
       [1] CORE_RESET: the core is in reset. [2] BIST_BUSY.
       [3] BIST_DONE: a BIST run has ended since the core reset.
       [4] BIST_FAIL: that run found a fault.
   * - 0x010
     - POOL_SIZE
     - RW
     - 0x10000
     - [16:0] Pages in the pool. Pages at or above it are dropped.
   * - 0x014
     - PAGE_SHIFT
     - RW
     - 4
     - [3:0] Log2 of the tokens in a page.
   * - 0x018
     - HASH
     - RW
     - 0x00010000
     - [8:0] KEY. [16] FOLD.
   * - 0x01C
     - BANK_TIME
     - RW
     - 32
     - [5:0] BUSY: cycles ``T`` from an issue to a bank until it is free.
   * - 0x020
     - PORT_ENABLE
     - RW
     - 3
     - [0] port 0, [1] port 1. Pages that map to a disabled port are dropped.
   * - 0x040
     - STEPS
     - RO
     - 0
     - Steps whose last beat the intake has taken from the stream input
       register (see `Stream flow control`_).
   * - 0x044
     - ISSUED0
     - RO
     - 0
     - Descriptors issued on port 0.
   * - 0x048
     - ISSUED1
     - RO
     - 0
     - Descriptors issued on port 1.
   * - 0x04C
     - DUPLICATES
     - RO
     - 0
     - Shared references found to be duplicates.
   * - 0x050
     - DROPPED
     - RO
     - 0
     - Pages dropped by the pool or port check.
   * - 0x054
     - BIST_FAIL_MASK
     - RO
     - 0
     - [13:0] One bit per macro that failed the last BIST run, numbered as in
       the plan.

The counters wrap at 2\ :sup:`32` and count from the core's reset. Their APB
copies are refreshed from the core continuously and lag it by less than 1 us.
After an APB reset the counters, STATUS bits 4:2 and BIST_FAIL_MASK read 0
until the next copy arrives from the core, less than 1 us later.

Abandoned transfers
~~~~~~~~~~~~~~~~~~~

APB3 does not allow a master to drop ``apb_psel`` after a setup phase, but
the block's response is defined, so that a testbench can check it. The
block takes every cycle with ``apb_psel`` high and ``apb_pready`` low as a
setup phase. At the end of that cycle it registers the address, the
direction, the read data and the error response, and raises
``apb_pready``. ``apb_pready`` falls only after a cycle in which
``apb_psel``, ``apb_penable`` and ``apb_pready`` are all high.

After an abandoned setup phase ``apb_pready`` therefore stays high, also in
the setup phase of the next transfer to the block, which is not taken as
one. That transfer completes in its first access cycle, without a wait
state, and its own address and direction are ignored. Its outcome depends
on the abandoned transfer.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Abandoned setup phase
     - Next transfer to the block
   * - Read of a listed register
     - Returns the value that the register had in the abandoned setup
       phase, with ``apb_pslverr`` low, and writes nothing. A write is lost.
   * - Write to a configuration register or CTRL
     - Writes its own ``apb_pwdata`` to the abandoned register, whether it is
       a write or a read, and returns 0 with ``apb_pslverr`` low. On CTRL,
       bit 0 of that data commits and bit 1 starts BIST.
   * - Access to an unlisted address, or write to a read-only register
     - Returns 0 with ``apb_pslverr`` high and writes nothing.

The transfers after it are normal. A master that keeps ``apb_psel`` high with
``apb_penable`` low for a second cycle gets the same outcome, with the first
of the two cycles as the setup phase. An APB reset clears an abandoned setup
phase with the registers, so the first transfer after the reset is answered
as usual. A core reset does not clear it.

Configuration and commit
------------------------

Writes to POOL_SIZE, PAGE_SHIFT, HASH, BANK_TIME and PORT_ENABLE change only
the APB registers. Writing CTRL.COMMIT sends all five to the core as one set.
The core applies the set between steps, once every page of each step whose
first beat it has taken has been mapped. Those pages are mapped with the
earlier set and every later step with the new one. A BANK_TIME change
applies to issues after it; counts that are running finish with the old
value.

After its own reset the core asks for the current register set and holds
both ``tready`` outputs low until it has arrived. An APB reset alone returns
the registers to their reset values and leaves the core running on its copy.
The core sees the new values only after the next commit.

BIST
----

CTRL.BIST_START asks the core to run a March C- test of all 14 macros. The
core starts once every step whose first beat it has taken has been issued
completely, and reports BIST_DONE, BIST_FAIL and BIST_FAIL_MASK. While the
request waits and the run lasts, the streams are held as given in `Stream
flow control`_. A request that the core takes while another waits is merged
with it, and one that it takes while BIST runs starts one more run right
after that run. A run takes less than 8,000 core cycles. It enables each
macro in exactly ten cycles for each of its rows, one for each operation of
March C-, and in no other cycle: 1,280 cycles for a bitmap macro and 2,560
for every other macro. Afterwards the table contents are undefined (see
`Block-table fence`_) and the bitmap is clear.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. A reset must stay low for at least 50 ns, which is five
``pclk`` cycles, so that the other domain sees it too. Releasing one reset
while the other is held is allowed in either order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Empties the windows, lists, FIFOs and timers and drops all work in
       flight. Clears the credit counts, the core counters, the fence and the
       bitmap. Cancels a commit that the core has not taken and any BIST
       request or run, and SEND_BUSY falls. Write BIST_START again after the
       reset. The core logic enters reset at the third rising edge of
       ``core_clk`` after ``core_rst_n`` falls, or the fourth when it falls
       inside an edge's setup window. Both ``tready`` outputs fall one edge
       earlier. A beat taken at the edge at which ``tready`` falls is dropped
       with the work in flight. Both ``issN_valid`` are low from the edge at
       which the logic enters reset. While the core logic is in reset, the
       duplicate filter holds its clearing sweep at row 0 and writes that row
       of all eight bitmap macros at every ``core_clk`` edge, so each bitmap
       macro is enabled once a cycle throughout the reset. After release the
       core fetches the configuration, clears the bitmap, and then raises
       ``alloc_tready``. ``seq_tready`` follows once an ``alloc_tlast`` beat has
       been applied. The APB registers are untouched.
   * - ``presetn`` alone
     - Returns the APB registers to their reset values and cancels a commit
       or BIST request that the core has not taken. The core keeps its
       running configuration and its traffic.
   * - both
     - Both of the above. The core then runs on the reset values.

The controller's issue queues must be reset whenever ``core_rst_n`` is
asserted. After ``core_rst_n`` rises the controller must send no credit
before the eighth rising edge of ``core_clk``. A credit that is high at that
edge or later is counted. The sequencer and allocator may offer a beat in any
cycle. It is taken only once ``tready`` is high.
