KVPF plan
=========

KVPF is the KV-cache page prefetch scheduler that sits beside one HBM3E stack
of an LLM decode accelerator. For every decode step it reads the batch's
sequences, looks up each sequence's pages in a block-table cache, removes pages
that several sequences share, maps each page to a pseudo-channel and bank, and
issues one descriptor per distinct page to the two halves of the memory
controller. The chip carries eight copies, one per stack. Each is one flat
block in ASAP7 at 1.0 GHz with about 50,000 placed instances and 14 SRAM
macros. Everything that you can see at the ports and registers is in
:doc:`interface`. This page gives the function of the units, the clocking,
resets and floorplan, and the sizes and margins behind them.

Data flow
---------

The data flows from the north edge to the south edge.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Unit
     - Function
     - Memories
   * - ``kvpf_stream_in``
     - Two-entry input register of each stream on the free-running clock.
       Stops after a ``tlast`` beat until its consumer resumes it.
     -
   * - ``kvpf_intake``
     - Sequence decode, page count, and the generator, which sends up to four
       consecutive entries of one sequence a cycle. Step tracking.
     -
   * - ``kvpf_btc``
     - Block-table cache. Four lookups a cycle. Allocator writes as
       read-modify-write of a 128-bit word of four entries. The fence.
     - 2 x fakeram_256x128
   * - ``kvpf_dedup``
     - A queue of 64 shared references, two test-and-set lanes on the page
       bitmap, the bypass of unshared pages, and the merge into two lanes.
       Sweeps the bitmap after a step and after a core reset.
     - 8 x fakeregfile_128x64
   * - ``kvpf_stage``
     - Pool and port checks, the hash, a 16-entry FIFO per port, and ping and
       pong lists per port that feed the windows.
     - 4 x fakeram_256x64
   * - ``kvpf_issue`` (two)
     - ``WINDOW_DEPTH`` entries, the one-cycle earliest-deadline pick among
       entries with a free bank, 256 bank timers, the credit count, SECDED
       and the output register.
     -
   * - ``kvpf_apb``
     - APB3 registers on ``pclk``, and the sending side of the configuration
       crossing.
     -
   * - ``kvpf_csr_core``
     - Core side of the crossings: the running configuration, the commit and
       BIST requests, and the counters sent back to the APB side.
     -
   * - ``kvpf_bist``
     - March C- of all 14 macros through their wrappers.
     -
   * - ``kvpf_gate_ctrl``
     - The registered enables of the four root clock gates.
     -

Macros, clock gates and synchronizers sit behind wrappers: ``kvpf_sram_sp``
(fakeram_256x128 and fakeram_256x64), ``kvpf_sram_rf`` (fakeregfile_128x64),
``kvpf_clock_gate``, ``kvpf_sync`` and ``kvpf_reset_sync``. A macro's chip
enable is asserted only in a cycle that reads or writes it.

Macro numbering, used by BIST_FAIL_MASK and the floorplan:

.. list-table::
   :header-rows: 1

   * - Bits
     - Macros
   * - 0, 1
     - block table, even and odd words
   * - 2 to 9
     - bitmap banks 0 to 7
   * - 10, 11
     - port 0 ping and pong lists
   * - 12, 13
     - port 1 ping and pong lists

Block-table cache
~~~~~~~~~~~~~~~~~

The 2,048 entries are stored four to a 128-bit word, entry ``e`` in word
``e >> 2`` at bits ``32 * (e mod 4)``. Even words are in macro 0 and odd
words in macro 1, at address ``e >> 3``, so any four consecutive entries are
read in one cycle with one read of each macro. The generator sends the entries
of a sequence in groups of four from ``bt_base``, the last group holding the
remainder.

Allocator writes and lookups never contend for a macro, because of the fence
in :doc:`interface`. A write reads the word, replaces one entry and writes it
back. Consecutive writes to one word are forwarded.

Duplicate filter
~~~~~~~~~~~~~~~~

Only references whose share count is two or more are tested. They enter a
queue of 64 references, so that unshared pages keep flowing to the stage while
a long shared prefix drains through the two lanes. The bitmap has one bit per
page of the 65,536-page pool: bank ``page[2:0]``, row ``page[9:3]``, bit
``page[15:10]``. A lane reads the row, tests the bit, and sets it with a
one-bit write mask, so a test-and-set takes no read-modify-write. References
in flight are compared with each other, so that a page tested before an
earlier copy's write has landed is still found. When both lanes address one
bank in a cycle, the second waits a cycle. The first copy of each shared page
and the unshared pages merge into two lanes to the stage, first copies first.

After the last page of a step has left the filter, every bank that was
written in the step is swept, 128 rows of zeros with a full mask. A core reset
sweeps all eight banks, because their contents are unknown.

