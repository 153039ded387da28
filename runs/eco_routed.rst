Repair on the routed database, grid at the macro halos
======================================================

The routed database of :doc:`constraints_ports` missed setup by 83.7 ps
and the slew limit on 314 pins, its VSS drop was 4.01% against 2.4%, and
its core_clk skew was 101.2 ps at SS. This run adds the repair after
routing that the ECO stage could not give before, flavor swaps that keep
every wire, a clock balance by flavor, and a power grid that reaches the
rails along the macro halos. Every stage ran at 8 threads, the detailed
router at 13.

The ECO
-------

The ECO stage used to repair and route in one session. Its incremental
route, which kept the wires of the untouched nets, stood at 1.7 million
violations and 40 GB a third of the way through its first pass, on the
database of :doc:`constraints_ports` too, so the cause is the incremental
route and not memory alone. The stage is now split:

- ``flow/eco.tcl`` reads the routed database with its extracted parasitics,
  gives the SLVT flavor to the tree cells ahead of clock pins slower than
  70 ps at SS, balances the clock arrivals by flavor
  (``flow/clock_vt.tcl``), repairs slew and capacitance with margins of 15%
  and 30%, then setup with a 10 ps margin on every endpoint and hold with
  15 ps. Only the new and resized cells are legalized. It then takes the
  wires off every signal net and writes the database with the global
  route's guides.
- ``flow/eco_route.tcl`` routes that database as ``flow/route.tcl`` does,
  with its own bound of ten passes.
- ``flow/eco_vt.tcl`` changes threshold-voltage flavors only, which share
  one layout: RVT XOR and XNOR cells to LVT, faster flavors on short setup
  paths and on drivers of pins over the slew limit, RVT on short hold
  paths, and one flavor slower (SLVT to LVT, LVT to RVT) wherever setup
  slack exceeds 150, 90 and then 50 ps. Each batch is undone on any path
  that then falls below the floor and on any driver that then breaks a slew
  or capacitance limit.

A trial of the first two on the database of :doc:`constraints_ports`
(flow of commit 9c84959, its own grid) took setup from -83.7 ps to +10.8 ps
and hold to +15.0 ps in the repair session. The router then took every
wire again in 46 minutes (36.5 GB at 13 threads: 36,657, 6,428, 4,463,
137, 3, 3 and 0 violations), and the new wires left -26.9 ps of setup
(TNS -62 ps) and +3.2 ps of hold.

Two faults of the flavor swaps
------------------------------

Two faults showed up on the way, and both are fixed in the flow:

- The slow RVT view of the XOR and XNOR cells has no B to Y arcs. The kit
  prints a warning (STA-1111) when both corners are read, and with the
  slow corner alone, as sign-off reads it, paths through those pins go
  untimed. The final database of :doc:`constraints_ports` held 3,001 such
  cells. ``eco_vt.tcl`` now gives them the LVT flavor, and never makes one
  RVT.
- ``extract_parasitics`` strips the detailed router's patch shapes from
  the wires in memory (183,307 RECT patches in the DEF before, 461 after).
  The first version of ``eco_vt.tcl`` extracted and then wrote its
  database, so the GDS of the first full rerun lacked the patches: sign-off
  found 16 wires missing from the GDS, 21,696 V1 enclosure markers in its
  sampled windows and 15,078 corner spacing violations in the routing
  check. The stage now reads the parasitics that ``eco_route.tcl`` wrote
  before it extracted.

Power grid and bumps
--------------------

The VSS drop of :doc:`constraints_ports` lay almost all on one M1/M2 rail
at the bottom edge of the dedup register files' halo: the macro grid used
the placement halo, so the core grid's M5 straps stopped 0.6 um short of
that rail and it had no via stack for 37.8 um. The macro grids' halo is
now one row pair short of the placement halo (1.62 um), which put 5 stacks
on that rail and 2 to 4 under every other macro's lower edge, and
``check_power_grid`` still passes. The bump grid's phase now gives each
rail 15 whole pads (24 VDD and 21 VSS feed points, up from 21 and 12); the
old phase centered VDD on the die and left VSS 8 whole pads. On the
constraints_ports database the bump phase alone gave VSS 3.72%, and both
together 1.72%.

First full rerun
----------------

