Leaf gates that drive their flip-flops directly
===============================================

The clock tree of :doc:`skew_protect` rebuilt so that each leaf clock gate
drives its flip-flops without buffers below it, then taken through global
routing, detailed routing, the GDS, the hand-off views and the
full sign-off run (flow commit e32f682; the stages to global route ran at
131fb69, whose flow for them is the same; 8 threads for every stage but
detailed routing, which ran at 13).

Why
---

The tree of :doc:`skew_protect` (flow commit acd3b82, unchanged to 3e36a3f)
was read cell by cell on its database after repair, rebuilt from commit
3e36a3f at 8 threads in an earlier session with the same slack and area as
that record (that database was not kept). Of its clock cells, most sat under the leaf gates: each 16-flip-flop gate fed a root
buffer and two leaf buffers of its own (1,102 ``clkbuf_N`` and 2,194
``clkbuf_1_N``, all BUFx12), and the padding added 3,006 BUFx4 (307
um\ :sup:`2`) to bring the early groups up to the late edge, with 884
dummy loads beside them. The detailed router's violations follow the cell
density that these leave behind (:doc:`route_fillafter`). Global routing of
that tree left 55% of M2 and about 50% of M3 and M4 in use, against 23% of
M5 and 35% of M6.

The tree builder puts buffers below a leaf gate because it treats the gate
as one more sink with its own subtree. A leaf gate of a stronger size with
no buffers below it drives its 16 flip-flops at a clock pin slew well
inside the limit when they lie close together, and the subtree's delay, the
padding that made up for its spread and the dummy loads all go.

Change
------

- ``flow/cts.tcl``: a leaf gate is cloned until each clocks at most 16
  flip-flops that lie within 30 um of each other along both axes
  (``CTS_LEAF_GATE_SPAN_UM``), and every leaf gate takes ICGx5 instead of
  ICGx1 (``CTS_LEAF_GATE_CELL``). For the tree run each leaf gate's output
  net is marked special; the builder skips special nets (it logs CTS-0116
  for each) and still balances the tree through the gates, so no buffer is
  put below a leaf gate. The marks are cleared after the run.
- The SRAM clock pins are no longer taken off before the tree and hung on a
  register leaf afterwards. The builder clusters them by its macro settings
  (at most 8 pins within 50 um), and each SRAM then gets a BUFx12 of its own
  beside its clock pins, one for each clock net of its pins.
- ``flow/cts_repair.tcl`` finds the leaf gates by the new cell, and the
  unused ``tree_leaf_nets`` procedure is gone from ``flow/clock_tree.tcl``.

Two earlier trials of this change, not kept, showed why the SRAM buffers
are needed. Without them the builder's leaf buffers drove the register
files' 25 fF ``wclk`` and ``rclk`` pins together with leaf gates, and ten
leaf gates' clock pins saw 110 to 216 ps of slew at the typical corner,
with 67 ps of spread between the branches after padding. Options that were
tried and do not work in this OpenROAD: ``clock_tree_synthesis`` has no
``-skip_nets``; a do-not-touch mark on a net does not keep the builder off
it; ``-clk_nets`` on the upper nets alone unbalances the branches.

After the tree (estimated parasitics)
-------------------------------------

The tree stage cloned 234 leaf gates into 901 more (1,184 ICGx5 in all)
and put 16 BUFx12 beside the SRAM clock pins. Both stages ran twice, at 4
threads in an earlier session and at 8 threads here, with the same
figures.

.. list-table::
   :header-rows: 1

   * - After repair
     - :doc:`skew_protect`
     - This run
   * - Branches after padding, SS
     - 587.9 to 650.2 ps
     - 422.6 to 480.1 ps
   * - Skew SS / FF (clock script, SRAM pins included)
     - 62.3 / 44.6 ps
     - 77.8 / 52.7 ps
   * - WNS / TNS, SS
     - -3.64 / -12.8 ps
     - -6.77 / -11.6 ps
   * - Hold slack
     - +13.8 ps
     - +14.8 ps
   * - Cells with taps (clock script) / area
     - 101,281 / 23,017 um2
     - 94,487 / 21,994 um2 (61%)

Clock cells of this run, by name, from ``7_cts_repair.odb``: 1,184 leaf
gates (379.8 um\ :sup:`2`), 497 tree buffers (91.2), 121 dummy loads
(49.0), 1,303 padding buffers (133.0) and the 16 SRAM buffers (3.7).