Stage
~~~~~

Each of the two lanes is checked against POOL_SIZE and PORT_ENABLE, hashed to
its port, pseudo-channel and bank, and written into its port's FIFO of 16
descriptors. Each FIFO writes one descriptor a cycle into the port's filled
list. The port's window reads one descriptor a cycle from its drained list.
The two lists swap only when the drained list is empty, including reads in
flight, and the filled list holds at least one descriptor. A full filled list
stops the FIFO, and through it the filter and the generator. A port's list
macros are never enabled while no page maps to that port.

Issue
~~~~~

A descriptor from the stage passes an input register, where its check byte is
computed and its bank's timer is read, and a staging register, where its
deadline and bank are compared with every window entry. The staging register
counts like a window entry while it waits, so its copy of the busy count stays
exact. A descriptor can be picked from the third edge after the stage hands it
over.

Each window entry holds the 72-bit word, a valid bit, a copy of its bank's busy
count and a ready flag, which is set when the count reaches zero. Two
half-size matrices are written with the entry. The priority matrix holds
deadline order, with ties to the older entry. The same-bank matrix marks the
entries that share its bank. The pick is then, in one cycle, a masked AND-OR
over the priority matrix of the ready entries, the one-hot select of the
output word, and a masked AND-OR over the same-bank matrix that reloads the
counts of every entry of the issued bank. No bank comparison sits on that
loop.

The 256 bank timers load the busy time one edge after the issue, from the
bank field of the output register, and the timer copies of new entries allow
for that edge. The timers count only when non-zero, in 16 groups of 16 that
synthesis gates as groups. A countdown that reloads with the busy time on each
issue tells when every timer of the port is zero.

The credit count and its input register run on the free-running clock. The
registered credit pulse also feeds the port's root gate enable directly.
A credit sampled at edge ``k`` is counted at edge ``k + 1``, the pick sees it
in the next cycle and the output register is loaded at edge ``k + 2``. With the
gate closed, the enable register is loaded at ``k + 1`` and the port's first
edge is ``k + 2``, which is the same edge. The controller's five cycles leave
two cycles of margin.

Internal interfaces
-------------------

All units of the core run on gated copies of ``core_clk`` and share one
synchronous, active-high reset ``rst`` from ``kvpf_reset_sync``. A transfer
between units uses ``valid`` and ``ready`` and takes place at a clock edge
where both are high. Signals below are named from the producer's side.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - From, to
     - Signals
     - Meaning
   * - stream_in to intake
     - ``m_valid``, ``m_ready``, ``m_data[127:0]``, ``m_last``
     - One sequence beat.
   * - stream_in to btc
     - ``m_valid``, ``m_ready``, ``m_data[63:0]``, ``m_last``
     - One allocator beat.
   * - intake to stream_in, btc to stream_in
     - ``resume``
     - One-cycle pulse that lets the stream accept beats again after a
       ``tlast`` beat or after reset.
   * - intake to btc
     - ``lk_valid``, ``lk_ready``, ``lk_entry[10:0]``, ``lk_count[2:0]``,
       ``lk_seq_id[15:0]``, ``lk_deadline[23:0]``, ``lk_last``
     - A group of 1 to 4 consecutive entries of one sequence, the first at
       ``lk_entry``. ``lk_last`` marks the step's last group.
   * - btc to intake
     - ``fence_open``
     - An ``alloc_tlast`` beat has been applied and the step may look up.
   * - btc to dedup
     - ``rf_valid``, ``rf_ready``, ``rf_mask[3:0]``, ``rf_page[3:0][15:0]``,
       ``rf_shared[3:0]``, ``rf_seq_id[15:0]``, ``rf_deadline[23:0]``,
       ``rf_last``
     - The entries of one group, in order from lane 0. ``rf_shared`` is set
       where the share count is 2 or more.
   * - dedup to stage
     - ``st_valid[1:0]``, ``st_ready``, ``st_page[1:0][15:0]``,
       ``st_seq_id[1:0][15:0]``, ``st_deadline[1:0][23:0]``
     - Up to two pages a cycle, lane 0 first. Lane 1 is valid only with
       lane 0. Both are taken together.
   * - dedup to intake
     - ``step_done``, ``sweep_busy``
     - One-cycle pulse when a step's last page has left the filter and its
       sweep has ended, and the sweep after reset.
   * - stage to issue N
     - ``wr_valid``, ``wr_ready``, ``wr_desc[63:0]``
     - One descriptor into the window.
   * - unit to gate_ctrl
     - ``busy``, ``wake``
     - See `Clock gating`_.
   * - units to csr_core
     - ``step_inc``, ``dup_inc[1:0]``, ``drop_inc[1:0]``
     - Counter increments, in entries per cycle.
   * - csr_core to units
     - ``cfg`` (``kvpf_pkg::cfg_t``), ``cfg_valid``, ``hold``
     - The running configuration. ``hold`` stops the next step from
       starting while a new set or BIST waits.
   * - bist to wrappers
     - ``bist`` (``kvpf_pkg::bist_cmd_t``), ``bist_fail``
     - One access a cycle to every macro, and the sticky compare result.

