First global route
==================

Global routing of the repaired clock tree (run 4 of :doc:`cts_first`), flow
commit 8f5c4c7, RTL of 33aa42b. Signals on M2 to M7, clocks on M4 to M7,
layer adjustments M2 0.35, M3 0.3, M4 and M5 0.2, M6 and M7 0.15.

Congestion
----------

Pin access took about 20 minutes with 8 threads and the router 12 minutes,
most of them in its extra iterations to remove the first overflow. It ended
with none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              616673        339814           55.10%             0 /  0 /  0
   M3              948269        508317           53.60%             0 /  0 /  0
   M4              797958        395991           49.63%             0 /  0 /  0
   M5              843827        206108           24.43%             0 /  0 /  0
   M6              698536        247892           35.49%             0 /  0 /  0
   M7              707513         34136            4.82%             0 /  0 /  0
   Total          4612776       1732258           37.55%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1216737 um
   [INFO GRT-0014] Routed nets: 109130

M7 carries almost nothing and M5 a quarter of its room, so the lower layers
could be relieved by smaller adjustments above M4.

Timing on global-route parasitics
---------------------------------

.. code-block:: text

   worst slack max -297.93
   tns max -356234.31
   worst slack min -231.87
   [INFO RSZ-0034] Found 187 slew violations.
   [INFO RSZ-0038] Inserted 379 buffers in 187 nets.
   [INFO RSZ-0046] Found 1686 endpoints with hold violations.

Against the estimate after the tree (-91.3 ps, TNS -7.8 ns, hold -187.1 ps)
setup lost about 200 ps and the failing endpoints grew from hundreds to
thousands. Setup repair at this stage is off in this pass
(``GRT_REPAIR_SETUP``), since the stage after the tree had taken 39 minutes,
most of them in setup repair. Hold repair stayed at -87.5 ps on a scan
input, ``u_issue0.entry_word[658]/SI``, for over 1,000 iterations, then
ended with 104 hold buffers and a worst of -7.5 ps:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 104 hold buffers.
       final |       0 |     104 |            0 |    +0.8% |  -7.464 | -13.821 | u_stage.skid_desc[87]$_DFFE_PP_/SI

The incremental global route after the repairs had not ended 60 minutes
later (its last line was ``GRT-0273``, a clock net's non-default rule
dropped to reduce congestion) and was stopped, so ``8_grt.odb`` was not
written. The stage had run over two hours in all.

Decision
--------

Detailed routing was not started: the flow starts it only with no overflow
and timing nearly met, and a setup miss of 300 ps with 356 ns of TNS is not
near. The causes found in :doc:`cts_first` come first: a tree of about
700 ps of insertion delay at the slow corner, most of it delay buffers that
the tree builder adds to balance the leaf gates' branches, whose 5% derates
alone cost about 70 ps on every path, and leaf gates whose clock arrives
ahead of the registers that launch their enables.

Second attempt
--------------

The same repaired tree was routed again with flow commit e852b6d's
``grt.tcl`` and constraints: the lockup latch's functional-clock hold check
left out, and repair_design and hold repair in one incremental pass. Global
routing gave the same figures as above (WNS -297.93 ps, TNS -356,234 ps,
1,216,737 um). Hold repair now started from -62.1 ps and ended with 60
buffers at -12.8 ps, on a scan input whose slack stayed at -35.4 ps for over
1,000 iterations while the buffer count rose and fell:

.. code-block:: text

      1130 |       0 |     898 |            0 |    +0.6% | -35.409 | -217.175 | u_stage.skid_desc[87]$_DFFE_PP_/SI
       final |       0 |      60 |            0 |    +0.8% | -12.764 | -19.693 | u_stage.skid_desc[87]$_DFFE_PP_/SI

The incremental route after it stopped again, 15 minutes after its last
line (``GRT-0273``, the clock root's non-default rule dropped to reduce
congestion), and was ended, since the LVT tree of :doc:`cts_lvt` had
replaced this database by then. Both stops came after hold repair; the
incremental route after repair_design alone had ended. The flow now repairs
hold on global-route parasitics only where ``GRT_REPAIR_HOLD`` asks for it,
and leaves it to the stage after the tree and the routed database's ECO.
