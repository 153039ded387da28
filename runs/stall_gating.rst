Front-end stall gating through the flow
=======================================

The first flow runs of the stall-gating RTL, with the tree padding of
:doc:`tree_pads`, the grid of :doc:`full_load_window` and the ECO's 300 ps
slew bound (commit 3a8e4fa). Two RTL revisions went in:

- d38d8e5, the first gating RTL, taken from synthesis to the final database
  at 8 threads (detailed routing at 13), flow of commit 249420b.
- ee56df8, which cuts the front end's refill after a burst from four edges
  to two, taken from synthesis to global routing at 4 threads beside the
  first run.

The bench of ee56df8 passes every run, with the front gate open 0.625 of
the half-load window. That of d38d8e5 is open 0.707 of it against the
bench's bound of 0.70, so the first run is a judging run, not a candidate
for sign-off.

RTL of d38d8e5
--------------

Synthesis gave 85,634 cells (85,700 for the frozen RTL). The tree repair
took the builder's 120 dummy loads off ``core_clk`` and put 355 delay pads
at the highest early nodes (190, 120, 37 and 8 a round), against 1,303 pads
and 121 dummy loads in the signed-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Time (s)
   * - Placement with repair
     - -1.7
     - -4.9
     - 117
   * - Tree repair
     - -26.1
     - -2,020
     - 470
   * - Global route, after repair
     - -176.5
     - -23,249
     - 1,574
   * - Detailed route, extracted (ECO's first timing)
     - -118.2
     - -18,629
     - 3,599
   * - ECO repair, estimated
     - +10.0
     - 0
     - 476
   * - ECO route, extracted
     - -151.3
     - -125,842
     - 3,773
   * - Flavor swaps, extracted
     - -57.5
     - -12,608
     - 484

Global routing ended without overflow (M2 54.6%, M3 48.8%, M4 48.7%).
Its worst paths were the new crossing from port 1's FIFO read pointer
into the list macros' write data (-338.5 ps before repair, a 16-way
multiplexer behind a chain of four BUFx2), the block table's output into the
filter's shared queue (-176.5 ps after repair, launched 68 ps late on the
front branch), and the leaf clock gates' enables. At global route the port 1
branch's latest sink arrived 570 ps after the source against 442 ps at the
tree, while after the tree repair the two ports' mean latencies lay within 3 ps of each other (426.2 and 428.7 ps).

RTL of ee56df8
--------------

Synthesis gave 85,971 cells. The tree repair put 440 pads (186, 179, 67 and
8) and left -10.5 ps and -74 ps of TNS, better than d38d8e5's -26.1 ps.
Global routing then failed with GRT-0116: 68 overflows (38 on M4, 26 on
M6, 3 on M5), with 1,209,918 um of wire against 1,115,532 um for the frozen
RTL. Every overflowing tile lies in one column at x = 146 to 154 um, between
y = 53 and 142 um, where the block table's read data
(``u_btc.even_rdata``) crosses port 1's FIFO columns
(``u_stage.g_port[1].u_fifo.column_data``) and the filter's bank ports.
This run placed at 4 threads and the first at 8, so their placements are
not comparable cell for cell. No fix was tried in this session.

The ECO found 89 nets over the 300 ps slew bound or a capacitance limit on
its raised global-route parasitics and buffered them, and the router then
laid every wire again (39,538, 6,490, 4,874, 175, 5 and 0 violations). The
repair session's estimate of +10.0 ps did not survive the new wires: the
extracted database stood at -151.3 ps, and the flavor swaps, which moved
2,215 cells one flavor faster on short paths and 65,402 slower where slack
allowed, left -57.5 ps with 12.6 ns of TNS and hold at +9.5 ps. 33 pins
stayed above the 300 ps slew bound. The frozen RTL's final database, through
the same kind of ECO, signed off at +2.7 ps (:doc:`eco_split`), so the
gating RTL's new paths
between the front and port regions, and the wider spread of the port
branches on routed wires, are where the next attempt must start.

