Delay pads at the highest early node
====================================

The tree of :doc:`tree_leaf_gates`, padded by a new rule in ``cts_repair``,
without the tree builder's dummy loads on ``core_clk`` and with the SRAM
clock pins timed at their own edge. The placement and the tree as built are
those of the routed block of :doc:`eco_routed` and :doc:`eco_split`. The
``cts`` stage ran again, because ``flow/clock_tree.tcl`` changed, and gave
the same log as before (the same clones, dummy loads, delay buffers, root
gate places and slack). Both stages ran at 4 threads. The change is judged
on ``7_cts_repair.odb``, before any routing.

Cause
-----

In the routed block the tree's cells draw 6.97 mW at full load, and half of
that is in 1,303 delay pads and 121 dummy loads (:doc:`eco_routed`). The
branch report of the tree as built shows why there are so many pads. The
late edge was 477.8 ps and the threshold 422.8 ps, yet the port 0 and BIST
branches lay wholly below the threshold:

.. code-block:: text

   before     slow  bist       50 sinks  min  393.9  mean  394.4  max  394.8 ps
   before     slow  front    7783 sinks  min  384.3  mean  423.4  max  446.5 ps
   before     slow  port0    4237 sinks  min  386.9  mean  400.3  max  413.7 ps
   before     slow  port1    4237 sinks  min  406.5  mean  421.2  max  449.3 ps
   before     slow  free      705 sinks  min  410.6  mean  447.0  max  480.1 ps
   cts_repair: round 0, 953 groups padded