The whole flow from the power grid on (synthesis and floorplan unchanged),
with the grid and bump changes and the ECO of commit 0b9f237 (router bound
e5f6273). The detailed route of the placed design paused for about 10
minutes while the trial's route finished.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Global route after repair: WNS / TNS / hold
     - -101.2 ps / -6.52 ns / +9.9 ps (1145 s)
   * - Detailed route (13 threads)
     - 36,491, 6,520, 4,665, 136, 2, 1, 1 violations; 36.5 GB
   * - ECO before repair (extracted): WNS / TNS / hold
     - -95.4 ps / -12.69 ns / +6.2 ps
   * - Clock balance, slow and fast arrivals
     - 400.4-510.4 to 400.4-466.1 ps, and 240.4-317.2 to 240.4-299.9 ps
       (62 tree cells to SLVT)
   * - ECO repair
     - 177 buffers on 111 nets for slew; setup on 722 endpoints to +10.1 ps;
       364 hold buffers to +15.0 ps
   * - ECO route
     - 37,037, 6,138, 4,685, 101, 6, 2, 2 violations (six passes: the
       ten-pass bound did not reach the router), 45.5 minutes, 36.9 GB
   * - After the ECO route: WNS / TNS / hold
     - -90.6 ps / -1.60 ns / +14.2 ps, 57 slew and capacitance misses
   * - Flavor swaps
     - 3,000 XOR and XNOR cells to LVT, 49 cells faster, 7 drivers faster;
       63,281 cells one flavor slower; WNS +1.4 ps, hold +10.7 ps

``signoff run signoff/kvpf.toml -j 10 --record`` on it ended SIGNOFF FAIL
with 19 checks passed:

.. code-block:: text

   PASS  slack       setup func SS +1.4 ps, hold +8.2 ps at FF, every mode
                     and corner met (the pending row had to go)
   PASS  ir          VDD 1.45%, VSS 1.68% (limit 2.4; the pending row had
                     to go)
   PASS  gatesim     24 of 24 runs, with the bench's reset-entry budget
                     (the pending row had to go)
   OPEN  clocks      port skew passes (42.3 ps at SS); clock pin slew at TT
                     79.46 ps on 5 pins
   OPEN  electrical  743 slew pins at SS (worst 458 ps), one output at
                     29.26 fF
   FAIL  routing     corner spacing on M2 to M7 (15,078 in all)
   FAIL  drc, lvs    16 database wires missing from the GDS, 21,696 V1
                     enclosure markers in the sampled windows

The routing, DRC and LVS failures are the lost patch shapes, and the slew
failures mostly the leakage swaps without a slew check. The project's own
checks on the same database: 96.5% gated flip-flops, 2.30% SLVT (2,207 of
95,826 cells), utilization 61.6%, ``core_clk`` skew 68.4 ps at SS and 59.1
ps at FF (met), scan shift through all 8 chains, ``check_views`` and
``xprop`` (27 of 27) passed. ``make power_targets``: standard cells 15.712 mW at
full load, 1.657 mW idle (10.55%, met) and 12.852 mW with one port idle
(81.80%, target 60%).

Rerun of the ECO
----------------

The ECO stages again on the same routed database with the fixes of
commits 94011d2 and 8948d2c (repair margins, slew and capacitance checks
on the swaps, the router bound, parasitics read from the ECO route):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ECO repair
     - 732 buffers on 374 nets for slew and capacitance with the margins;
       setup +10.1 ps, hold +15.0 ps
   * - ECO route
     - 37,178, 6,281, 4,529, 101, 5, 1, 0 violations, 58 minutes (beside
       the power runs), 36.6 GB
   * - After the ECO route: WNS / TNS / hold
     - -101.4 ps / -1.79 ns / +11.9 ps
   * - Flavor swaps
     - 63,888 cells one flavor slower; WNS +5.2 ps, hold +11.1 ps, leakage
       of the session's default activity 3.09 to 2.31 mW (macros included)

``signoff run signoff/kvpf.toml -j 8 --record`` on its final database
(checkout b2b5c6e, whose flow equals 8948d2c) ended SIGNOFF OPEN with 26
checks passed and two open:

.. code-block:: text

   PASS  slack       setup func SS +5.2 ps, hold +5.5 ps at FF (scan_in[2]
                     to a scan input), every mode and corner met
   PASS  routing     0 router violations, no open, no short
   PASS  drc         0 violations in the 80 sampled windows, the GDS holds
                     every wire of the database
   PASS  lvs, equiv, rtl, gatesim (24 of 24), bench, coverage, mutants
   PASS  ir          VDD 1.45%, VSS 1.68% (limit 2.4)
   OPEN  clocks      clock pin slew at TT 81.49 ps on 5 of 17,319 pins
                     (worst u_stage.skid_valid[0]); port skew passes (42.7
                     ps at SS against 50)
   OPEN  electrical  slew passes; _102692_/Y 28.01 fF and _102840_/Y
                     24.05 fF at SS against 23.04

Power at SS on the workload run is 49.85 mW, of which 34.10 mW are the
macros and 7.46 mW the clock. The project's own checks on the same
database: ``make clock_targets`` 96.5% gated flip-flops (16,712 of
17,318), 2.31% SLVT (2,222 of 96,381 cells), utilization 61.7%, and
``core_clk`` skew 68.2 ps at SS and 60.3 ps at FF (met); ``make
power_targets`` 15.751 mW of standard-cell power at full load, 1.660 mW
idle (10.54%, met) and 12.884 mW with one port idle (81.80%, target 60%);
``make scan_shift_sim`` shifts through all 8 chains (17,310 scan
flip-flops); ``make xprop`` passes 27 of 27 checks on the RTL.

Both open items have one cause each, read from the database:

- The two outputs over their capacitance limit are AOI21x1 cells whose
  nets the ECO repair split with a buffer 27 um away. The incremental
  global route sent the new connection round congested tiles (its guides
  run down to y = 42 um and back up to y = 93 um), and the detailed route
  followed: about 130 um over M3 to M7 with heavy coupling. The repair
  session timed that new net without wires.
- The five slow clock pins hang on delay pads of the tree that drive 20
  flip-flops each over 30 to 40 um. Two flip-flops of the worst pad,
  ``u_stage.skid_valid[0]`` at (78.5, 70.2) um and ``u_stage.wr_valid[0]``
  at (77.5, 51.0) um, lie about 30 um west of its other 18, near (105 to
  114, 63 to 75) um, and its net ran about 80 um to reach them. The ECO had
  given these pads the SLVT flavor, which was not enough.

Where the power goes
--------------------

``python3 scripts/power_groups.py`` groups the per-instance power of the
three power runs above (mW at SS, standard cells only):

.. code-block:: text

   group                          full load   one port idle   idle
   cells without hierarchy           4.955        3.609        0.687
   clock: delay pads                 2.662        2.489        0.068
   clock: leaf buffers               2.066        1.803        0.259
   u_issue0                          1.240        1.810        0.034
   u_issue1                          1.198        0.030        0.030
   clock: dummy loads                0.832        0.800        0.053
   clock: gates                      0.824        0.701        0.092
   clock: other tree buffers         0.588        0.517        0.099
   u_dedup, u_btc, u_stage, ...      1.386        1.125        0.338
   standard cells                   15.751       12.884        1.660

The clock tree's cells draw 6.97 mW of the full load and 6.31 mW with one
port idle (91%). Its delay pads, which hold the skew on the early branches, and the
tree's dummy loads draw 3.49 mW at full load and 3.29 mW with one port
idle, so they barely scale with load. The idle port's own cells fall to
almost nothing (u_issue1 1.198 to 0.030 mW), but the busy port's rise by
as much (u_issue0 1.240 to 1.810 mW): in the full-load window each port is
clocked for under half of the time. Cutting the same power from both runs
lowers the ratio only slowly: meeting 60% this way would take 8.6 mW out
of both, more than the whole tree.

What it shows
-------------

Repair on the routed database works once the router lays every wire
again: setup and hold close at every corner in both modes, routing, DRC
and LVS pass, and the clock balance by flavor brings the skew within 80 ps
at both corners and the port registers within 50 ps of their mean. The
grid change at the macro halos brings both rails well under the drop
limit. Flavor swaps after routing cut idle power from 15.02% to 10.55% of
full load, but only in a session that has not extracted. Two capacitance
pins, the clock pin slew at TT and the one-port idle power remain open;
the ECO changes after this run address the first two.