Checks on the final database of d38d8e5
---------------------------------------

From a checkout of 7e54687, which holds d38d8e5's RTL, the final database
went through ``make gds views macro_views``, ``make clock_targets``, the
three power runs and ``signoff run --only
slack,electrical,clocks,ir,corners,parasitics``. The full sign-off run was
not made.

.. code-block:: text

   fail setup/func/SS: -0.054139 ns (at least 0), u_issue0.staged_word[57]$_DFFE_PP_/QN to u_issue0.priority_bits[193]$_DFFE_PP_/D; 951 of 37530 endpoints miss
   fail slew/func/SS: 19 pins over; worst _114435_/A 0.5218 ns (at most 0.32)
   ok    gated_flop_pct 96.50: 16722 of 17328 flip-flops behind a clock gate (at least 92)
   ok    slvt_pct 2.42: 2302 of 95021 cells are SLVT (at most 32)
   ok    clock_skew_slow_ps 73.3: core_clk arrivals at the slow corner (at most 80)
   ok    clock_skew_fast_ps 70.1: core_clk arrivals at the fast corner (at most 80)

Setup misses by 54 ps at SS on 951 endpoints, and 19 pins exceed the
slew limit, up to 522 ps. Skew stays within 80 ps with the new padding.

The gate-level bench fails on this netlist, so the power runs and the drop
gave no figure. In ``workload`` port 1 issues all-zero words from cycle 3,384
on, and ``idle`` fails in the same way on port 0. The same bench passes
``workload`` on the netlist of the frozen RTL (60.312 mW, as in
:doc:`full_load_window`), so the fault lies in this netlist or in how a
zero-delay simulation orders the new crossings between the front and port
regions, not in the bench. The RTL bench passes every run but ``half`` on
d38d8e5. Its cause was not found in this session. ``half`` also fails
at cycle 389 at gate level, before the window (``BIST_BUSY seen at cycle
389``), on both netlists, which points at the bench's gate-level path and
was not looked into either.

The first sign-off attempt from that checkout ran before ``make
macro_views`` had written ``build/kvpf/macros`` and errored on the missing
macro views, so it was stopped and the checks above were run instead.


Gate-level runs of ee56df8
--------------------------

``signoff run --only gatesim`` from a checkout of ee56df8 passed every
bench run on its synthesized netlist from three random starts and from all
ones (12 of 12 runs). To reach a netlist with the clock tree, its pads and
the scan chains before any routing, the same check ran once more from a
scratch copy of ``signoff/kvpf.toml``, not committed, whose ``files.odb``
named the tree repair's database (``7_cts_repair.odb``) in place of the
final one. That netlist passed all 12 runs from all four starts as well
(24 of 24 items, 396 s), ``workload``, ``idle`` and ``half`` among them.
The all-zero words of d38d8e5's final netlist therefore do not come from
the tree's buffers and pads or from zero-delay ordering across the new
crossings, which this netlist has too. d38d8e5's RTL itself failed ``half``
when read as Yosys reads it (``BIST_BUSY seen at cycle 389``), and
ee56df8's refill fix changed the same edges, so the likelier cause is that
RTL. The final netlist of ee56df8 has not been simulated yet, since it has
no routed database.

Standard-cell power at the tree, before routing
-----------------------------------------------

