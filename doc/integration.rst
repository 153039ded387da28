Integration notes
=================

KVPF is one flat hardened block in ASAP7, 245.376 x 153.360 um, that runs at
1.0 GHz with 14 SRAM macros. The chip carries eight copies, one beside each
HBM3E stack. This page tells you what the chip around a copy must provide
and what you can rely on. The ports and registers are specified in
:doc:`interface`.

Hand-off views
--------------

Every view is built from the final database ``build/kvpf/final/kvpf.odb``,
which ``make finish`` writes from the last ECO stage. ``make views`` builds
them all, and ``make gds`` the GDS alone. Both build any stage that is
missing, from synthesis on, and write the views under ``build/kvpf/``.
``make signoff`` builds them too. No built file is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 44 24 12

   * - File
     - Contents
     - Built by
     - Command
   * - ``final/kvpf.gds``
     - Layout with the one top cell ``kvpf``, merged with the kit's standard
       cells (the 7.5-track L, R and SL libraries). The three macro masters
       are empty cells, because the kit has only abstracts for its SRAMs.
     - ``flow/final_def.tcl`` writes the DEF, and the stock flow's KLayout
       merge streams it
     - ``make gds``
   * - ``views/kvpf.lef``
     - Abstract of class BLOCK, size 245.376 by 153.360 um. Each signal pin
       is the database's pin shape on its edge: 198 on the north edge
       (``seq_`` west of the center, ``alloc_`` east of it), 148 on the south
       edge (``iss0_`` west, ``iss1_`` east) and 102 on the west edge (APB,
       clocks, resets and scan). ``VDD`` and ``VSS`` are their M9 and M8
       straps, which hold every bump feed point. M1 to M7 are obstructed
       over the whole die except each signal pin and its spacing. M8 and M9
       carry only the supply pins.
     - ``write_abstract_lef`` for the outline and the signal pins, then
       ``flow/views_abstract.tcl`` for the supply pins and obstructions
     - ``make views``
   * - ``views/kvpf_ss.lib``
     - Timing model ``kvpf_ss`` at SS, 0.63 V, 100 C, see below.
     - ``write_timing_model`` in ``flow/views_timing.tcl``, with the
       figures that the same session measures written in by
       ``scripts/views_liberty.py``
     - ``make views``
   * - ``views/kvpf_ff.lib``
     - Timing model ``kvpf_ff`` at FF, 0.77 V, 0 C.
     - As for SS, in a session of its own
     - ``make views``
   * - ``views/kvpf.v``
     - Final netlist, without taps, fillers and decaps.
     - ``write_verilog`` in ``flow/views_extract.tcl``
     - ``make views``
   * - ``views/kvpf.spef``
     - Parasitics of every routed net. The kit has one set of extraction
       rules, so this file serves both models.
     - ``extract_parasitics`` in ``flow/views_extract.tcl``
     - ``make views``
   * - ``views/kvpf_func.sdc``
     - Functional constraints with propagated clocks. Each port delay refers
       to a register clock pin at the mean arrival of its clock.
     - ``constraints/kvpf_func.sdc`` read on the final database with the
       SPEF and written with ``write_sdc`` in ``flow/views_sdc.tcl``
     - ``make views``
   * - ``views/kvpf_shift.sdc``
     - Scan shift constraints, both clocks at 100 MHz and 4 ns budgets on
       every port, referred in the same way.
     - ``constraints/kvpf_shift.sdc``, as for the functional mode in a
       session of its own
     - ``make views``

