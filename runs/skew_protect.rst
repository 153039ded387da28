Clock trees kept out of timing repair
=====================================

Repair after the clock tree of :doc:`scan_order` again, with every buffer
and inverter of the ``core_clk`` and ``pclk`` trees marked do-not-touch
before the repairs (flow commit acd3b82, 4 threads). The tree itself is the
same: the stage reran from the same placement and reported the same late
edge and padding rounds.

What was seen before
--------------------

In :doc:`scan_order` (flow commit 788b378) the padding left the slow-corner
sinks between 587.9 and 650.1 ps, but the clock script measured 544.0 to
635.0 ps (91.0 ps) on the repaired database. The sink latencies of both
databases, read in one session each with the flow's own procedures, showed
the whole distribution about 30 ps earlier after repair, and the earliest
groups about 44 ps earlier. Comparing the two databases cell by cell, the
setup repair had swapped these clock cells to SLVT:

.. code-block:: text

   clkbuf_0_core_clk        BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL   (root)
   clkbuf_1_0_0_core_clk    BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL   (trunk)
   delaybuf_51_core_clk     BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   delaybuf_70_core_clk     BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   clkbuf_leaf_10_core_clk, three clock_pad buffers, and four pclk buffers

Fix
---

``protect_clock_trees`` in ``flow/clock_tree.tcl`` marks every buffer and
inverter below the clock ports do-not-touch. It runs before repair after the
tree, at global route and in the ECO. The first version also marked the clock
gates, and repair stopped on ``RSZ-3006`` because it could not buffer a net
feeding a marked gate's enable; gates are excluded from use by the flow, so
they are now left unmarked (commit acd3b82).

Figures after the tree (estimated parasitics)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - After repair
     - :doc:`scan_order`
     - This run
   * - Skew SS / FF (clock script, SRAM pins included)
     - 91.0 / 45.2 ps
     - 62.3 / 44.6 ps
   * - Earliest and latest sink, SS
     - 544.0 / 635.0 ps
     - 587.9 / 650.2 ps
   * - WNS / TNS, SS
     - -6.40 / -33.1 ps
     - -3.64 / -12.8 ps
   * - Hold slack
     - +14.3 ps
     - +13.8 ps
   * - Hold buffers
     - 2,458
     - 2,928
   * - Cells with taps / area
     - 101,152 / 23,008 um2
     - 101,281 / 23,017 um2
   * - Clock tree cells marked
     - none
     - 7,975

The clock script (``make clock_targets`` with ``TARGETS_ESTIMATE=1`` on
``7_cts_repair.odb``) also gave 96.5% gated flip-flops (16,712 of 17,318) and
8.46% SLVT (8,569 of 101,281). The latest sink is now an SRAM clock pin,
``u_dedup.g_bank[6].u_bank.u_mem/wclk``, at 650.2 ps.

Global route of this database
-----------------------------

The same global-route stage as :doc:`grt_order`, at 4 threads instead of 8
(5,178 s). It ended without overflow (M2 55.1%, M3 49.5%, M4 49.8%, M5
23.2%, M6 34.7%, M7 4.5%, 1,175,671 um). On global-route parasitics, before
any repair there, the branches spread much further than the estimate:

.. code-block:: text

   grt        slow  front    7783 sinks  min  603.5  mean  637.7  max  775.0 ps
   grt        slow  port0    4237 sinks  min  599.9  mean  616.7  max  635.3 ps
   grt        slow  port1    4237 sinks  min  596.1  mean  611.8  max  626.5 ps
   grt        slow  free      705 sinks  min  601.1  mean  630.7  max  695.5 ps

.. list-table::
   :header-rows: 1

   * - Global route, SS
     - :doc:`grt_order`
     - This run
   * - WNS / TNS before repair
     - -358.3 ps / -50.4 ns
     - -469.9 ps / -374.4 ns
   * - Hold before repair
     - -31.9 ps
     - -92.4 ps
   * - WNS / TNS after repair
     - -91.2 ps / -4.92 ns
     - -158.3 ps / -11.0 ns
   * - Hold after repair
     - +4.2 ps
     - -8.9 ps (``u_alloc_in.stopped``)
   * - Area
     - 23,105 um2 (64%)
     - 23,303 um2 (65%)

The worst path before repair reads the cause: its launch clock passes
``clkbuf_1_1_0_front_clk_regs``, a BUFx12 at (147, 90) um whose net reaches
seven loads between x = 119 and 194 um and y = 61 and 138 um. On global-route
parasitics that net carries 69.1 fF, and the far leaf buffer
``clkbuf_leaf_8_front_clk_regs`` arrives 182.4 ps after it. The net's guides
hold about 320 um (M5 101, M7 80, M6 68, M4 33 um). The placement estimate
took clock wires on M5 along the shortest tree, so the tree builder and the
padding balanced against a far shorter wire. The same tree gave 679.0 ps at
the front branch's late end in :doc:`grt_order`; the difference between the
two global routes is in such long upper-level clock nets.

The protected tree did worse at global route than the same tree with the
SLVT swaps, before and after repair. The global routes themselves differ
(4 threads here, 8 there), and which of the two moved the front branch's
late end from 679.0 to 775.0 ps was not separated.

So keeping repair off the tree brings the estimated skew within the limit,
but the skew on routed wires is decided by the tree's long upper-level nets.
Next: buffer the tree's long nets so that no clock net spans more than
about 60 um, and take the tree's latency on global-route parasitics before
padding.