The clock script (``make clock_targets`` with ``TARGETS_ESTIMATE=1`` on
``7_cts_repair.odb``) gave 96.5% gated flip-flops (16,712 of 17,318), 9.05%
SLVT (8,555 of 94,487 cells) and 61.2% utilization. The skew at SS grew
from 62.3 to 77.8 ps because the SRAM clock pins are now the earliest sinks
(``u_dedup.g_bank[3].u_bank.u_mem/wclk`` at 402.8 ps, against 422.6 ps for
the earliest flip-flop): the padding pads an SRAM by the mean of its pins.

The tree builder moves the four root gates, which the stage places side by
side at the die center, to the middle of their regions: front to (122.7,
89.2), port 0 to (55.4, 47.2), port 1 to (173.7, 37.1) and bist to (48.3,
109.7) um. The same happened in the flow before this change. The plan's
central gate cluster is therefore not kept in the layout.

Global route
------------

The same stage as :doc:`skew_protect`, at 8 threads (847 s, against 5,178 s
at 4 threads there). No overflow; M2 54.0%, M3 47.9%, M4 48.2%, M5 18.9%,
M6 32.7%, M7 2.7%, 1,115,474 um. On global-route parasitics the branches
stay close to their estimate, where the front branch of
:doc:`skew_protect` alone spread from 603.5 to 775.0 ps:

.. code-block:: text

   grt        slow  bist       50 sinks  min  449.2  mean  450.2  max  451.6 ps
   grt        slow  front    7783 sinks  min  467.4  mean  483.6  max  540.5 ps
   grt        slow  port0    4237 sinks  min  442.3  mean  457.1  max  469.9 ps
   grt        slow  port1    4237 sinks  min  454.5  mean  474.2  max  493.3 ps
   grt        slow  free      705 sinks  min  433.8  mean  470.6  max  503.9 ps

.. list-table::
   :header-rows: 1

   * - Global route, SS
     - :doc:`skew_protect`
     - This run
   * - WNS / TNS before repair
     - -469.9 ps / -374.4 ns
     - -136.9 ps / -80.0 ns
   * - Hold before repair
     - -92.4 ps
     - -16.5 ps
   * - WNS / TNS after repair
     - -158.3 ps / -11.0 ns
     - -88.2 ps / -20.1 ns
   * - Hold after repair
     - -8.9 ps
     - -2.7 ps
   * - Area
     - 23,303 um2 (65%)
     - 22,068 um2 (61%)

The worst path after repair, ``u_btc.out_head[0]`` to
``u_dedup.u_shared.entry[9][8]``, launches at 548.0 ps on the front
branch's late end and is captured at 450.6 ps; its last gate, an OA21x2,
drives 16 loads and 36.9 fF at 400 ps of slew. The TNS is higher than in
:doc:`skew_protect` although the WNS is lower: repair there works on 10% of
the failing endpoints (``REPAIR_TNS_PERCENT``).

Detailed route
--------------

The flow first bounded the router at its initial route
(``DETAILED_ROUTE_END_ITERATION`` 0, commit 131fb69): 12 minutes at 13
threads, 36,459 violations, against 109 minutes and 47,045 on the denser
tree of :doc:`route_fillafter`. A second run from the same global route with
a bound of 6 (the flow's ``route.tcl`` with that setting alone changed, as
the committed configuration now has it) ended with no violation after its
fifth pass, in 43 minutes and 35.2 GB at 13 threads:

.. code-block:: text

   pass                 violations   elapsed
   initial route            36,459   11:57
   1st optimization          6,257   13:28
   2nd optimization          4,736    9:15
   3rd optimization            148    4:34
   4th optimization              7    0:28
   5th (guide tiles)             0

``check_antennas`` found none; the kit's technology LEF has no antenna
rules, so it checks nothing here.

Repair on the routed database
-----------------------------

The ECO stage (``make eco``, ``flow/eco.tcl``) read the clean routed
database with extracted parasitics: WNS -84.6 ps, TNS -28.1 ns and hold
-2.8 ps, the worst of both corners. Its repair resized 125 cells, added 200
buffers for slew and 354 for hold, and brought setup to -24.1 ps and hold
to +15.0 ps by its own reckoning; it then took the wires off 2,281 nets and
routed them again. That incremental route went wrong: no violation at 20% of
its first pass, 1.78 million at 30% and 3.9 million at 80%, with 833
warnings that a marker on M3 found no two grids to add cost to, and the
process had reached 46.8 GB of the machine's 47 after 8 minutes 50 seconds.
It was stopped there. The ECO places fill before its route, which the main
route stopped doing after :doc:`route_order`, so a second run placed the
fill after the route instead: its first pass had no violation at 20% but
had already reached 42.5 GB, against about 24 GB for the main route at the
same point, and a watchdog stopped it. That change did not help and was
not kept. The cause is not found.