The sign-off power check needs routed wires, so it stopped at extraction
on the tree repair's database. Its gate-level activity runs had finished
(the ``half`` run printed ``FIGURE half_front_open_share 0.625``), and
their annotations were read into OpenSTA with the database's placement
parasitics (``estimate_parasitics -placement`` with the kit's layer RC),
SS Liberty and the run's port loads, in the sign-off script's way, with
every pin annotated. This is an estimate to judge the gating before
routing, not a sign-off figure.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18

   * - Standard cells (mW)
     - Full load
     - Half load
   * - Flip-flops
     - 8.380
     - 4.600
   * - Combinational logic
     - 9.006
     - 4.896
   * - Clock tree buffers and inverters
     - 4.635
     - 2.590
   * - Delay pads
     - 1.309
     - 0.894
   * - Clock gates
     - 1.153
     - 0.655
   * - Total
     - 24.484
     - 13.633

Half load draws 55.68% of full load on these estimates, against 60%. The
same kind of figure on a routed database comes out higher as wires and ECO
buffers add load; the frozen RTL's routed database gave 63.01%
(:doc:`full_load_window`), with its front end clocked through 99.96% of
the half-load window against 62.5% here.

Global route overflow of ee56df8
--------------------------------

The overflowing tiles of ee56df8's global route lie in two columns, at x =
145.9 to 146.5 um and 153.3 to 153.9 um, that is, along the pin edge and
inside the east edge of bank 5's bitmap macro (x = 146.1 to 154.4 um, y =
92.9 to 126.5 um). The bitmap macros block M1 to M4, so over their row only
M5 to M7 cross, and the nets listed in the report are those that do: all
128 bits of the even block-table macro's read data, which runs from the
west edge (x = 19 um) to the word registers beside the odd macro (x = 191
to 216 um), port 1's FIFO column data, and bank 5's own write mask and
address. The placer's own congestion estimate stayed under its target
(no cell inflated), and the placement at 8 threads was the same as at 4
(overflow 35.14 over 303 tiles, and the same tree repair: 440 pads,
-10.48 ps).

