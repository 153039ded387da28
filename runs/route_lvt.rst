First detailed route
====================

Detailed routing of the repaired global route of :doc:`grt_lvt` (flow
commit 93812a1, RTL of b2dc4ab), 13 threads, fill placed before routing
(100,728 filler and decap cells).

What was seen
-------------

The router's first pass took 97 minutes and ended with 47,852 violations,
most of them on M2, where the cells' pins are reached:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47852.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    832      0    591      0    106      0     21      0
   EOL                  0   2163      0    605      0    533      0     60      0      9      0      3
   Metal Spacing      166   1168      0   4243      0   1858      0    381      0     51      0      4
   Recheck             29   4994      0   3642      0   1376      0    467      0    136      0     35
   Short                0   3708    136   1362     66   1499     64    352     17    215      3      9
   eolKeepOut           0  11613      0   2113      0   2868      0    300      0     42      0      9
   [INFO DRT-0267] cpu time = 20:02:22, elapsed time = 01:37:03, memory = 35212.66 (MB), peak = 37995.89 (MB)
   Total wire length = 989016 um.
   Total number of vias = 1389784.

The second pass had reached half of the die after 73 minutes, at 37,065
violations and 40 GB, and was stopped: at that rate the route would not
have ended within the session, and no database was written. The routed
database, the ECO, the GDS, the views and the full sign-off run therefore
remain to be done.

Diagnosis
---------

The block holds about 112,000 cells at 66% utilization after the tree and
its repair, against a starting 54%, and about 15,000 of the cells added after
placement are hold buffers (11,991) and tree padding (about 3,000). Global
routing left M2 and M3 over half used (54.2% and 52.6%) while M5 carried
23.8% and M7 4.3%. Violations concentrate where both meet: end-of-line
keep-outs and shorts on M2 next to the pins.

The hold buffers come from scan chain neighbours on different branches of
the tree, 40 to 80 ps apart at the fast corner (see :doc:`cts_lvt`), with
LVT flip-flops whose clock-to-output is short.

Next steps
----------

- Stitch the chains within each leaf clock net, or between neighbouring
  leaves, so that shift paths need few hold buffers.
- Raise the global-route adjustments on M2 and M3 so that signals move to
  the emptier upper layers, and judge that at global route.
- Repair setup at global route before routing (:doc:`grt_lvt`, the trial
  with ``GRT_REPAIR_SETUP``).