So the final database is the routed one without repair after routing
(``FINAL_SOURCE`` 9_route.odb, the flow's default since commit 131fb69),
and its setup and hold misses stand open.

Final database, GDS and views
-----------------------------

``make finish gds views macro_views`` on the routed database (18 s, 28 s
for the GDS, 114 s for the extraction and 82 and 74 s for the SS and FF
Liberty). ``make check_views`` passed: the GDS places all 209,168 DEF
components, holds every via of the wiring and has layouts for every master
but the three SRAM macros, which the kit gives as abstracts only.

Sign-off
--------

``signoff run signoff/kvpf.toml -j 10 --record`` on the final database of
this run, both modes and every check (24 minutes). It first found two
faults of the flow, mended before this run: the 1,973 clock tree cells had
no supply connections in the database, because ``global_connect`` skips
cells marked do-not-touch (fixed in ``flow/finish.tcl``), and the reserved
input bits and the pclk to core_clk crossings were not listed
(``signoff/kvpf.toml``). The verdict was SIGNOFF FAIL with 23 checks
passed; the five that failed now stand in ``signoff/pending``:

.. code-block:: text

   PASS  lock placement size structure grid design bench crossings coverage
         equiv lvs parasitics corners macros power routing drc mutants rtl
         exceptions constrained sdc goals
   FAIL  slack       setup func SS -120.9 ps (scan_in[0] into the pclk head
                     of chain 0; -84.6 ps inside), 1,190 endpoints, 28.1 ns;
                     setup func FF +42.5 ps; hold func SS -129.3 ps
                     (scan_lockup to a scan input), hold shift SS -284.0 ps
                     (45 pclk to core_clk crossing paths)
   FAIL  electrical  372 pins over the slew limit at SS (404 ps), one output
                     over its capacitance, 34 input ports with no buffer
   FAIL  clocks      clock pin slew at TT 62.55 ps on 10 pins (limit 60)
   FAIL  ir          VSS 3.50% at the tree root (limit 2.4); VDD 1.97%
   FAIL  gatesim     18 of 24: 2 to 6 macro enables over the bench's budget
                     from random and all-ones starts
   N/A   antenna (no antenna rules in the kit), frozen, rebuilt, levels,
         faults, record (figures written to runs/signoff.csv)

Among the passes: routing with no open or short, LVS by tracing the GDS's
metal to the cells' pins (the kit has no LVS deck), and DRC on 80 of the
die's 400 windows drawn by the check (55,729 markers in 17 rules that the
check does not judge, because stock blocks break them too). Power at SS
on the workload run: 50.97 mW, of which 34.10 mW are the macros at the
specification's figures and 7.39 mW the clock. The rtl check proved 53,939
of 53,949 compare points; 10 rest on 20,000 random cycles. The mutants check
passed, and mutant 106 (``u_apb.setup`` stuck at 1) survived.

The project's own checks
------------------------

On the same final database, with the views' SPEF:

- ``make clock_targets``: 96.5% gated flip-flops (16,712 of 17,318), 9.14%
  SLVT (8,699 of 95,139 cells), utilization 61.4%, and ``core_clk`` skew
  with the SRAM pins 97.7 ps at SS (flip-flops 409.4 to 491.8 ps, SRAM pins
  423.0 to 507.0 ps, latest ``u_stage.g_port[1].g_list[1]`` list macro) and
  66.5 ps at FF. The SS skew misses the 80 ps target.
- ``make scan_shift_sim``: all 8 chains shift (17,310 scan flip-flops,
  lengths 2,163 and 2,164, 10,852 shift cycles).
- ``make xprop``: 27 of 27 checks pass.
- ``make check_views``: passed.
- ``make power_targets`` (three signoff power runs at SS with extracted
  parasitics, one job each): standard cells 16.871 mW in the full-load
  run, 2.510 mW idle (14.88%, target 15%) and 13.944 mW with one port idle
  (82.65%, target 60%). Clock power is 7.39 mW at full load, 0.78 mW idle
  and 6.72 mW with one port idle. In the power runs' activity the root
  gates clock port 0 for 64.8% of the half-load window, port 1 never and
  the front end for 96.5%; in the full-load window each port is clocked for
  only 44.6% and 44.1%, the front end always. The busy port thus runs more
  in the half-load window than in the full-load one, and whether the
  full-load window is the right reference is open.

Not done
--------

- No repair after routing: the ECO stage does not finish (above).
- The DRC check drew 80 of 400 windows; the others were not checked.
- The gate-level enables over budget were not placed in time, so whether
  the RTL or the bench's budget is wrong is open.
- The VSS drop was not analysed beyond the check's worst point.
