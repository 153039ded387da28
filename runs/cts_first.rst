First clock trees
=================

Three tree runs on the placed database of commit 427d09e's flow (RTL of
33aa42b), each judged before routing with estimated parasitics, at the slow
corner (SS, 0.63 V, 100 C) and the fast corner. Latencies are each sink's
clock arrival midway between early and late, so the 5% derates cancel.

Run 1: stock tree with the SRAMs hung on the nearest leaf
----------------------------------------------------------

The tree builder skipped a buffer placed ahead of the free-running loads:

.. code-block:: text

   [WARNING CTS-0105] Net "core_clk" already has clock buffer clock_root_free3198. Skipping...
   [WARNING CTS-0105] Net "core_clk_free3192" already has clock buffer clock_root_free3198. Skipping...

So the free-running branch now starts at the tree's own root buffer. With
the buffer removed, the tree gave these insertion delays:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Slow min / mean / max (ps)
     - Fast min / mean / max (ps)
   * - front
     - 7,783
     - 465.7 / 653.7 / 741.2
   * - port 0
     - 4,237
     - 621.3 / 661.3 / 697.8
   * - port 1
     - 4,237
     - 627.0 / 669.2 / 705.7
   * - BIST
     - 50
     - 735.9 / 736.5 / 737.0
   * - free-running
     - 705
     - 643.5 / 687.0 / 724.7

The earliest sinks were SRAM clock pins hung on leaves of the register tree
without a buffer of their own (one on a delay net at 465.7 ps), and the
register tree of each region started with a chain of up to 12 delay buffers
that the tree builder added to balance the leaf gates' branches. Setup
missed by 290.7 ps from ``u_bist.bist[14]`` into a bitmap macro's write
data, with the macro clocked 300 ps before the registers.

Fix: each SRAM gets a clock buffer of its own, and a padding step in
``cts_repair`` raises early register groups and SRAMs to within a window of
the late edge.

Run 2: with padding
-------------------

Padding took four rounds (1,318, 240, 64 and 10 buffers) and brought every
branch's slow minimum to 667.7 ps or later; the registers spread from 667.7
to 726.7 ps, with one front-end sink at 785.2 ps. Setup repair then found
5,156 failing endpoints at -349.4 ps. The worst were scan inputs timed as
functional paths across the clocks (``scan_in[0]`` into the ``pclk``
flip-flops), because the flow leaves ``scan_en`` free for hold repair; the
flow now times no SI pin for setup (the shift SDC times them at sign-off).
Next came the leaf clock gates' enables:

.. code-block:: text

   _150728_/ENA (ICGx1_ASAP7_75t_R)     1337.23 1676.55 -339.32 (VIOLATED)
   _150978_/ENA (ICGx1_ASAP7_75t_R)     1392.77 1724.96 -332.19 (VIOLATED)

A leaf gate with up to 177 flip-flops had a tree of its own below it, so its
clock pin arrived up to 260 ps before its flip-flops, while its enable is
launched by registers at the late edge.

Fix: leaf gates wider than 16 flip-flops are cloned before the tree (233
gates, 809 clones), and registers below a leaf gate are padded ahead of it.

Run 3: cloned leaf gates
------------------------

The clones still got a two-level tree below them, and the enable paths
stayed the worst class:

.. code-block:: text

   _150733__clone_1/ENA (ICGx1_ASAP7_75t_R) 1410.73 1743.09 -332.36 (VIOLATED)

The traced path shows the enable's launch register on the front end's
register tree behind five delay buffers and a pad (762 ps), the clone's clock
pin at 502 ps, then 28 ps of gate, 64 ps of tree and 68 ps of pads below it.
The enable logic itself takes about 870 ps after the clock-to-output, which
met the ideal-clock budget of 886 ps at placement with 2.5 ps to spare, so
any leaf gate clocked earlier than its enable's launch register misses.
Setup repair did not print a first pass within ten minutes on 4,997 failing
endpoints and was stopped.

What follows from it: padding registers below a gate's own buffers now goes
ahead of the gate, and setup repair works on the worst tenth of the failing
endpoints. A tree with the leaf gates at the level of the registers, or
enables registered a cycle ahead as the root gates' are, would remove the
class; neither is in this pass.

Run 4: padding ahead of the leaf gates (flow commit 05d5ff9)
-------------------------------------------------------------

Padding took four rounds (651, 292, 4 and 1 buffers). Latency after padding
(slow corner, ps):

.. list-table::
   :header-rows: 1

   * - Branch
     - Min
     - Mean
     - Max
   * - front
     - 682.7
     - 699.5
     - 782.8
   * - port 0
     - 685.3
     - 705.8
     - 742.1
   * - port 1
     - 685.4
     - 699.7
     - 720.0
   * - BIST
     - 733.6
     - 734.0
     - 734.5
   * - free-running
     - 687.1
     - 720.7
     - 743.2

Setup repair on the worst tenth of the misses and hold repair then gave, with
estimated parasitics:

.. code-block:: text

   worst slack max -91.31
   tns max -7807.55
   worst slack min -187.08
   tns min -361.04
   Design area 23488 um^2 65% utilization.

The worst setup endpoint was the front end's root gate enable
(``u_gate_front.u_icg/ENA``); 9,136 endpoints failed hold before repair, the
worst on scan inputs (-347.7 ps on ``u_issue0.entry_word[658]``), and a few
stayed (RSZ-0064). The stage took 2,345 s with 8 threads.
