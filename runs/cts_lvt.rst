Clock tree in LVT
=================

Flow commit e852b6d with the RTL of that commit, from synthesis to the
repaired tree, at the slow corner (SS, 0.63 V, 100 C) with estimated
parasitics. The run before it is run 4 of :doc:`cts_first` (RVT first, RTL
of 33aa42b).

Cause
-----

Run 4 of :doc:`cts_first` gave about 700 ps of insertion delay at the slow
corner, and its setup repair after the tree ended at -91.3 ps on the front
root gate's enable. Its hold repair stayed at -187 ps on one path for 1,325
buffers:

.. code-block:: text

   Startpoint: scan_lockup (negative level-sensitive latch clocked by pclk)
   Endpoint: u_issue0.entry_word[658]$_DFFE_PP_
   ...
                            -187.1   slack (VIOLATED)

That check is the functional clocks' view of the lockup latch feeding the
first core_clk scan input. With scan_en free in the flow it is timed between
pclk and core_clk edges that never meet in shift, where both clocks come in
phase at 100 MHz and the latch launches half a cycle after the capturing
edge.

Changes
-------

- LVT is the first threshold voltage (``ASAP7_USE_VT = LVT RVT SLVT``), so
  synthesis maps the flip-flops to LVT and the tree uses LVT buffers. The
  tree stage gives the clock gates the buffers' flavor as well.
- The flow's constraints take the lockup latch's hold check into core_clk
  out (``flow_constraints.tcl``). The shift mode's SDC times the path at
  sign-off.

Results
-------

Synthesis gave 85,700 cells (18,705 LVT, 58,765 RVT, 8,216 SLVT, mostly
SLVT buffers). Placement repair met setup at +2.6 ps (-2.2 ps before).

.. list-table::
   :header-rows: 1

   * - Branch (slow corner)
     - RVT, run 4, padded (ps)
     - LVT, before padding (ps)
     - LVT, padded (ps)
   * - front
     - 683 to 783
     - 499.1 / 538.9 / 665.7
     - 587.9 / 603.8 / 650.1
   * - port 0
     - 683 to 734
     - 525.5 / 568.2 / 590.1
     - 588.7 / 603.1 / 624.5
   * - port 1
     - 683 to 734
     - 522.3 / 539.0 / 565.8
     - 588.0 / 602.7 / 616.6
   * - free-running
     - 743
     - 557.9 / 600.2 / 644.7
     - 591.7 / 612.2 / 644.7

(LVT columns give min / mean / max.) The chains of delay buffers that the
tree builder adds to balance the leaf gates' branches are still there: the
free-running branch starts with 16 BUFx12 in series (about 380 ps), and the
front root gate's output with 6. Padding took four rounds (1,304, 1,021,
673 and 8 groups).

.. list-table::
   :header-rows: 1

   * - After the tree and its repair
     - RVT, run 4
     - LVT
   * - WNS (ps)
     - -91.3
     - -3.8
   * - TNS (ps)
     - -7,808
     - -10.0
   * - Hold WNS (ps)
     - -187.1
     - -56.0
   * - Hold buffers
     - 1,325
     - 11,991
   * - Design area (um\ :sup:`2`), utilization
     - 23,488, 65%
     - 23,733, 66%

Setup repair took 244 resizings (229 of them threshold swaps) and five
buffers. Hold at the fast corner needed ten times the buffers, since LVT
flip-flops are faster, and it still ends at -56 ps on scan inputs, with 80 ps
of fast-corner skew between chain neighbours in different branches:

.. code-block:: text

   Startpoint: u_dedup.u_shared.entry[61][9]$_DFFE_PP_
   Endpoint: u_seq_in.spare_data[44]$_DFFE_PP_
    330.6  330.6   clock network delay (propagated)
    ...
    411.0  411.0   clock network delay (propagated)
           -39.7   slack (VIOLATED)

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11991 hold buffers.

The ten scan-enable pins of two cloned leaf gates also miss the 320 ps slew
limit (401.6 ps), which repair at global route is to take up.
