Clock gate enables bounded inside the period
============================================

One layout run of the RTL of commit 24ab716 from an empty build folder, in
a clean clone of commit 21976b0, at 8 threads (detailed routing at 13),
by ``make signoff``. The clone was then moved to commit bb728d3, which
changes only the flavor-swap stage, and ``make signoff`` redid that stage
and every step after it; the stamps of the earlier stages matched their
inputs' content, so they were kept.

What the flow changes
---------------------

- ``flow/flow_constraints.tcl`` bounds every enable of a ``core_clk`` clock
  gate, from ``core_clk`` launches, with ``set_max_delay`` 60 ps inside the
  period in the flow's own timing, from placement on. The bound keeps the
  clock latencies, the uncertainty and the gate's setup time, so it is 60
  ps tighter than the clock's own check; sign-off times the SDC alone. The
  flow printed 287 bounded enables at placement and 1,175 after the tree
  stage's gate clones.
- ``flow/config.mk``: the ECO's buffer that takes a whole net from its
  driver is ``BUFx12f_ASAP7_75t_R``.
- ``flow/eco_vt.tcl`` (bb728d3): a hold miss at a macro input that no
  data-path flavor can take up gives the tree buffers that feed that
  macro's capturing clock pin, and nothing else, a faster flavor, unless the
  macro's input setup slack would fall below the floor.

Stages
------

