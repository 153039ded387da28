Scan order along the clock tree
===============================

Flow commit 788b378, RTL of b2dc4ab, from the placed database of
:doc:`cts_lvt` (same synthesis, floorplan and placement) through the tree
and its repair, slow corner (SS, 0.63 V, 100 C) with estimated parasitics.

Cause
-----

In :doc:`cts_lvt` hold repair added 11,991 buffers and still ended at
-56.0 ps on scan inputs, and :doc:`route_lvt` put about 15,000 cells added
after placement among the causes of its congestion. A count on the padded
tree of that run (7_cts_padded.odb, fast corner, before any hold repair)
split the 17,306 scan inputs by whether the two flip-flops of a chain link
share a leaf clock net:

.. list-table::
   :header-rows: 1

   * - Chain link
     - Links
     - Median hold slack (ps)
     - Below the 15 ps margin
   * - Same leaf net
     - 3,058
     - 22.2
     - 12
   * - Different leaf nets
     - 14,248
     - 5.2
     - 11,597

The clock arrivals of the two flip-flops of a link on different leaf nets
differ by a median of 0.0 ps (90% within 7.7 ps), so it is not skew that
takes the slack. It is the 5% derate on each tree cell below the common
point of the two clock paths, which path-based reconvergence removes only
above that point. Stitching by location in 10 um bands had put 82% of the
links across leaf nets.

Change
------

``flow/scan_reorder.tcl``, sourced by ``cts`` after the tree is built,
stitches the core_clk flip-flops again in the order of a walk down the tree
from the ``core_clk`` port: the flip-flops on a net first, by nearest
neighbour, then each branch, the nearest first. The ``pclk`` head of chain 0
and the lockup latch keep their place, and the chains keep equal lengths
(2,164 or 2,163 flip-flops).

.. code-block:: text

   scan: before the walk, 3058 of 17297 chain neighbours share a leaf net
   scan: 16994 core_clk flip-flops in tree order, 0 outside the tree appended
   scan: 8 buffers of the old links removed
   scan: after the walk, 14728 of 17301 chain neighbours share a leaf net

Results
-------

.. list-table::
   :header-rows: 1

   * - After the tree and its repair
     - :doc:`cts_lvt`
     - This run
   * - Hold buffers
     - 11,991
     - 2,458
   * - Hold slack (ps)
     - -56.0
     - +14.3
   * - WNS (ps)
     - -3.8
     - -6.4
   * - TNS (ps)
     - -10
     - -33
   * - Area with taps (um\ :sup:`2`)
     - 23,733 (66%)
     - 23,008 (64%)
   * - Stage time (s)
     - 2,162
     - 1,819, beside two other runs

Hold repair ended at its margin with no scan input left over. The scan
shift simulation passed on the restitched tree (6_cts.odb):

.. code-block:: text

   SCAN PASS: 8 chains, 17310 scan flip-flops, lengths 2163 to 2164, 10852 shift cycles

A first version of the script connected the chain ends to the scan ports'
own nets. The buffers that repair had put on those nets were left driving
nothing, and one of them kept a net named ``scan_out[5]``, which the
written netlist joined to the port. The scan shift simulation failed on it
(chains 3 and 7 branched into two scan inputs). The script now follows the
port and latch buffers to the chain ends, removes the old links' buffers,
and stops if a flip-flop's output reaches more than one scan input.
