Placement at depth 24
=====================

The same flow on commit 8c7f953, with ``WINDOW_DEPTH`` = 24.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 32
     - Depth 24
   * - Synthesized cells
     - 96,044
     - 85,358
   * - Placed standard cells (no taps)
     - not counted
     - 89,155
   * - Taps and macros
     - not counted
     - 4,236 and 14
   * - Die (um)
     - 255.744 x 159.840
     - 245.376 x 153.360
   * - WNS, TNS at SS (ps)
     - -1.6, -8.8
     - -2.5, -51.6
   * - Hold at SS (ps)
     - +15.1
     - +15.3
   * - SLVT share of instances
     - 0%
     - 0%

.. code-block:: text

   worst slack max -2.46
   tns max -51.58
   worst slack min 15.33

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Path class
     - Endpoints
   * - -2.5
     - 16
     - ``u_btc.out_head`` to ``u_dedup.u_shared.entry``
     - 693
   * - -2.0
     - 13
     - ``u_btc.store_index`` to the even block-table macro
     - 66
   * - -1.7
     - 16
     - ``u_btc.out_head`` to ``u_dedup.u_bypass.entry``
     - 1,272
   * - -0.2
     - 14
     - ``u_issue0.entry_ready`` to ``u_issue0.iss_data`` (the pick)
     - 66

The smaller core moves the worst paths from the windows to the hand-over from
the block table to the filter's queues, where one group fans out to the four
write ports of the shared and unshared queues. Both are within the -50 ps
target and are left to repair after the clock tree. Hold repair added 181
buffers at the fast corner. Not run: the clock tree, routing, DRC and the
shift mode's timing.
