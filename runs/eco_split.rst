Split clock pads and buffered long nets in the ECO
==================================================

The full sign-off run of the ECO rerun of :doc:`eco_routed` left two
checks open: two AOI21x1 outputs over their capacitance limit, on nets
that the ECO repair made and the incremental global route sent round
congested tiles, and five clock pins over the 60 ps slew limit at TT, on
delay pads of the tree whose 20 flip-flops spread over 30 to 40 um. This
run changes the ECO stage only (commit e185692) and the flavor stage
(commit cd927d4), on the same routed database (``9_route.odb`` of
:doc:`eco_routed`). Every stage ran at 8 threads, the detailed router at
13.

The changes
-----------

- Clock pads. A tree buffer that drives a clock pin over 70 ps at SS, and
  has at least 8 sinks, is split in two groups by location (two-means); a
  clone on the same input takes the group further from the buffer. After
  the flavor balance of ``flow/clock_vt.tcl``, the driver of any pin still
  over 70 ps takes the SLVT flavor or, already SLVT, the next drive
  strength, for up to four rounds.
- Long nets. After the incremental global route, every net is timed on
  the global route's parasitics with the layers' capacitance raised by the
  30% capacitance margin. The driver of each new or changed net with an
  output over its capacitance limit gets a BUFx4 beside it, which takes
  the whole net, and the global route is run again for it.
- Flavor stage. The tree drivers of clock pins over 70 ps at SS on the
  routed wires take the SLVT flavor before the setup and hold rounds.

The run
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ECO before repair (extracted): WNS / TNS / hold
     - -95.4 ps / -12.69 ns / +6.2 ps
   * - Clock pads
     - 10 tree cells to SLVT; 4 pads split (2, 8, 8 and 2 sinks to the
       clones); 2 pads sized up twice, to BUFx5
   * - Clock balance, slow and fast arrivals
     - 392.7 to 460.1 ps and 239.3 to 300.0 ps (122 tree cells swapped)
   * - ECO repair
     - 732 buffers on 374 nets for slew and capacitance; 357 hold buffers;
       setup +10.1 ps, hold +15.0 ps
   * - Long nets
     - 5 of 1,875 new and changed nets over the capacitance limit with the
       margin, all outputs of AOI21x1 cells feeding port 1's staging FIFO;
       5 buffers
   * - ECO route (13 threads)
     - 37,328, 6,501, 4,399, 131, 1, 1 and 0 violations, 54 minutes,
       37.2 GB
   * - After the ECO route: WNS / TNS / hold
     - -72.0 ps / -1.61 ns / +14.0 ps; no capacitance miss, 2 slew misses
       (329.5 ps against 320)
   * - Flavor swaps
     - 0 clock pins over 70 ps at SS; 3,001 XOR and XNOR cells to LVT; 666
       cells faster for setup; 64,780 cells one flavor slower; WNS +1.25
       ps, hold +10.9 ps by the flow's extraction

