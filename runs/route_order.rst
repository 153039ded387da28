Detailed route after the scan order
===================================

Detailed routing of the global route of :doc:`grt_order` (flow commit
ca3e265), 13 threads, fill placed before routing (102,915 filler and decap
cells, 209,174 components, 102,365 nets).

What was seen
-------------

The first pass took 111 minutes and ended with about as many violations as
that of :doc:`route_lvt`, although the block held about 10,000 fewer cells
and sat at 64% instead of 66%:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46951.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    757      0    536      0     84      0     11      0
   EOL                  0   2076      0    537      0    512      0     54      0      9      0      0
   Metal Spacing      146   1090      0   3883      0   1857      0    415      0     51      0      1
   Recheck             26   5516      0   3972      0   1508      0    483      0    113      0     21
   Short                0   3662    149   1231     51   1491     76    336     18    218      2      3
   eolKeepOut           0  11278      0   1850      0   2645      0    249      0     33      0      0
   [INFO DRT-0267] cpu time = 22:36:28, elapsed time = 01:50:42, memory = 34329.76 (MB), peak = 37305.29 (MB)

The pass reported no violation up to 20% of the die, 11,876 at 30%, and
the last fifth took 35 minutes. The route was stopped after the first pass,
because the passes left could not end within the session, and no database
was written.

.. list-table::
   :header-rows: 1

   * - First pass
     - :doc:`route_lvt`
     - This run
   * - Cells with taps after the tree
     - 111,141
     - 101,152
   * - Hold buffers
     - 11,991
     - 2,932 (2,458 after the tree, 474 at global route)
   * - Violations
     - 47,852
     - 46,951
   * - M2 end-of-line keep-out
     - 11,613
     - 11,278
   * - Time (minutes)
     - 97
     - 111

Diagnosis
---------

Removing about 10,000 hold buffers changed the first pass's violations by
2%, so the buffers were not their cause. The violations are in the cells'
pin access on M2 and in spacing on M3 and M4, where global routing used
about half of the tracks (M2 55%, M3 49%, M4 49%), and the larger global
adjustments that would lower that overflowed (:doc:`grt_order`). What was
not examined: where on the die the violations lie (the router's report is
written from the fifth pass), and the router's pin access with fill placed
before it, which the stock flow places after routing.

Next steps
----------

- Route a window of the block with the detailed router's report on, to see
  whether the violations gather in the dense centre, at the SRAM pins or
  evenly in the rows.
- Place fill after routing, as the stock flow does, and compare the first
  pass on that window.
- Spread the standard cells in detailed placement (one site of padding) and
  judge the first pass again, since utilization leaves room for it.
