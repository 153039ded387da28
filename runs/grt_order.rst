Global route after the scan order
=================================

Global routing and its repair of the tree of :doc:`scan_order`, flow commit
ca3e265, 8 threads, slow corner on global-route parasitics. Hold repair is
on at this stage again (``GRT_REPAIR_HOLD`` = 1), because the restitched
chains left a few hundred hold misses instead of thousands.

Layer adjustments
-----------------

:doc:`route_lvt` found M2 and M3 over half used while M5 carried 24% and
M7 4%, and proposed larger adjustments on the lower layers. Two trials on
the same tree (the same order with the old links' buffers still in place)
ran beside the run with the stock adjustments of the flow:

.. list-table::
   :header-rows: 1

   * - Adjustments M2, M3, M4, M5, M6, M7
     - Global route
   * - 0.35, 0.3, 0.2, 0.2, 0.15, 0.15 (the flow's)
     - no overflow after 12 minutes and 13 extra iterations
   * - 0.45, 0.4, 0.25, 0.2, 0.15, 0.1
     - 33 overflows (31 on M6) after 60 extra iterations and 97 minutes, GRT-0116
   * - 0.55, 0.5, 0.35, 0.2, 0.15, 0.1
     - still in its overflow iterations after 74 minutes, non-default rules of
       clock nets dropped (GRT-0273); stopped

Less room on M2 pushed its horizontal wires onto M4 and M6, which were
already half and a third used, so the flow keeps its adjustments.

Results
-------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              616886        338959           54.95%             0 /  0 /  0
   M3              948269        465117           49.05%             0 /  0 /  0
   M4              797958        394147           49.39%             0 /  0 /  0
   M5              843827        189623           22.47%             0 /  0 /  0
   M6              698536        246471           35.28%             0 /  0 /  0
   M7              707513         28814            4.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1165553 um

.. list-table::
   :header-rows: 1

   * - Global route
     - :doc:`grt_lvt` (trial with setup repair)
     - This run
   * - Wire length (um)
     - 1,197,946
     - 1,165,553
   * - WNS before repair (ps)
     - -259.0
     - -358.3
   * - WNS / TNS after repair (ps)
     - -74.8 / -3,746
     - -91.2 / -4,922
   * - Hold after repair (ps)
     - -63.8 (not repaired)
     - +4.2 (474 hold buffers)
   * - Area with taps (um\ :sup:`2`)
     - 23,792 (66%)
     - 23,105 (64%)
   * - Stage time (s)
     - 4,740 (2 threads)
     - 2,402

The worst path is a skew path: it launches from ``u_btc.out_head[0]`` at
663.7 ps and is captured at ``u_dedup.u_shared.entry[63][9]`` at 551.3 ps,
through an AOI21x1 that drives 22.2 fF at 348 ps of slew. The 112 ps
between its clock arrivals, derates included, is more than its miss. Only
this path was read, so the share of skew in the other misses is not known.
