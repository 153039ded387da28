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

Not checked
-----------

The ee56df8 database was not routed. For d38d8e5, the remaining stages
follow below as they ran.
