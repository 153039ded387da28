Runs
====

Each row is one flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode, with scan flip-flops, clock
gates, 5% derates (10% on the macros), the specification's uncertainty and
estimated parasitics unless the row says otherwise. Before the clock tree the
clocks are ideal, so hold is an estimate. The DRC column gives the detailed
router's own count; :doc:`tree_leaf_gates` is the first run whose routed
database went through the full sign-off run. ``runs/signoff.csv`` keeps
the figures of the final database of :doc:`gate_margin`, written by
``signoff run --record``, which ended SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 9 9 9 9 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`), no taps
   * - :doc:`synth_depth32`
     - 3482dcc
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,094
   * - :doc:`place_depth32`
     - 3482dcc
     - placement with repair
     - -1.6
     - -8.8
     - +15.1
     - not run
     - not run
     - not recorded
   * - :doc:`place_depth24`
     - 8c7f953
     - placement with repair
     - -2.5
     - -51.6
     - +15.3
     - not run
     - not run
     - 13,197
   * - :doc:`cts_first` run 4
     - 05d5ff9
     - clock tree with repair
     - -91.3
     - -7,808
     - -187.1
     - n/a
     - not run
     - 15,500
   * - :doc:`grt_first`
     - 8f5c4c7
     - global route, before repair; stopped in the incremental route after repair
     - -297.9 (global-route parasitics)
     - -356,234
     - -231.9
     - 0
     - not run
     - not recorded

   * - :doc:`cts_lvt`
     - e852b6d
     - clock tree with repair, LVT flip-flops and tree
     - -3.8
     - -10
     - -56.0
     - n/a
     - not run
     - 23,733 (with taps)
   * - :doc:`grt_lvt`
     - 93812a1
     - global route with repair_design
     - -159.3 (global-route parasitics)
     - -40,484
     - -49.8
     - 0
     - not run
     - 23,791 (with taps)

   * - :doc:`grt_lvt`, trial
     - 93812a1, ``GRT_REPAIR_SETUP`` = 1
     - global route with repair_design and setup repair
     - -74.8 (global-route parasitics)
     - -3,746
     - -63.8
     - 0
     - not run
     - 23,792 (with taps)
   * - :doc:`route_lvt`
     - 93812a1
     - detailed route, stopped in its second pass
     - n/a
     - n/a
     - n/a
     - 0 at global route
     - 47,852 after the first pass
     - 23,791 (with taps)
   * - :doc:`scan_order`
     - 788b378
     - clock tree with repair, chains restitched along the tree
     - -6.4
     - -33
     - +14.3
     - n/a
     - not run
     - 23,008 (with taps)
   * - :doc:`grt_order`
     - ca3e265
     - global route with setup and hold repair
     - -91.2 (global-route parasitics)
     - -4,922
     - +4.2
     - 0
     - not run
     - 23,105 (with taps)
   * - :doc:`route_order`
     - ca3e265
     - detailed route, stopped after its first pass
     - n/a
     - n/a
     - n/a
     - 0 at global route
     - 46,951 after the first pass
     - 23,105 (with taps)
   * - :doc:`skew_protect`
     - acd3b82
     - clock tree with repair, tree kept out of repair
     - -3.6
     - -12.8
     - +13.8
     - n/a
     - not run
     - 23,017 (with taps)
   * - :doc:`skew_protect`
     - acd3b82
     - global route with setup and hold repair
     - -158.3 (global-route parasitics)
     - -11,023
     - -8.9
     - 0
     - not run
     - 23,303 (with taps)
   * - :doc:`route_fillafter`
     - 3a77cea (route), ca3e265 (global route)
     - detailed route, stopped in its third pass
     - n/a
     - n/a
     - n/a
     - 0 at global route
     - 47,045 after the first pass, 9,514 after the second
     - 23,105 (with taps)

   * - :doc:`tree_leaf_gates`
     - 131fb69
     - clock tree with repair, leaf gates driving their flip-flops
     - -6.8
     - -11.6
     - +14.8
     - n/a
     - not run
     - 21,994 (with taps)
   * - :doc:`tree_leaf_gates`
     - 131fb69
     - global route with setup and hold repair
     - -88.2 (global-route parasitics)
     - -20,066
     - -2.7
     - 0
     - not run
     - 22,068 (with taps)
   * - :doc:`tree_leaf_gates`
     - e32f682
     - detailed route (6 passes), final database, full sign-off run
     - -120.9 (extracted; -84.6 inside)
     - -28,120
     - -284.0 (shift), -129.3 (func)
     - 0 at global route
     - 0 after the fifth pass
     - 22,068 (with taps)
   * - :doc:`constraints_ports`
     - 6edddcb
     - global route with setup and hold repair
     - -102.1 (global-route parasitics)
     - -12,577
     - -3.4
     - 0
     - not run
     - 22,081 (with taps)
   * - :doc:`constraints_ports`
     - 6edddcb
     - detailed route (5 passes), final database, full sign-off run
     - -83.7 (extracted)
     - -9,951
     - -6.0 (FF)
     - 0 at global route
     - 0 after the fourth pass
     - 22,081 (with taps)

   * - :doc:`eco_routed`
     - e5f6273
     - ECO after detailed route, flavor swaps, full sign-off run
     - +1.4 (extracted)
     - 0
     - +8.2 (FF)
     - 0 at global route
     - 2 after the ECO route's sixth pass
     - not measured
   * - :doc:`eco_routed`
     - 8948d2c
     - ECO stages again, flavor swaps with limit checks, full sign-off run
       (SIGNOFF OPEN: clocks, electrical)
     - +5.2 (extracted)
     - 0
     - +5.5 (FF)
     - 0 at global route
     - 0 after the ECO route's sixth pass
     - 14,177 (with taps)

   * - :doc:`eco_split`
     - cd927d4
     - ECO with split clock pads and buffered changed nets, full sign-off
       run (26 passed; electrical open on 2 slew pins)
     - +2.3 (extracted)
     - 0
     - +7.4 (FF)
     - 0 at global route
     - 0 after the ECO route's seventh pass
     - 14,177 (with taps)

   * - :doc:`eco_split`
     - 8489142
     - ECO buffering every net over a limit on global-route parasitics,
       full sign-off run: SIGNOFF PASS
     - +2.7 (extracted)
     - 0
     - +4.6 (FF)
     - 0 at global route
     - 0 after the ECO route's eighth pass
     - 14,178 (with taps)

   * - :doc:`tree_pads`
     - 599893c
     - clock tree with repair, pads at the highest early node, no dummy loads
     - +2.3
     - 0
     - +14.7
     - n/a
     - not run
     - 13,993 (with taps)

   * - :doc:`full_load_window`
     - 853fcdc
     - power and drop of the signed-off database in the steady-state
       windows: half load 63.01%, VSS drop 2.37% against 2.4%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - :doc:`stall_gating`
     - 249420b (RTL d38d8e5)
     - final database of the first gating RTL; gate-level bench fails,
       so no power figure
     - -54.1 (extracted, signoff)
     - -12,608 (flow)
     - +9.5 (flow)
     - 0 at global route
     - 0 after the ECO route's sixth pass
     - n/a

   * - :doc:`stall_gating`
     - ee56df8
     - global route of the second gating RTL at 4 threads: GRT-0116
     - -10.5 at the tree
     - -74
     - +14.7
     - 68 (M4 38, M6 26, M5 3)
     - not run
     - n/a

   * - :doc:`stall_gating`
     - b19f454 (RTL ee56df8)
     - global route with reserves of 0.1 on M5 and 0.05 on M6: no
       overflow; the setup repair that followed stopped with GRT-0229
     - -252.9 before repair
     - -41,821
     - -102.9
     - 0
     - not run
     - n/a

   * - :doc:`stall_gating`
     - 8c369e0 with the list macros' pins toward the corridor (not
       committed)
     - global route at 4 threads, judged and dropped
     - -254.3 after design repair
     - -67,008
     - -33.8
     - 0
     - not run
     - n/a

   * - :doc:`stall_gating`
     - 8c369e0 (RTL ee56df8)
     - final database of the second gating RTL, full sign-off run:
       SIGNOFF FAIL (slack, clocks, electrical, record); half load 53.80%,
       idle 6.81%, drop 1.39% on VSS; the ECO's congested global route
       detoured wires
     - -454.5 (extracted, signoff)
     - -121,414 (flow)
     - -31.0 (signoff, SS)
     - 0 at global route; ECO's global route congested (GRT-0115)
     - 0 after the ECO route's ninth pass
     - 14,035 (with taps)

   * - :doc:`stall_gating`
     - trial of the stage that 9e7dc91 commits (RTL ee56df8)
     - global route with setup repair outside the incremental router, then
       a new global route
     - -110.0
     - -6,941
     - -111.7
     - 0
     - not run
     - n/a

   * - :doc:`handoff_views`
     - 7e54687 with the new view scripts
     - views and their check on d38d8e5's final database: check passes,
       30 of 30 broken copies refused
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - :doc:`seq_hold`
     - a61ec04 (RTL 24ab716)
     - global route with setup repair outside the incremental router, then
       a new global route
     - -30.0 (-148.2 before repair)
     - -381
     - -32.5
     - 0
     - not run
     - n/a

   * - :doc:`seq_hold`
     - daa8405 (RTL 24ab716)
     - final database, full sign-off run: SIGNOFF FAIL (gatesim, equiv,
       rtl, power, ir, slack, electrical, record); the scan reorder moved a
       functional load with chain 2's tail
     - -24.6 (extracted, signoff)
     - -2,906 (signoff)
     - +3.5 (signoff, FF)
     - 0 at global route; none reported by the ECO's route
     - 0 after the ECO route
     - 13,984 (with taps)

   * - :doc:`scan_mend`
     - b6dded1 (RTL 24ab716)
     - final database, from the tree stage on the placement of
       :doc:`seq_hold`, full sign-off run: SIGNOFF FAIL (slack, electrical,
       record); equiv and the 24 gate-level runs pass
     - -38.5 (extracted, signoff; -28.1 at global route)
     - -197 (signoff)
     - +10.6 (signoff, FF)
     - 0 at global route; none reported by the ECO's route
     - 0 after the ECO route
     - 13,994 (with taps)

   * - :doc:`gate_margin`
     - 21976b0, then bb728d3 from the flavor swaps on (RTL 24ab716)
     - final database, from an empty build folder, full sign-off run:
       SIGNOFF PASS with ``--record`` (28 checks)
     - +4.6 (extracted, signoff)
     - 0 (signoff)
     - +2.4 (signoff, FF)
     - 0 at global route; none reported by the ECO's route
     - 0 after the ECO route
     - 14,005 (with taps)

The layout picture, ``kvpf_layout.png``, is of the final routed database
of :doc:`gate_margin`, made by ``make layout_image
LAYOUT_DB=build/kvpf/final/kvpf.odb``, with the cells coloured by unit:
port 0 blue, port 1 teal, filter orange, stage purple, block table red,
intake yellow, other logic grey, macros black.