Each model is written from the final database, the SPEF and the functional
constraints, with only that corner's libraries loaded. No input has a
driving cell. A driver on a clock pin would add its delay to the insertion
delay, and on a data pin your own driver adds its delay again. The stock
model leaves out the constraints' derates and gives an output its driver's
delay without the wire to the port, which made it optimistic by up to
40 ps on setup, 36 ps on hold and 54 ps on clock to output at SS. Each
figure is therefore the final database's own, with the derates:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Arc
     - Count
     - Figure
   * - Setup and hold
     - 163 each
     - From the pin to each capture register, without uncertainty, for a
       rising and a falling input. This covers every stream, issue and APB
       input that the block reads (155) and the scan inputs.
   * - Clock to output
     - 190
     - Latest arrival and transition at the pin, measured at the 10 fF of
       the constraints. At the other loads of a table the delay follows the
       driver's table and the resistance of the wire to the pin.
   * - Clock tree path
     - 2 per clock
     - Earliest and latest arrival at the register and SRAM clock pins
       (``core_clk`` rising, 372.5 to 497.8 ps at SS, 226.0 to 310.9 ps at
       FF).
   * - Pin capacitance
     - every input
     - The pin's net, wire and loads (``core_clk`` 10.02 fF at SS).

The resets have no arc, because the constraints bound only their wire to
the synchronizers. ``VDD`` and ``VSS`` are power and ground pins, and the
area is the outline's.

``make check_views`` compares every view with the RTL's ports, with the
final database and with the other views: pins, pin edges, outline, straps,
bump feed points and obstructions of the abstract, instances of the
netlist, nets of the SPEF, clocks, budgets and reference pins of both SDC
files, and every arc of both models. For the models it times the final
database at each corner in a session of its own, from parasitics that it
extracts itself (``flow/views_port_timing.tcl``), and each figure must
agree within 1 ps, or 1 fF for a capacitance. Both sides time the same
routed database, and the check reads the output tables at 10 fF by the
timer's linear interpolation, so only rounding remains. The largest
difference on the signed-off database was 0.0006 ps at SS and 0.0008 ps at FF. ``make check_views_self_test``
runs the check on the views as built, which pass, and on 30 broken copies,
which it refuses, such as a pin on the wrong edge, a strap moved off the
grid, a model figure 3 ps off and a missing shift-mode SDC.

The kit's SRAMs have one typical view, which serves both corners with a
derate of 10% (5% on every other cell). These figures therefore rest on
that view and are estimates:

- the slack of paths to and from the macros, and the clock arrival at
  their clock pins, which sets the latest insertion delay in the models,
- every power figure and the drop, because each macro counts at the
  specification's power (2.0 mW for a 128x64, 2.5 mW for a 256x64 and
  4.0 mW for a 256x128, 34 mW in all) whatever its activity.