Global routing alone, without repair, on the tree repair's database at
3 or 4 threads, with three sets of layer reserves:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Reserves (M2 M3 M4 M5 M6 M7)
     - Overflows
     - Wire (um)
     - Time
   * - 0.35 0.3 0.2 0.2 0.15 0.15 (the flow's until now)
     - 30
     - 1,205,434
     - 30 extra iterations
   * - 0.35 0.3 0.2 0.1 0.05 0.15 over the bitmap row only, the old
       reserves elsewhere
     - not ended
     - n/a
     - stopped in extra iteration 29
   * - 0.35 0.3 0.2 0.1 0.05 0.15
     - 0
     - 1,138,061
     - 3 min 11 s

The region form gave 271 capacity underflow warnings and did not converge,
and was not pursued. With the lower reserves on M5 and M6 everywhere, the
route ends with no overflow at usage M2 53.6%, M3 48.4%, M4 48.2%, M5
18.8%, M6 31.1% and M7 2.8%, and 6% less wire than the failing route, so
the reserve on the layers that cross the macros, not their capacity, was
what made the nets detour. M5 and M6 hold no cell pins, so their reserve
matters less to the detailed router than that of M2 to M4, which is
unchanged. The flow's settings now carry these reserves.

The first run with these reserves (commit b19f454, 8 threads) routed
globally with no overflow (1,142,580 um) and then stopped inside the setup
repair on the global route's parasitics, when the incremental route found
an edge's usage at 65535 (GRT-0229, an underflow). The setup repair had
reached -77.4 ps from -196.5 ps and had then turned worse. Before repair
the worst path was -252.9 ps (41.8 ns of TNS, hold -102.9 ps), against
-338.5 ps and 372.9 ns for d38d8e5, and the worst paths were port 1's list
count into its leaf clock gates' enables and port 1's FIFO read pointer
into a list macro's write data. Two more trials of the stage, each at
4 threads:

- Reserves 0.2 on M5 and 0.05 on M6: the same GRT-0229, on another edge.
- Reserves 0.1 and 0.05 without the setup repair: the hold repair brought
  the hold TNS from -7.7 ns to -0.18 ns and then kept adding buffers (740
  after 780 rounds) while the scan input of ``u_gate_ctrl.port_en[1]``
  stayed at -80.8 ps, the same behaviour that ``grt.tcl`` notes from an
  earlier run. It was stopped.
- Reserves 0.1 on M5 and 0.15 on M6: still in its overflow iterations
  after 25 rounds; stopped.

The global route stage therefore keeps its design repair and leaves setup
and hold to the ECO, which repairs both on extracted parasitics and pads
the scan inputs that hold repair cannot reach.

List macros facing the corridor, judged at global route
-------------------------------------------------------

Port 1's FIFO read pointer into its list macros' write data is the worst
path at global route (-199.1 ps after design repair). On that placement
port 1's FIFO entries spread over x = 115 to 196 um, on both sides of its
list macros (x = 142.7 to 159.4 um), whose pins face east towards the
window logic, while the read pointer sat at x = 108 to 114 um. A trial,
not committed, mirrored both stacks so that their pins face the corridor
(port 0 mirrored, port 1 not), with the same RTL and settings, from
synthesis to global route at 4 threads. Port 1's FIFO then lay within x =
117 to 167 um, but the result was worse everywhere:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Pins toward the window logic (run above, 8 threads)
     - Pins toward the corridor (trial)
   * - Placement overflow (tiles)
     - 35.14 (303)
     - 20.25 (252)
   * - Tree repair: pads, WNS, TNS
     - 440, -10.5 ps, -74 ps
     - 625, -34.3 ps, -4,653 ps
   * - Global route after design repair: WNS, TNS, hold
     - -199.1 ps, -20,477 ps, -102.9 ps
     - -254.3 ps, -67,008 ps, -33.8 ps
   * - Worst paths at global route
     - port 1 read pointer to list write data
     - port 1 read pointer to list write data (-254.3 ps), port 1's
       window ready flags (-186.9 ps)

The read pointer's path stays the worst with the pins on either side, so
the cause is the read pointer's fan-out into a 16-way multiplexer of
64-bit entries, not the side that the macros face. The trial was dropped
and the floorplan kept.

Second gating RTL through the final database
--------------------------------------------

Commit 8c369e0 (RTL of ee56df8, reserves of 0.1 and 0.05 on M5 and M6,
no setup or hold repair at global route), 8 threads, detailed routing at
13, from the tree repair's database of the run above.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 14 10

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Time (s)
   * - Global route, design repair only
     - -199.1
     - -20,477
     - -102.9
     - 823
   * - Detailed route, extracted (ECO's first timing)
     - -255.0
     - -38,651
     - -105.7
     - 2,915
   * - ECO repair, estimated
     - +10.0
     - 0
     - +15.0
     - 1,093
   * - After 215 capacitance buffers, global-route parasitics
     - -84.4
     - -1,064
     - -5.2
     - (same)
   * - ECO route, extracted
     - -709.9
     - -203,819
     - -86.9
     - 2,803
   * - Flavor swaps, extracted
     - -454.5
     - -121,414
     - -75.0
     - 404

Detailed routing ended with no violation after its sixth pass (37,099,
6,531, 4,692, 167, 13, 0), and the ECO's route after its ninth (39,779 to
0). The ECO's route is what failed. Its worst path, inside port 1's window,
runs through a net that the ECO buffered, ``_025440_``, whose seven pins lie
within x = 133 to 169 um and y = 13 to 28 um (about 50 um of half
perimeter) and whose routed wire is 465.2 um long, 88.5 fF, 627 ps.
Another, from ``eco_cap_buf_1867923`` to ``wire6700``, 34 um apart, has
226.1 um of wire. Both cross port 1's list macros (x = 142.7 to 159.4 um),
and in this placement port 1's window logic lies on both sides of them (x
= 117 to 237 um). The legalizer moved no new cell more than 20.7 um, so
the detours come from the ECO's routing, not its placement. 395 pins ended
over the 300 ps slew bound or a capacitance limit.

Against d38d8e5's run, the only flow changes are the M5 and M6 reserves
and the repair left out at global route. The ECO thus started from a
routed database at -255.0 ps and 38.7 ns of TNS, against d38d8e5's -118.2
ps and 18.6 ns, with hold at -105.7 ps where d38d8e5's global route had
been repaired to +8.6 ps. Which of the two changes led to the detours was
not found in this session.

Power of the second gating RTL on its routed database
-----------------------------------------------------