Clocks and clock gating
-----------------------

``core_clk`` enters on the west edge and a trunk carries it to a root point at
the die center. Four root clock gates sit there as one cluster: the front end
(intake, block table, filter, stage), port 0, port 1, and BIST. Each gate's
enable is a flip-flop beside the gate in ``kvpf_gate_ctrl``. Its input is
computed one cycle ahead, because the gate's latch samples it before the
leaves see the edge. The region clock passes edge ``k + 1`` exactly when the
enable register was loaded with 1 at edge ``k``.

Clock gating
~~~~~~~~~~~~

Every region obeys one contract.

- ``busy`` is high in every cycle in which the region holds state that needs
  a later edge: valid data, a running count or timer, a sweep, or an output
  strobe that must fall.
- ``wake`` from a producer in another region is high in the cycle before it
  first presents valid data to that region and in every cycle in which it
  presents it.
- The enable is ``rst | bist_busy | busy | wake`` of the region, and for the
  ports also the registered credit pulse.
- A free-running register that takes data or a strobe from a gated region
  qualifies it with that region's enable register.

The free-running branch holds only the stream input registers, the credit
counts, the enable registers and the crossing receivers, under 8% of the
flip-flops. Leaf gates inside the regions are inferred in synthesis from the
register enables of the RTL.

``pclk`` drives only the APB registers.

Clock tree
~~~~~~~~~~

The flow builds the tree in two stages, ``cts`` and ``cts_repair``.

1. The four root gates are placed side by side on the row through the die
   center and fixed while the placement is legalized.
2. Each leaf gate that clocks more than 16 flip-flops is cloned. The clones
   share its clock, enable and test enable, and each clocks the flip-flops of
   one part of its area. A wide leaf gate otherwise gets a tree of its own
   below it, so that its clock pin arrives that tree's delay, up to 260 ps at
   the slow corner, ahead of the registers that launch its enable.
3. The SRAM clock pins are taken off their nets, so that the tree builder
   does not give them a separate macro tree.
4. One tree run builds ``core_clk`` from the port through the root gates and
   every leaf gate, and ``pclk`` on its own. Clock wires are estimated on M5.
   The tree builder balances the gated branches by delay buffers ahead of the
   earlier ones. It skips a net that already carries a buffer, so the
   free-running branch starts at the tree's own root buffer rather than at a
   cell placed beside the gates.
5. Each SRAM's clock pins are hung on the nearest leaf net of its region's
   register tree, never below a leaf gate, through a buffer of its own beside
   the pins.
6. In ``cts_repair``, a root branch whose mean latency lies well above the
   median loses delay buffers ahead of its gate. Then every group of
   registers on one clock net, and every SRAM, whose mean slow-corner latency
   lies more than a window below the registers' late edge gets one buffer a
   round at its net (``insert_buffer -load_pins``), until none is early.
   Registers behind a leaf gate are padded ahead of the gate, so that the
   gate's clock moves with them.
7. Setup and hold are repaired with propagated clocks at both corners.

The settings (``CTS_*`` in ``flow/config.mk``) give the window, the late
edge's percentile and the buffer cells. ``reports/cts_branches.txt`` and
``reports/cts_repair_branches.txt`` in the build folder give each branch's
insertion delay at the slow and fast corners after each step.

Scan chains
~~~~~~~~~~~

Every flip-flop except the reset synchronizers is an ``SDFHx1`` scan
flip-flop, and every clock gate's test enable is tied to ``scan_en``. There
are eight chains, of equal length within one flip-flop. Chain 0 starts with
the ``pclk`` flip-flops, followed by the lockup latch ``scan_lockup``, which
is open while ``pclk`` is low. No chain ends on a synchronizer's first stage.
The cell has only an inverted output, so each chain inverts at every stage.

The chains are stitched by location after global placement, and stitched
again in ``cts`` once the tree is built, in the order of a walk down the
``core_clk`` tree. Chain neighbours on different leaf nets see the 5% derate
on every tree cell below their common point, which cost about 17 ps of
hold slack at the fast corner and one or two hold buffers on each shift
path. After the walk about 85% of the neighbours share a leaf net.

Clock crossings
~~~~~~~~~~~~~~~

Configuration crosses from ``pclk`` to ``core_clk`` as a held bus under a
four-phase request and acknowledge handshake. The counters and BIST status
cross back the same way, continuously. Each side synchronizes the other
side's reset and ignores the handshake while it is asserted. Each crossing
has a ``set_max_delay`` of 1.0 ns with ``set_false_path -hold``.