The power figures also leave out glitch power, since the activity comes
from a simulation without cell delays. The macros are empty cells in the
GDS, so DRC and LVS do not look inside them. Once real memories with the
same abstracts are merged in, timing, power and the drop must be run again.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 15 10 38 37

   * - Neighbour
     - Edge
     - What it must do
     - What the testbench does
   * - Batch sequencer
     - north, west half
     - Send one beat per sequence in deadline order and end each step with
       ``seq_tlast``. Keep the deadlines of the beats that can be in flight
       together within the 24-bit range without wrapping.
     - Offers beats in any cycle, also during a core reset, and holds each
       beat until it is taken.
   * - Page allocator
     - north, east half
     - End the writes meant for each step with an ``alloc_tlast`` beat.
       After a core reset, resend every entry that the next step will read,
       then an ``alloc_tlast`` beat. After a BIST run, do the same when the
       control processor asks. When a page's share count rises above 1,
       rewrite every entry that names the page before that step's
       ``alloc_tlast``.
     - Ends each step's writes with a beat that carries only
       ``alloc_tlast`` (bit 63 low). Sends the next step's whole table
       again after every core reset and BIST run. Rewrites all three
       entries of a page that becomes shared, with a count of 3, in the
       step that first shares it. Entries left with a count of 1 fetch the
       page once per reference, and the testbench checks that too.
   * - Controller halves
     - south
     - Keep the issue queue in reset whenever ``core_rst_n`` is low. After
       it rises, send no credit before the eighth rising edge of
       ``core_clk``, then one credit for each queue entry and one for each
       descriptor taken. Never return more credits than the queue has
       entries (at most 255).
     - Empties its queue and holds ``issN_credit`` low while
       ``core_rst_n`` is low. Raises the first credit after the seventh
       edge, so the block samples it first at the eighth, and sends one a
       cycle until it has sent one for each of its 8, 32 or 64 entries. Then
       returns one for each descriptor that it drains, one every 1 to 4
       cycles, or withholds them. Descriptors that it holds at a core reset
       (0 to 8) are dropped, and their credits come back after the reset.
   * - Control processor
     - west
     - Program the registers, then write CTRL.COMMIT. STATUS.SEND_BUSY falls
       once the core has taken the set. After an APB reset, write the set
       and commit again, because the reset returns the registers to their
       reset values and cancels a commit that the core has not taken. Keep
       the APB3 rules, because a transfer abandoned after its setup phase
       decides the outcome of the next one (:doc:`interface`, Registers).
       After a BIST_START, wait until SEND_BUSY and then BIST_BUSY read 0,
       and tell the allocator. It then resends the table of the first step
       whose first beat the block has not taken, ending with an
       ``alloc_tlast`` beat. BIST_DONE rises only at the first run after a
       core reset, so it does not mark the end of later runs.
     - Polls STATUS.SEND_BUSY after each commit. After an APB reset in
       mid-step it reads ID in the first cycle, finds the reset values,
       writes a new set, checks that the core keeps its running set until
       the next commit, and commits. It checks that a commit still waiting
       when an APB reset arrives is never applied, and accepts either
       outcome for a commit written just before the reset.

A core reset alone needs no commit, because the core fetches the current
register set itself after the reset.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer
in the block, so you can release the two in any order and at any time.
Drive each reset low for at least 50 ns, which is five ``pclk`` cycles.
The testbench holds every reset for the following times.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Length
     - Where
   * - 50 ns
     - Each reset alone, in mid-step and in idle, and both together, the APB
       reset starting or ending up to 7.7 ns after the core reset. The
       ``reset_sweep`` run starts them at 1.5 ns steps over the 60 ns after
       a commit, 120 resets in all.
   * - 50 to 210 ns
     - Core resets with 0 to 8 descriptors held by the controller, 20 ns
       longer for each (``credits`` run).
   * - 100 ns
     - A core reset before the ``half`` run's window. At start-up both
       resets are low together, ``presetn`` for 100 ns and ``core_rst_n``
       for 107.3 ns.
   * - 1,000 and 2,000 ns
     - A core reset during allocator beats (``reset_core`` run) and one in
       the ``apb`` run, with counter reads while each is held.

The APB access in the first cycle after an APB reset completes, with wait
states while the APB logic is still in reset.

Clocks
------

``core_clk`` is the clock of the copy's memory controller, 1.0 GHz, one
eighth of the HBM3E pin rate of 8.0 Gb/s. ``pclk`` is the control
processor's APB clock, 100 MHz and unrelated to ``core_clk``. Both enter on
the west edge. In scan shift both run at 100 MHz from the tester, in phase
at the block's pins, with ``scan_en`` high. The constraints assume a 50%
duty cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Derate
   * - ``core_clk``
     - 1 ns, 10 ns in shift
     - 30 ps
     - 8 ps
     - 5%, macros 10%
   * - ``pclk``
     - 10 ns
     - 300 ps
     - 8 ps
     - 5%, macros 10%

The block was closed with these figures. Your clock's jitter must fit in
the uncertainty.

The arrivals below count from the block's clock pin. They come from the
full sign-off run on the final database of the run record *Clock gate
enables bounded inside the period* (flow of commit bb728d3), which ended
SIGNOFF PASS. The port-register figures come from the ``signoff``
port-skew items, and the range over every register and SRAM clock pin from
``make clock_targets``. Both take each pin midway between its early and late
arrival, with the constraints' BUFx4 driving the clock pin. The Liberty
column is the rise of the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the SS and FF models written from that
database, with the constraints' derates and without that driver.

