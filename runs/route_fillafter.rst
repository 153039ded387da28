Detailed route with fill after the router
==========================================

Detailed routing of the global route of :doc:`grt_order` (the database of
flow commit ca3e265), with the route stage of flow commit 3a77cea: fill is
placed after the router, as the stock flow orders it, the router's report is
asked for after every pass, and the router stops early so that the block
reaches a routed database, however dirty, for the rest of the flow and the
full sign-off run.

First pass
----------

With fill after the router, the router read 106,259 components instead of
209,174. The first pass took 109 minutes and ended with the same violations
as with fill before it (46,951 in :doc:`route_order`):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47045.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    756      0    538      0     84      0     11      0
   EOL                  0   2077      0    541      0    506      0     52      0      9      0      0
   Metal Spacing      145   1101      0   3904      0   1852      0    414      0     51      0      1
   Recheck             27   5515      0   3982      0   1519      0    483      0    113      0     21
   Short                0   3682    157   1224     51   1499     77    337     18    218      2      3
   eolKeepOut           0  11308      0   1870      0   2617      0    246      0     33      0      0
   [INFO DRT-0267] cpu time = 21:16:40, elapsed time = 01:48:42, memory = 32572.53 (MB), peak = 35276.61 (MB)

So the decaps' M1 shapes in the gaps between cells were not the cause, and
the order of fill is kept as the stock flow's.

The route ran with stale settings
---------------------------------

The stage was made with ``make -o build/kvpf/8_grt.odb``, so make never
reached the floorplan stamp that regenerates ``orfs_vars.tcl``, and the
route read the copy written for ca3e265: ``DETAILED_ROUTE_END_ITERATION`` 20
instead of 1, and 13 threads instead of 11 (``Using 13 thread(s)`` in the
log). All figures here are at 13 threads and a bound of 20 passes, which is
what ``flow/config.mk`` now states again. Every own stage's stamp now has
``orfs_vars.tcl`` as an order-only prerequisite, so that a stage made with
``-o`` still reads the current settings. For the first two hours the route
shared the machine with a 4-thread run, 17 threads on 15 cores.

The router's report was not written after the first pass with
``-drc_report_iter_step 1``.

Second pass
-----------

The second pass converged far more than the one stopped half-way in
:doc:`route_lvt` suggested. The router's progress lines give a running count
that falls through the pass: here 47,045 at 10%, 35,802 at 30%, 26,510 at
60% and 16,608 at 80%, so that run's 37,065 at half of the die was on the
same course. The pass ended at:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9514.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      1      0      0      0      3      0      0      0      0      0
   CutSpcTbl            0      0      0      0    293      0    146      0     20      0      6
   EOL                  0    445      0    131      0    222      0     19      0      5      0
   Metal Spacing      104    249      0   1676      0    407      0     62      0      8      0
   Recheck             20    507      0    395      0     50      0      0      0      0      0
   Short                0    407     17    336      1    320      5     21      0      4      0
   eolKeepOut           0   2067      0    472      0    978      0     96      0     21      0
   [INFO DRT-0267] cpu time = 30:38:22, elapsed time = 02:28:58, memory = 36739.18 (MB), peak = 41195.58 (MB)

Where the violations lie
------------------------

The router's report after the second pass (``route_drc.rpt-1.rpt``, 9,514
markers) was binned on a 10 um grid against the standard-cell density of the
routed placement (cell area over the area left by the macros and their
halos). Bins that are mostly macro are left out:

.. code-block:: text

   density band  bins  violations per 100 um2 of free area (mean)
     0- 40%     58    10.87
    40- 50%     15    24.02
    50- 55%     67    25.97
    55- 60%     38    21.56
    60- 65%     30    37.51
    65- 70%     38    36.51
    70- 80%     46    50.91
    80-200%     20    79.77
   markers in bins at 70% or more: 3886 of 9514

The densest bins are the strip between the north edge and the bitmap macros,
where the dedup unit's 3,343 flip-flops sit at 70 to 93%, and the south-west
and south-east corners at 77 to 92%. After placement and its repair the same
bins stood at 50 to 66%; the tree and its repair added about 1,800 um2 of
cells (tree buffers, padding buffers, the tree builder's dummy loads and
hold buffers), most of it where the flip-flops are densest, and detailed
placement only moves cells locally. The global placer raised the target
density from 0.62 to 0.72 (``GPL-0302``), because the movable area with
padding is 71.7% of the free area, so ``PLACE_DENSITY`` does not spread the
cells. Its padding is global only: a run with ``set_placement_padding
-masters`` on the scan flip-flops gave the same movable area (16,849 against
16,852 um2), so room for the tree cannot be kept beside the flip-flops that
way.

The third pass started right after and had reached 10% of the die in 11
minutes, as slow as the first two. It would not have ended, nor written a
database, within the session, so the route was stopped to free the machine
for the trial below. No routed database exists yet; the ECO, the GDS, the
views and the full sign-off run remain to be done.

Trial: spreading the cells after the tree
-----------------------------------------

On the repaired tree of :doc:`skew_protect`, with the tree's cells and every
clock sink held in place (26,390 instances set firm), the global placer was
run again from the current places (``-skip_initial_place``, target density
0.72, overflow 0.045, stopped at iteration 319, HPWL 774,175 to 762,114 um),
then detailed placement. The densest bins fell only from 88-92% to 80-86%,
because the held flip-flops and tree cells fill most of them, while setup
on estimated parasitics went from -3.6 ps to -63.7 ps (TNS -2.66 ns) and hold
from +13.8 ps to +2.3 ps before any repair. It is not taken into the flow.
``global_placement -incremental`` does nothing here (``GPL-0156``: all
instances are placed).

Next steps
----------

- Keep the tree's added cells out of the flip-flop-dense bins before they
  are built: the global placer's density target is already forced to 0.72,
  so the room must come from the floorplan (the strip above the bitmap
  macros is about 20 um tall and holds the dedup unit) or from fewer tree
  cells there.
- Route for the full bound from the start of a session: two passes take
  about 4.3 hours on this block (109 and 149 minutes).