The three sign-off power runs (``signoff run --only power``, each with its
own ``--out``, the workload's run and window chosen with ``-D``) ran on
this final database, from the checkout of 8c369e0. The gate-level bench
passed ``workload``, ``idle`` and ``half`` on its final netlist, so the
fault of d38d8e5's final netlist does not recur. ``scripts/power_targets.py
--reports-only`` then gave:

.. code-block:: text

   workload: 58.145 mW in all, 34.100 mW in macros, 24.045 mW in standard cells over 4131 ns
   idle: 35.637 mW in all, 34.000 mW in macros, 1.637 mW in standard cells over 4000 ns
   half: 46.986 mW in all, 34.050 mW in macros, 12.936 mW in standard cells over 8215 ns
   ok    idle_power_pct 6.81: 1.637 of 24.045 mW (at most 15)
   ok    half_load_power_pct 53.80: 12.936 of 24.045 mW (at most 60)
   figure front_gate_open_half_pct 62.46: u_gate_ctrl.front_en$_SDFF_PN1_ QN at 1 for 37.54% of the half-load window

Standard-cell power by kind and unit (``scripts/power_groups.py``), in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Full load
     - Half load
     - Idle
   * - Clock leaf buffers
     - 3.573
     - 1.967
     - 0.245
   * - Other clock tree buffers
     - 1.175
     - 0.690
     - 0.145
   * - Delay pads
     - 1.128
     - 0.720
     - 0.030
   * - Clock gates
     - 1.048
     - 0.578
     - 0.056
   * - Dummy loads
     - 0.001
     - 0.001
     - 0.001
   * - Port 0 window (``u_issue0``)
     - 2.705
     - 2.709
     - 0.024
   * - Port 1 window (``u_issue1``)
     - 2.736
     - 0.037
     - 0.037
   * - Filter (``u_dedup``)
     - 0.645
     - 0.347
     - 0.020
   * - Cells without hierarchy in their names (repair and ECO buffers,
       synthesized logic)
     - 9.668
     - 5.043
     - 0.771
   * - Standard cells in all
     - 24.045
     - 12.936
     - 1.637

With one port idle the standard cells draw 53.80% of full load, against
the specification's 60%, and 63.01% on the frozen RTL's signed-off
database. In the same steady-state windows the clock tree's cells (leaf
and other buffers, pads, gates and dummy loads) draw 6.93 mW at full load
and 3.96 mW at half load, against 10.10 mW and 7.56 mW on the frozen RTL's
database (:doc:`full_load_window`), whose tree had 1,303 pads and 121
dummy loads against 440 pads and none here:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tree cells (mW)
     - Frozen RTL, full
     - Frozen RTL, half
     - This run, full
     - This run, half
   * - Delay pads
     - 4.305
     - 3.193
     - 1.128
     - 0.720
   * - Leaf buffers
     - 2.875
     - 2.091
     - 3.573
     - 1.967
   * - Clock gates
     - 1.214
     - 0.833
     - 1.048
     - 0.578
   * - Other tree buffers
     - 0.861
     - 0.612
     - 1.175
     - 0.690
   * - Dummy loads
     - 0.841
     - 0.827
     - 0.001
     - 0.001

These figures are measured on a database
that misses setup by 454.5 ps and holds ECO buffers on detoured wires, so
they are not sign-off figures; the ratio is that of the gating, which the
failed route does not change, but the absolute power will move with the
next route.

Sign-off run on the second gating RTL's final database
------------------------------------------------------

``signoff run signoff/kvpf.toml`` in full (``-j 6``, its own ``--out``),
from the checkout of 8c369e0, after ``make gds views macro_views``: SIGNOFF
FAIL, 24 checks passed, failed slack, clocks, electrical and record. The
lock check was not applicable from that checkout's folder. What it shows
for the gating RTL:

- gatesim: 24 of 24 items, every bench run on the synthesized and the
  final netlist from all four starts. The fault of d38d8e5's final netlist
  does not recur on ee56df8.