Resets
------

Each reset is asserted asynchronously into ``kvpf_reset_sync``, released
through two flip-flops of its own domain, and then passed through two more
free-running flip-flops without an asynchronous clear. All synchronous resets
and gate enables come from the last of them, so that no register or gate
enable sees the asynchronous edge. The effects of each reset alone are given
in :doc:`interface`.

A reset must cover the release synchronizer (2 edges), the retiming stages
(2), the gate enable register (1) and one gated edge (1) of its own domain,
and the other domain's synchronizer (2 edges) before that domain stops the
handshake. In ``pclk`` cycles that is 2 + 2 + 1, so the minimum low time is
five ``pclk`` cycles, 50 ns, which is 50 ``core_clk`` cycles.

Throughput and the drain bound
------------------------------

A step of N distinct pages must take at most 0.6N + 300 cycles from its first
accepted beat to its last issue, with credits available and pages spread
evenly over the banks. Let the step hold R references, S of them shared. Four
stages work in parallel, and the slowest sets the rate.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Stage
     - Rate
     - Cycles for the step
   * - Generator and block table
     - 4 entries a cycle, one sequence per group
     - R / 4, plus one for each sequence whose count is not a multiple of 4
   * - Duplicate filter
     - 2 shared references a cycle, less bank conflicts
     - about S / 1.8
   * - Stage and lists
     - about 1.94 pages a cycle with 16-entry FIFOs
     - N / 1.94 = 0.52N
   * - Issue
     - 1 per port a cycle
     - N / 2 when the ports share the pages evenly

The constant term covers the pipeline fill from the input register to the
first issue, the last list swap, the drain of the windows and the last bank
waits. The sweep of the bitmap after the step runs while the windows drain.
The bound therefore holds while the shared references stay at or below 1.2N,
so that S / 2 does not exceed 0.6N. The 64-entry queue ahead of the lanes
keeps the generator and the stage busy while a long shared prefix drains,
because the prefix and the unshared pages then overlap.

Window depth and size
---------------------

The first synthesis at ``WINDOW_DEPTH`` = 32 gave 98,249 cells, of which about
7,700 were buffers, with the stock flow, leaf clock gates and RVT and LVT
cells. One issue port alone came to 25,952 cells, so the two windows and their
timers hold over half of the block, as planned. The total is about twice the
planned 50,000 instances, because every ASAP7 flip-flop has only an inverted
output and most window and timer bits need a flip-flop, an inverter and a
small mux or gate. The accepted depths are 24 to 48, and 24 comes nearest the
plan, so ``WINDOW_DEPTH`` is 24. The synthesis at 24 gave 85,358 cells. The
drain bound is unchanged at that depth, because the windows stay far larger
than the bank conflicts need (the worst workload step takes 696 cycles for
908 pages against 845).

Floorplan
---------

The outline is a rectangle of 1.6 to 1 with the long edges north and south,
sized for 54% starting utilization of standard cells and macros over the core,
from the synthesized netlist. The script computes the size from the netlist
and rounds the core to whole rows and sites.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value at ``WINDOW_DEPTH`` = 24
   * - Standard cells after synthesis
     - 11,535 um\ :sup:`2`
   * - Macros (2 x 256x128, 8 x 128x64, 4 x 256x64)
     - 7,865 um\ :sup:`2`
   * - Core
     - 241.056 x 149.040 um, 54.0% utilization
   * - Die, with a 2.16 um margin
     - 245.376 x 153.360 um

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - North corners
     - The two block-table macros against the north edge and their side
       edge, pins facing inward. The west one is mirrored. They stand 0.24 um
       below the north edge, less than a row, because the macro's 84 um is
       not a whole number of rows.
   * - North middle
     - Intake, block-table and filter logic under the ``seq_`` pins (west of
       center) and the ``alloc_`` pins (east of center).
   * - Center
     - The eight bitmap macros in four pairs. Each pair's pins face a shared
       channel of 10.8 um, and the pairs stand 8.64 um apart.
   * - South middle
     - Each port's two list macros stacked on the south edge, pins facing that
       port's window logic, with a 40 um corridor between the stacks for the
       stage unit.
   * - South west, south east
     - Port 0 and port 1 windows and timers, under the ``iss0_`` and ``iss1_``
       pins.
   * - West edge
     - ``apb_``, clock, reset and ``scan_`` pins below the north-west macro.

Macros keep the kit's pin edge (M4 on their left side), so they are mirrored
and never rotated. Every macro has a 2.16 um halo, and rows narrower than
14 um beside a macro are removed, so that no row lacks a tap. Channels between
macros carry soft placement blockages. Signals route on M2 to M7.
