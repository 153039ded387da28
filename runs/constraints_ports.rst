Scan and crossing constraints, and buffered input ports
=======================================================

The whole flow of :doc:`tree_leaf_gates` again, from synthesis to the full
sign-off run, with three changes that the first full sign-off run called
for (flow commit 6edddcb, in a build of its own, 8 threads for every stage
but detailed routing, which ran at 13).

Changes
-------

- ``constraints/kvpf_func.sdc``: ``scan_in[0]`` feeds the pclk head of
  chain 0, so its 400 ps budget now counts from pclk's mean arrival instead
  of core_clk's (it missed setup by 120.9 ps against core_clk). The path from
  the lockup latch into the first core_clk scan input takes no functional
  hold check, because ``scan_en`` = 0 deselects that input in this mode; the
  shift mode still times it (it missed by 129.3 ps in functional mode).
- ``constraints/kvpf_shift.sdc``: the pclk to core_clk crossings take the
  functional mode's bounds and hold exceptions, for the same reasons (45
  paths into the synchronizers and the held data had missed hold by up to
  284.0 ps in shift mode).
- ``flow/place_repair.tcl``: ``buffer_ports -inputs`` before the design
  repair, which put 165 BUFx2 on the input ports (34 ports had reached
  logic directly).

Before this run the new constraints were read by a sign-off run on the
final database of :doc:`tree_leaf_gates` (so on a layout made with the old
ones): its slack check then listed only -84.6 ps of setup inside the design
and hold misses of 1.4 to 2.8 ps, and the shift mode's crossing misses were
gone.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - :doc:`tree_leaf_gates`
     - This run
   * - After the tree: WNS / TNS / hold (estimated)
     - -6.77 / -11.6 / +14.8 ps
     - -6.77 / -11.6 / +14.8 ps (21,997 um2)
   * - Global route: WNS / TNS / hold after repair
     - -88.2 ps / -20.1 ns / -2.7 ps
     - -102.1 ps / -12.6 ns / -3.4 ps
   * - Global route overflow, wire
     - 0, 1,115,474 um
     - 0, 1,115,403 um
   * - Router: violations after each pass
     - 36,459, 6,257, 4,736, 148, 7, 0
     - 36,305, 6,399, 4,892, 135, 0
   * - Router time, peak memory (13 threads)
     - 43 min, 35.2 GB
     - 44 min, 36.4 GB

The ECO stage was not run: it ran out of memory twice on the previous
database (:doc:`tree_leaf_gates`), so the final database is again the
routed one without repair after routing.

Sign-off
--------

``signoff run signoff/kvpf.toml -j 10 --record`` on this run's final
database, both modes, every check. The verdict was SIGNOFF FAIL with 22
checks passed and the same five failed as in :doc:`tree_leaf_gates`, now
listed in ``signoff/pending`` with this run's figures. The lock check had
no locked copy to compare from this build's separate checkout and was not
applicable there; it passes from the project's checkout (the runs of
:doc:`tree_leaf_gates`).

.. code-block:: text

   FAIL  slack       setup func SS -83.7 ps (u_dedup.read_page[27] to
                     u_dedup.bank_bit[6]), 427 of 37,539 endpoints, 9.95 ns;
                     hold func and shift FF -6.0 ps on scan_in[2], one path;
                     every other mode and corner met
   FAIL  electrical  314 pins over the slew limit at SS (worst 561 ps), one
                     output over its capacitance; the port buffers now pass
   FAIL  clocks      clock pin slew at TT 62.35 ps on 6 pins (limit 60);
                     3 of 414 port registers more than 50 ps from the mean
                     (u_alloc_in.spare_valid, 66.4 ps at SS)
   FAIL  ir          VSS 4.01% at the tree root (limit 2.4)
   FAIL  gatesim     18 of 24, the macro enables of tree_leaf_gates
   PASS  the other checks, with routing, LVS and DRC (80 of 400 windows)
         clean

The project's own checks on the same database:

- ``make clock_targets``: 96.5% gated flip-flops, 9.24% SLVT (8,804 of
  95,316 cells), utilization 61.5%, skew 101.2 ps at SS (flip-flops 403.1 to
  503.4 ps, SRAM pins 426.1 to 504.4 ps) and 78.7 ps at FF. The SS skew
  misses 80 ps.
- ``make scan_shift_sim``: all 8 chains shift (17,310 scan flip-flops).
- ``make check_views``: passed.
- ``make power_targets`` (three signoff power runs at SS with extracted
  parasitics): standard cells 16.901 mW at full load, 2.539 mW idle
  (15.02%, target 15%) and 13.969 mW with one port idle (82.65%, target
  60%). Idle is now just over its target; 1.575 mW of it is leakage,
  against 1.554 mW in :doc:`tree_leaf_gates` (14.88%). The 165 input
  buffers and the new route both changed it, and were not separated.

What it shows
-------------

The constraint changes did what they were for: the scan and crossing
misses of functional and shift mode are gone but for one 6 ps hold miss on
a scan input at FF, and the input ports are buffered. The setup miss inside
the design is unchanged (-83.7 against -84.6 ps) and still needs repair on
the routed database, which the ECO stage cannot yet give; its TNS fell from
28.1 to 9.95 ns. The skew, the clock pin slew and the VSS drop are where
they were, and the gate-level enables are the same. Idle power moved from
just under its 15% target to just over it.