- bench 16 of 16, coverage, mutants (29 of 30 with one proved equivalent,
  and 20 of 20 in the control), equivalence, LVS, DRC on 80 sampled
  windows, routing (0 violations, no opens or shorts), power and the
  constraint checks pass.
- ir: ``VDD`` 1.0587% (6.67 mV), ``VSS`` 1.3862% (8.73 mV) at the full-load
  58.145 mW, against 1.79% and 2.37% on the frozen RTL's database with the
  earlier grid. The straps of 249420b leave 1.0 point of room on ``VSS``
  against the specification's 2.4%.
- slack: setup -454.5 ps at SS (1,281 of 37,523 endpoints), hold -31.0 ps
  at SS and -57.9 ps at TT. electrical: 330 slew pins over 320 ps at SS,
  worst 1.291 ns, on the detoured net above. clocks: port skew up to 96.6
  ps against 50 ps, and 7 clock pins over 60 ps at TT (worst 99.0 ps, on
  port 1's FIFO entries). ``make clock_targets``: gated 96.50%, SLVT 3.79%,
  skew 265.7 ps at SS and 235.5 ps at FF, its latest sink on port 1's
  FIFO entries.

The ECO session's global route ended both times with GRT-0115 (routing
finished with congestion, which ``-allow_congestion`` lets through) and
gave up the clock root's non-default rule (GRT-0273). d38d8e5's ECO gave
neither warning. These congested guides are the likeliest source of the
detours, of clock nets as well as data nets.

The ECO session sets no routing layers or layer reserves of its own. A
rerun of the ECO stage from the same routed database, with the global
route stage's layers and reserves set at the start of the session and 30
congestion iterations in place of 10 (a trial, not committed), gave the
same repair to the figure: the same 215 buffered nets, -84.41 ps on
global-route parasitics, and GRT-0115 at both of its global routes. So the
session's layer settings are not what congests the ECO's global route,
and the rerun was stopped before its route. The congestion more likely
comes from the repair itself, which here had to take the database from
-255.0 ps and a hold miss of -105.7 ps without any repair at global route
(its repair legalized 1,592 new or changed cells and its capacitance
step 215, against 1,190 and 89 in d38d8e5's ECO). The next attempt
should get the repair at global route back without GRT-0229 and stop the
ECO on GRT-0115 instead of letting it through.

``make scan_shift_sim`` on this database shifted all 8 chains (17,320 scan
flip-flops, 2,165 each, 10,857 shift cycles): SCAN PASS.

``make xprop`` passed 27 of 27 checks and ``make check_views`` (the view
scripts of that commit) passed on this database.

.. image:: stall_gating_layout.png

The final database of 8c369e0, drawn by ``flow/layout_image.py``: port 0
blue, port 1 teal, filter orange, stage purple, block table red, intake
yellow, other logic grey, macros black. Part of port 1's window (teal)
lies in the corridor west of its list macros, at the bottom between the
two stacks, so its nets cross the macros; the detoured nets above are
among them.

Setup repair at global route without the incremental router
-----------------------------------------------------------

A last trial of the global route stage, from the same tree repair's
database at 8 threads with the reserves of 0.1 and 0.05: the setup repair
ran on the global route's parasitics without ``global_route
-start_incremental``, and after it the whole design was routed again with
30 congestion iterations. The repair went past the round at which the
incremental one had stopped with GRT-0229 and reached -46.1 ps on its own
estimates. On the new routes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global route stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - Design repair only (8c369e0)
     - -199.1
     - -20,477
     - -102.9
   * - Design and setup repair, then a new global route
     - -110.0
     - -6,941
     - -111.7
   * - d38d8e5, incremental repair (249420b)
     - -176.5
     - -23,249
     - +8.6

The second global route ended with no overflow (1,141,528 um). Hold is
left to the ECO as before. The flow takes this form of the stage from the
commit that adds this record. ``make grt`` with that commit, from the same
tree repair's database at 8 threads, gave the same figures (-109.99 ps,
-6,941 ps, hold -111.68 ps) in 757 s. No detailed route has been run with
it yet.