.. list-table::
   :header-rows: 1
   :widths: 12 8 16 16 24 24

   * - Clock
     - Corner
     - Port registers, mean (ps)
     - Farthest port register from the mean (ps)
     - Registers and SRAM clock pins (ps)
     - Liberty clock tree path, min to max (ps)
   * - ``core_clk``
     - SS
     - 447.5
     - 26.1
     - 419.4 to 492.3
     - 372.5 to 497.8
   * - ``core_clk``
     - TT
     - 336.7
     - 21.7
     - not measured
     - no model
   * - ``core_clk``
     - FF
     - 274.3
     - 20.0
     - 248.4 to 309.4
     - 226.0 to 310.9
   * - ``pclk``
     - SS
     - 140.5
     - 34.4
     - not measured
     - 70.2 to 121.7
   * - ``pclk``
     - TT
     - 102.0
     - 24.9
     - not measured
     - no model
   * - ``pclk``
     - FF
     - 81.5
     - 19.3
     - not measured
     - 48.7 to 80.3

The spread of the fifth column is the skew of ``core_clk`` inside the
block, which is within the specification's 80 ps, so your tree treats the
block's clock pin as one sink.

Balance that sink against the mean at the port registers. The port budgets
below count from that mean, so a neighbour's interface registers must see
their edge when the block's port registers do. Your tree therefore reaches
the block's clock pin earlier than the neighbours' registers by the mean of
the table, at each corner, and any difference comes out of the neighbour's
side of the budget. Inputs and outputs also have a minimum delay of 0 from
the same mean, so each neighbour must meet hold across the boundary with its
own clock arrival and path. The sequencer's and
allocator's interfaces of a copy must run on that copy's ``core_clk``.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - Budget
     - Note
   * - ``seq_*``
     - 400 ps each way
     - Sequencer, adjacent.
   * - ``alloc_*``
     - 550 ps each way
     - Allocator, across the NoC.
   * - ``iss0_*``, ``iss1_*``
     - 450 ps each way
     - Controller halves, abutting.
   * - ``apb_*``
     - 5 ns each way
     - Read data is registered in the setup phase.
   * - ``scan_*``
     - 400 ps, 4 ns in shift
     - ``scan_in[0]`` is timed against ``pclk``, the others against
       ``core_clk``.

Every output is driven from a flip-flop and no input reaches an output
through logic. The block was closed with a BUFx4_ASAP7_75t_R driving every
input and 10 fF on every output.

Power
-----

The table gives the power at SS, 0.63 V and 100 C, with extracted
parasitics. Each row is the ``signoff`` power run of one testbench run over
its window, in the steady state of each load, on the signed-off final
database of the run record *Clock gate enables bounded inside the period*
(``make power_targets``).

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 14 16 18

   * - Load
     - Window
     - Standard cells, clock tree included (mW)
     - Of it, clock tree (mW)
     - Macros, estimate (mW)
     - Total, estimate (mW)
   * - Full
     - ``workload``, 25,288 to 29,418 ns
     - 23.960
     - 7.678
     - 34.087
     - 58.047
   * - Half (port 1 idle)
     - ``half``, 19,654 to 27,868 ns
     - 12.922 (53.93%)
     - 4.418
     - 34.043
     - 46.965
   * - Idle
     - ``idle``, 808 to 4,808 ns
     - 1.596 (6.66%)
     - 0.714
     - 34.000
     - 35.596

In the full-load window the two ports together issue 1.983 descriptors a
cycle. The macros count at their stated power in every run, which
overstates the idle total, since no macro is enabled in the idle window.
At full load a copy draws about 92 mA at 0.63 V.