The padding put a pad ahead of every early register group, so an early
branch took one pad for each of its leaf gates where one pad ahead of its
root gate would have moved it as far. The 118 dummy loads on ``core_clk``
(73 of them ``CKINVDCx20`` on the front end's leaf nets) are there to even
out the loads in the builder's own model, and the padding measures the tree
after them anyway.

The skew at SS (77.8 ps) was set by a pin that the padding did not see. The
flow's sink latencies came from the timer's register clock pins, and a
register file's ``wclk`` launches nothing, so it is not one of them. Each
register file was padded by its ``rclk`` alone, and the pad took ``rclk``
off the SRAM buffer's net, so ``wclk`` stayed early
(``u_dedup.g_bank[3].u_bank.u_mem/wclk`` at 402.8 ps).

Change
------

- ``flow/cts_repair.tcl`` removes the dummy loads from ``core_clk`` before
  padding. The three on ``pclk`` stay, since that tree is not padded.
- The padding works on tree nodes. A group (the registers on one net, or
  one SRAM's clock pins) is early when its mean slow-corner latency lies
  below the threshold, and a tree cell is early when every group below it
  is. Each round puts one ``BUFx4`` ahead of every early node whose parent
  is not early. The late edge, the window and the round limit are the same
  settings as before.
- ``sink_latency`` in ``flow/clock_tree.tcl`` takes every SRAM clock pin at
  its own rising edge, so the padding and the branch reports see ``wclk``.

The padding took five rounds (203, 217, 57, 11 and 3 pads). One pad went
ahead of the port 0 root gate and one ahead of the BIST gate, 99 ahead of
tree buffers, 383 ahead of leaf gates, 6 ahead of SRAM buffers and one ahead
of another pad.

.. code-block:: text

   cts_repair: 118 dummy loads removed from core_clk
   cts_repair: late edge 475.1 ps, groups below 420.1 ps are early
   cts_repair: 491 delay pads
   padded     slow  bist       50 sinks  min  441.5  mean  442.1  max  443.1 ps
   padded     slow  front    7791 sinks  min  419.6  mean  433.0  max  449.3 ps
   padded     slow  port0    4237 sinks  min  418.9  mean  428.8  max  446.0 ps
   padded     slow  port1    4237 sinks  min  420.0  mean  436.9  max  447.1 ps
   padded     slow  free      705 sinks  min  422.8  mean  449.1  max  479.0 ps

Results
-------

Both databases were read the same way in a session of their own, at the
slow corner with estimated parasitics (clock wires on M5). Power is
``report_power`` on the tree's cells with every clock net at its clock's
rate (two edges a nanosecond for ``core_clk``, with the clock gates taken
as open) and every other net at an activity of 0.1. That is an upper bound
for comparison, about twice the 6.97 mW of the routed block's workload run,
and not a full-load figure. Skew is the clock script's (``make
clock_targets`` with ``TARGETS_ESTIMATE=1``), SRAM clock pins included.

.. list-table::
   :header-rows: 1

   * - ``7_cts_repair.odb``
     - Before
     - After
   * - Delay pads (``BUFx4``)
     - 1,303, 133.0 um\ :sup:`2`
     - 491, 50.1 um\ :sup:`2`
   * - Dummy loads, ``core_clk`` / ``pclk``
     - 118, 48.7 um\ :sup:`2` / 3
     - 0 / 3
   * - Tree power: root gates (4)
     - 0.010 mW
     - 0.010 mW
   * - Leaf gates (1,184)
     - 6.449 mW
     - 6.450 mW
   * - Tree buffers (514 on ``core_clk``, 19 on ``pclk``)
     - 2.045 mW
     - 1.791 mW
   * - SRAM buffers (16)
     - 0.222 mW
     - 0.297 mW
   * - Delay pads
     - 4.279 mW
     - 1.229 mW
   * - Dummy loads
     - 0.846 mW
     - 0.001 mW
   * - Tree total
     - 13.851 mW, 666.2 um\ :sup:`2`
     - 9.777 mW, 534.6 um\ :sup:`2`
   * - Skew SS / FF
     - 77.8 / 52.7 ps
     - 60.6 / 41.2 ps
   * - Sinks at SS, flip-flops / SRAM pins
     - 422.6 to 480.6 / 402.8 to 470.8 ps
     - 418.9 to 479.4 / 420.9 to 443.3 ps
   * - Worst ``*/CLK`` slew, SS (the ECO's 70 ps check) / TT
     - 80.2 / 56.8 ps
     - 60.8 / 47.5 ps
   * - Worst SRAM clock pin slew, SS / TT
     - 67.3 / 45.5 ps
     - 54.2 / 40.3 ps
   * - Setup WNS / TNS, SS
     - -6.77 / -11.6 ps
     - +2.31 / 0 ps
   * - Setup WNS, FF
     - +178.3 ps
     - +192.1 ps
   * - Hold WNS, SS / FF
     - +20.6 / +14.8 ps
     - +23.3 / +14.7 ps
   * - Setup endpoints failing before repair, hold buffers
     - 145, 2,017
     - 81, 1,685
   * - Cell area with taps (clock script), design area
     - 14,132, 21,997 um\ :sup:`2` (61%)
     - 13,993, 21,858 um\ :sup:`2` (61%)

The SRAM buffers draw more because each again drives both of its
register file's pins. The tree buffers draw less because their leaf nets
lost the dummy loads.

Whether the dummy loads are needed for skew was measured on the padded
database before repair (``7_cts_padded.odb``), with the same rule once with
them and once without. With them the padding needs 359 pads instead of 491,
but the tree draws 10.799 mW instead of 9.786 mW, and the skew is 56.9 /
42.5 ps instead of 60.1 / 41.2 ps at SS / FF. No dummy load is needed to
hold the skew within 80 ps, so none is kept on ``core_clk``.

The late edge is still set by the free-running branch. Its latest
registers (``u_seq_in``, ``u_alloc_in`` and ``u_csr_core``, 475 to 480 ps)
sit behind chains of delay buffers that the tree builder added to balance
the branches. In the tree as built, ten are ahead of ``core_clk_regs``,
whose 286 sinks spread from 423.8 to 479.4 ps, three are ahead of 251 other
free-running sinks between 462.2 and 480.1 ps, and two more are ahead of 11
of those at 480 ps. Trimming the last two chains would take their sinks
off the late edge, but ``core_clk_regs`` alone spans 55 ps and reaches
479.4 ps, so the late edge, and with it the threshold and the pads of every
branch, would come down only as far as that tree's late end allows. That
was not tried here.

Not checked
-----------

- No global or detailed route, extraction or ECO was run on the new tree.
  The power, skew and slew figures rest on estimated parasitics, and the
  clock pin slew at TT was not judged by sign-off.
- The power ratios of ``make power_targets`` (idle and one port idle
  against full load) were not measured.
- The pads ahead of the port 0 and BIST root gates toggle while their
  gates are closed. Their share of idle power was not measured.