The stage figures are the flow's own timing at SS (setup) and over both
corners (hold), so they include the 60 ps bound on the gate enables.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Time (s)
   * - Synthesis (85,939 cells by the flow's count)
     - n/a
     - n/a
     - n/a
     - 264
   * - Placement with repair
     - -0.9
     - -4.6
     - +15.1
     - 118 + 122
   * - Tree and its repair
     - -28.5
     - -659
     - +15.0
     - 192 + 1,088
   * - Global route, before repair
     - -97.4
     - -10,233
     - -25.6
     - n/a
   * - Global route, after repair and a new route
     - -38.3
     - -575
     - -44.8
     - 838
   * - Detailed route, extracted (ECO's first timing)
     - -76.2
     - -3,775
     - -37.6
     - 3,873
   * - ECO repair, before its route
     - +10.2
     - 0
     - +15.0
     - 502
   * - ECO route, extracted
     - -63.2
     - -1,800
     - -12.0
     - 3,778
   * - Flavor swaps, extracted (bb728d3)
     - -18.3
     - -50.9
     - +2.4
     - 504

Global routing ended without overflow (1,109,412 um; M2 53.4%, M3 46.8%,
M4 48.2%). The detailed route ended with two violations and the ECO route
with none. The ECO put buffers beside the drivers of 40 nets. The flavor
swaps moved 203 cells on setup paths and one driver of a slow pin one
flavor faster, and then 62,479 cells one flavor slower. The negative
figures of the last stage are on gate enables, against the tighter bound.

First final database (flavor swaps of 21976b0)
----------------------------------------------

``signoff run signoff/kvpf.toml`` by ``make signoff``: SIGNOFF FAIL, 27
checks pass; slack and record fail.

.. code-block:: text

   FAIL  slack   hold/func/FF: -0.0028 ns (at least 0), u_dedup.sweep_row[4]$_SDFFE_PN0P_/QN
                 to u_dedup.g_bank[3].u_bank.u_mem/waddr_in[4]; 1 of 37540 endpoints miss
                 hold/shift/FF: the same path
   PASS  electrical  slew/func/SS: 0 pins over; worst _132355_/A 0.2993 ns (at most 0.32)

Setup was met at every corner (+4.6 ps at SS). The hold path runs from
the flip-flop through an OAI21x1 and an OA21x2, all three RVT already,
into a register file whose write clock comes 66 ps after the launch clock
at FF, through a delay pad and a macro clock buffer that feed that pin
alone. Read in a separate session on the same database and parasitics,
with those two buffers and the read clock's own macro buffer SLVT, hold at
that pin went to +2.4 ps and the macro's worst input setup slack from
+55.5 to +41.8 ps. Commit bb728d3 makes this a rule of the flavor-swap
stage, for the capturing clock pin's buffers alone; the stage then gave
+2.4 ps of hold in its own timing and sign-off the same.

Final database (bb728d3)
------------------------

``signoff run signoff/kvpf.toml`` by ``make signoff`` at bb728d3: SIGNOFF
FAIL, 28 checks pass and record fails, because ``runs/signoff.csv`` held
the figures of the frozen RTL's database. ``signoff run signoff/kvpf.toml
--record`` on the same database then ended SIGNOFF PASS, 28 checks passed,
the record written and not compared (commit 9dbae5c). ``make signoff`` at
9dbae5c: **SIGNOFF PASS**, 29 checks, the record within 2% of every
figure.

.. code-block:: text

   PASS  equiv       17332 of 17332 registers, 182 of 182 outputs and 1746 of 1746
                     macro inputs proved equal to the synthesised netlist
   PASS  gatesim     24 of 24 items
   PASS  slack       42 of 42 items
                     setup/func/SS: 0.004571 ns, u_issue1.staged_word[50]$_DFFE_PP_/QN
                     to u_issue1.priority_bits[112]$_DFFE_PP_/D
                     hold/func/FF: 0.002395 ns
   PASS  electrical  slew/func/SS: 0 pins over; worst _132355_/A 0.2993 ns (at most 0.32)
                     capacitance/func/SS: worst _100791_/Y 16.58 fF (at most 23.04)
   PASS  ir          drop/VDD: 1.263 % (at most 2.4), 7.96 mV
                     drop/VSS: 1.2643 % (at most 2.4), 7.96 mV
   PASS  power       58.05 mW on the run test=workload, mode func, corner SS
   PASS  clocks      slew/func/TT: 48.808 ps (at most 60)
                     port_skew/func/SS/core_clk: 0.026054 ns (at most 0.05)
   PASS  routing, drc, lvs, grid, macros, corners, parasitics, sdc, constrained,
         exceptions, crossings, structure, placement, size, design, bench,
         coverage, mutants, rtl, lock, goals

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, functional mode (ps)
     - +4.6
     - +153.1
     - +198.3
   * - Hold slack, functional mode (ps)
     - +27.8
     - +16.1
     - +2.4
   * - Setup slack, shift mode (ps)
     - +571.0
     - +717.8
     - +795.6
   * - Hold slack, shift mode (ps)
     - +27.8
     - +16.1
     - +2.4
   * - Worst slew (ps, limit 320)
     - 299.3
     - 240.6
     - 216.3

The worst slew is 6.5% inside the limit at SS. Skew is 55.7 ps at
signoff's own count and port skew 26.1 ps (``core_clk``) and 34.4 ps
(``pclk``) at SS. Die 245.376 x 153.36 um (37,631 um\ :sup:`2`), core
35,927 um\ :sup:`2`, 95,029 placed cells, 61.2% utilization, 926,471 um
of wire.

The project's own checks
------------------------

The same ``make signoff`` then ran the project's own checks on the final
database of bb728d3:

.. code-block:: text

   make clock_targets   gated_flop_pct 96.50 (16,722 of 17,329), slvt_pct 2.71 (2,571 of 95,029),
                        clock_skew_slow_ps 72.9, clock_skew_fast_ps 61.1: passed
   make power_targets   idle_power_pct 6.66 (1.596 of 23.960 mW), half_load_power_pct 53.93
                        (12.922 of 23.960 mW), front_gate_open_half_pct 62.46: passed
   make scan_shift_sim  SCAN PASS: 8 chains, 17321 scan flip-flops, lengths 2165 to 2166
   make xprop           27 passed, 0 failed
   make check_views     passed, 75 comparisons; the models agree with the final database
                        within 0.0006 ps (SS) and 0.0008 ps (FF)

Power at SS, extracted, standard cells with the tree (``make
power_targets``), and the tree's share by cell kind
(``scripts/power_groups.py``), in mW:

.. code-block:: text

   window                          workload     half     idle
   standard cells                    23.960   12.922    1.596
   clock tree (signoff's group)       7.678    4.418    0.714
   clock: leaf buffers                3.663    2.051    0.219
   clock: gates                       1.195    0.681    0.079
   clock: delay pads                  1.120    0.604    0.077
   clock: other tree buffers          1.119    0.642    0.096
   clock: dummy loads                 0.001    0.001    0.001
   macros (stated power)             34.087   34.043   34.000

The front end's gate is open 62.46% of the half-load window.

What is not covered
-------------------

- The build began at commit 21976b0 and was moved to bb728d3 and then to
  9dbae5c (the record) in the same clone, with the stages from the flavor
  swaps on redone at bb728d3. At 9dbae5c ``make signoff`` found every
  stage's inputs unchanged, ran the full sign-off (SIGNOFF PASS, 29 checks,
  the record included) and the project's checks. A single ``make signoff``
  from an empty folder at one commit was not run.
- Hold at FF is met by 2.4 ps on one write-address pin of one register
  file, whose timing view is typical only (signoff's note: paths that touch
  the macros are estimates).