Bumps and drop
~~~~~~~~~~~~~~

The grid uses M1 and M2 rails and straps on M5 to M9. ``VDD`` and ``VSS``
leave the block as M9 straps, 1.6 um wide, that run north to south at a
pitch of 5.4 um for each net. The block expects one array of 50 um bumps
over it, with 16 um pads, shared by both rails and alternating between them
in both directions: 5 columns by 3 rows, 8 ``VDD`` and 7 ``VSS`` pads per
copy. The pad centres count from the block's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - y (um)
     - x = 22.69, 122.69, 222.69
     - x = 72.69, 172.69
     - Pads
   * - 126.68
     - ``VDD``
     - ``VSS``
     - 3 ``VDD``, 2 ``VSS``
   * - 76.68
     - ``VSS``
     - ``VDD``
     - 3 ``VSS``, 2 ``VDD``
   * - 26.68
     - ``VDD``
     - ``VSS``
     - 3 ``VDD``, 2 ``VSS``

``flow/bumps.tcl`` computes these pads in the power grid stage and writes
the feed points of the drop analysis, which are the centres of the M9 straps
of the pad's net under each pad, on the pad's centre line. That gives 24
points for ``VDD`` and 21 for ``VSS``, listed in
``signoff/kvpf.bumps.toml``, and the stage fails if the grid gives any
other. The analysis holds each
feed point at its ideal supply, so the drop below is the block's own grid
alone.

.. list-table::
   :header-rows: 1
   :widths: 12 34 22 32

   * - Rail
     - Static drop at the workload's power (58.05 mW)
     - At 1.25 times
     - Block's limit at 1.25 times
   * - ``VDD``
     - 1.26% (7.96 mV)
     - 1.58%
     - 3%
   * - ``VSS``
     - 1.26% (7.96 mV)
     - 1.58%
     - 3%

The block is held to the specification's limit of 2.4% at the workload's
power, which is the specification's 3% at 1.25 times that power. The drops
of the bumps, the package and the chip's grid add to the block's, so they
get what the block leaves of your chip's limit: at 1.25 times the full
load, 1.42 points on each rail. The figures are from the ``ir`` check of
the full sign-off run on the final database of the run record *Clock gate
enables bounded inside the period*, which ended SIGNOFF PASS.

Eight copies
------------

All eight copies use the same GDS and views. No strap, parameter or
register differs between them, and ID reads the same in each, so give each
copy its own ``apb_psel`` and address range.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Rule
   * - Orientation
     - Never rotate a copy, because ASAP7 gates, the block's routing
       directions and its M9 straps run one way only. A flip keeps the
       timing and the drop by symmetry, but moves the edges with it. A flip
       about the vertical axis puts the APB, clock, reset and scan pins on
       the east edge and swaps the halves of the north and south edges
       (``seq_`` with ``alloc_``, ``iss0_`` with ``iss1_``). A flip about
       the horizontal axis puts the issue ports on the north edge, where the
       controller must then abut. A flipped copy's pads flip with it. The
       array is centred on the die with ``VDD`` at its four corners, so a
       copy flipped about either axis has the same rail on each site as an
       unflipped one. No run has checked a flipped copy, and the LEF
       abstract declares no symmetry.
   * - Clocks
     - Each copy takes its own stack's controller clock as ``core_clk``,
       balanced as in `Clocks`_. ``pclk`` can be shared, since every copy
       synchronizes its own crossings.
   * - Resets
     - Each copy has its own ``core_rst_n`` and ``presetn``, with the
       rules of `Resets`_. A reset of one copy touches no other.
   * - Configuration
     - Each copy has its own registers, counters and BIST. Program and
       commit every copy on its own.
   * - Scan
     - Eight chains per copy, 64 for the chip. ``scan_en`` is low in
       functional mode.
   * - Power
     - Each copy needs its own 15 ``VDD`` and 15 ``VSS`` pads at the
       positions above.
