Global route of the LVT tree
============================

Global routing of the repaired LVT tree of :doc:`cts_lvt`, flow commit
93812a1, 8 threads, at the slow corner. The first attempt stopped after its repair, on a setting that
the stage's variables file did not have yet; the second ran in 35 minutes.

Congestion
----------

No overflow, and slightly less demand than the RVT tree of
:doc:`grt_first`:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              616886        334568           54.23%             0 /  0 /  0
   M3              948269        498899           52.61%             0 /  0 /  0
   M4              797958        390689           48.96%             0 /  0 /  0
   M5              843827        200906           23.81%             0 /  0 /  0
   M6              698536        243852           34.91%             0 /  0 /  0
   M7              707513         30684            4.34%             0 /  0 /  0
   Total          4612989       1699598           36.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1197946 um

Timing
------

The clock branches read within 20 ps of their estimate (front 582.4 to
683.5 ps, ports 553.4 to 610.8 ps, free-running 580.3 to 663.8 ps at SS), so
the tree is not what moved. Setup fell from -3.8 ps to -259.0 ps (TNS
-60.1 ns). The paths that fail are weak cells driving long routes, for
example:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        10   53.4  217.1   59.5  787.4 v _086318_/Y (BUFx2_ASAP7_75t_SL)
         7   17.9  302.0  340.2 1127.6 ^ _086320_/Y (NAND2x1_ASAP7_75t_SL)
   ...
         1   18.7  292.7  146.5 1641.8 ^ _144063_/Y (OR3x1_ASAP7_75t_R)
                            -159.2   slack (VIOLATED)

A NAND2x1 driving 17.9 fF takes 340 ps. repair_design on these parasitics
(347 buffers in 169 nets, 15 resized) took setup to -159.3 ps and TNS to
-40.5 ns, with hold at -49.8 ps on a scan input. Its report still lists
inputs at up to 607 ps of slew against the 320 ps limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (estimate)
     - Global route
     - After repair_design
   * - WNS (ps)
     - -3.8
     - -259.0
     - -159.3
   * - TNS (ns)
     - -0.01
     - -60.1
     - -40.5
   * - Hold WNS (ps)
     - -56.0
     - -66.3
     - -49.8
   * - Design area (um\ :sup:`2`)
     - 23,733
     -
     - 23,791

Decision
--------

Detailed routing was started on this database although setup is not nearly
met, because this pass is to take the design through every stage to a GDS
and a full sign-off run. Setup on these paths is a sizing problem, which the
routed database's ECO takes up with repair_design and setup repair on
extracted parasitics. The next pass should repair setup at global route
(``GRT_REPAIR_SETUP``) before routing.

Trial with setup repair at global route
---------------------------------------

The same stage was run on a copy of the repaired tree with
``GRT_REPAIR_SETUP`` set to 1 and 2 threads (79 minutes in all). Setup
repair found 1,625 failing endpoints after repair_design and worked on the
worst tenth:

.. code-block:: text

   [INFO RSZ-0094] Found 1625 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 162 out of 1625 (10.00%) violating endpoints...
   [INFO RSZ-0051] Resized 300 instances: 13 up, 0 up match, 0 down, 287 VT
   worst slack max -74.82
   tns max -3745.83
   worst slack min -63.81

That is -74.8 ps and TNS -3.7 ns against -159.3 ps and -40.5 ns without it,
at the same area (23,792 um\ :sup:`2`), and the incremental route after it
ended normally. The flow now repairs setup at global route.