The two slew misses are the inputs of one net: an OAI21x1 at (127.5,
133.7) um drives a NAND2x2 and an AND2x2 68 um away, with no buffer. The
ECO did not touch that net, but routed it anew along a new global route:
its slew went from 192.8 ps on the first route (14.75 fF of wire, timed
on the routed database's extraction) to 329.5 ps. The flavor stage could
not help, since the driver was already SLVT. On the global route's
parasitics with the raised capacitance, as the ECO now checks them, the
same pins stood at 434 ps, but the check then acted on capacitance misses
of new and changed nets only.

``signoff run signoff/kvpf.toml -j 8 --record`` on its final database
ended SIGNOFF FAIL with 26 checks passed. The one failure is the pending
row of the clocks check, which had nothing left to hold: every clock item
passed, so the row was removed. Electrical stayed open on the two slew
misses above:

.. code-block:: text

   PASS  clocks      clock pin slew at TT 50.76 ps on its worst pin (limit
                     60; 81.49 ps before), port skew 35.1 ps at SS
   OPEN  electrical  _103206_/B and _103196_/B at 329.4 ps at SS against
                     320; capacitance passes (worst 17.42 fF against 23.04)
   PASS  slack       setup func SS +2.3 ps, hold +7.4 ps at FF, every mode
                     and corner met
   PASS  routing, drc, lvs, ir (VDD 1.45%, VSS 1.68%), gatesim (24 of 24)
                     and the rest

Power at SS on the workload run is 49.91 mW, 7.54 mW of it the clock.
``make clock_targets``: 96.5% gated flip-flops, 2.37% SLVT (2,284 of
96,382 cells), ``core_clk`` skew 65.0 ps at SS and 59.9 ps at FF.
``make power_targets``: 15.809 mW of standard-cell power at full load,
1.674 mW idle (10.59%, met) and 12.941 mW with one port idle (81.86%,
target 60%). ``make scan_shift_sim`` shifts through all 8 chains, and
``make check_views`` passed on the views of this database.

What it shows
-------------

Splitting the pads by location takes the clock pin slew from 81.5 to 50.8
ps at TT without moving the skew, and the check on the global route's
parasitics catches the detoured nets before the router lays them. The
check has to cover every net, since the ECO routes every net anew; the
flow now does (commit 8489142), and its run follows.

Second run: every net checked
-----------------------------

The same stages with the ECO of commit 8489142, on the same routed
database. The repair up to the global route is the first run's, to the
cell (the clock pads, 732 repair and 357 hold buffers). The check on the
global route's parasitics then found 14 nets over a limit, among them the
OAI21x1 net above and the five of the first run, and put a BUFx4 beside
each driver; no net was left to a strong or protected driver.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ECO route (13 threads)
     - 37,625, 6,191, 4,601, 93, 17, 14, 14 and 0 violations, 59 minutes,
       36.6 GB
   * - After the ECO route: WNS / TNS / hold
     - -43.8 ps / -0.94 ns / +13.0 ps; no slew or capacitance miss
   * - Flavor swaps
     - 0 clock pins over 70 ps at SS; 3,001 XOR and XNOR cells to LVT; 559
       cells faster for setup; 64,579 cells one flavor slower; WNS +2.09
       ps, hold +10.7 ps by the flow's extraction


``signoff run signoff/kvpf.toml -j 8 --record`` on its final database
passed 27 checks, electrical among them, and failed only on the pending
row of electrical, which had nothing left to hold and was removed:

.. code-block:: text

   PASS  electrical  slew at SS: worst _113844_/A 319.4 ps against 320;
                     capacitance: worst _102842_/Y 18.39 fF against 23.04
   PASS  clocks      clock pin slew at TT 51.40 ps on its worst pin (limit
                     60), port skew 34.1 ps at SS
   PASS  slack       setup func SS +2.7 ps, hold +4.6 ps at FF, every mode
                     and corner met
   PASS  routing     0 router violations, no open, no short
   PASS  drc, lvs, ir (VDD 1.45%, VSS 1.68%), gatesim (24 of 24), rtl,
                     equiv, bench, coverage, mutants and the rest

Power at SS on the workload run is 49.91 mW, 7.53 mW of it the clock.
``make clock_targets``: 96.5% gated flip-flops, 2.35% SLVT (2,266 of
96,391 cells), utilization 61.7%, ``core_clk`` skew 63.2 ps at SS and
60.9 ps at FF. ``make power_targets``: 15.810 mW of standard-cell power at
full load, 1.674 mW idle (10.59%, met) and 12.942 mW with one port idle
(81.86%, target 60%). ``make scan_shift_sim`` shifts through all 8 chains
and ``make check_views`` passed.

With the row removed, ``signoff run signoff/kvpf.toml -j 12 --record`` on
the same database, from the checkout of that change, ended **SIGNOFF
PASS** with 28 checks passed (frozen, antenna, rebuilt, levels, faults and
record not applicable) and the same figures.

The worst slew is 0.6 ps inside its limit: the margins hold, but thinly.
Sign-off does not judge the project's own power targets, and the
half-load one is still missed, as signoff/pending says.
