Steady-state full-load window on the signed-off database
========================================================

The bench of commit 853fcdc defines full load as the steady state of four
back-to-back steps of 2,048 distinct pages over both ports and all banks,
and half load as the same steps with every page on port 0 and port 1 in
self-refresh. Before any RTL change, its power runs were taken on the final
database of the second run of :doc:`eco_split` (flow 8489142, RTL
b2dc4ab, built in an earlier session and kept), with ``signoff run
--only power,ir`` and ``scripts/power_targets.py --whole-workload`` at 4
threads, from a clean checkout of 853fcdc.

Windows
-------

.. list-table::
   :header-rows: 1
   :widths: 30 16 22 16

   * - Window
     - Cycles
     - Issues, port 0 and 1
     - Per cycle
   * - Full load, steady state
     - 4,131
     - 4,095 and 4,095
     - 1.983
   * - Half load, steady state
     - 8,191
     - 8,191 and 0
     - 1.000
   * - Whole workload, the earlier reference
     - 22,109
     - 8,532 and 8,081
     - 0.751

Both ports issue in every cycle of the full-load window but 12 at each of
the three step boundaries, where the next step fills the pipeline.

Power and drop
--------------

Standard-cell power at SS with extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Reference
     - mW
     - Idle
     - Half load
   * - Full-load window
     - 26.223
     - 6.38%
     - **63.01%**
   * - Whole workload
     - 15.810
     - 10.59%
     - 104.51%

Half load draws 16.522 mW and idle 1.674 mW. The total at full load is
60.31 mW, 34.09 mW of it in the macros. The front end's gate is open for
99.96% of the new half-load window (its enable register's duty in the
activity file).

.. code-block:: text

   ir drop/VDD pass 1.7889 % (at most 2.4), 11.3 mV at clkbuf_leaf_41_front_clk (187.542, 139.05)
   ir drop/VSS pass 2.3732 % (at most 2.4), 15 mV at clkbuf_2_0_0_port_clk[1] (162.108, 5.4)

The VSS drop is spread over the whole lower half of the block (12 to 15 mV
in every 20 um band below y = 80 um), because the VSS bumps start 39 um above
the south edge. The grid therefore takes an M8 and an M9 strap of each rail
every 5.4 um in place of 10.8 um (commit 249420b), which doubles the top
metal under each bump, from 24 and 21 feed points to 45 and 45.

Where the power goes
--------------------

``scripts/power_groups.py`` on the three runs, in mW:

.. code-block:: text

   group                               workload      half      idle
   (no hierarchy in the name)             8.758     4.888     0.684
   clock: delay pads                      4.305     3.193     0.072
   clock: leaf buffers                    2.875     2.091     0.268
   u_issue0                               2.748     2.753     0.033
   u_issue1                               2.716     0.030     0.030
   clock: gates                           1.214     0.833     0.098
   clock: other tree buffers              0.861     0.612     0.100
   clock: dummy loads                     0.841     0.827     0.053
   standard cells                        26.223    16.522     1.674

The delay pads and dummy loads, 5.1 mW at full load and 4.0 mW at half
load, are what :doc:`tree_pads` cuts. The rest of the gap to 60% is the
front end, clocked through the whole half-load window, which the stall
gating of commit d38d8e5 addresses.

Not checked
-----------

The first half-load run of this measurement failed (BENCH FAIL, 13 errors)
because it read the bench from a working tree in which the gating tests
were half written. It was run again from a clean checkout of 853fcdc, which
gave the figures above. No other check was run on this database.
