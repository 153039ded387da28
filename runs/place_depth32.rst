Placement at depth 32
=====================

The first run through placement with timing repair, on the RTL of commit
3482dcc at ``WINDOW_DEPTH`` = 32. Die 255.744 x 159.840 um, 53.6% starting
utilization, 57.6% after scan and taps, 58% after repair.

Before repair the worst slack was -287 ps over 2,744 endpoints, the worst path
the pick from ``u_issue1.entry_ready[31]`` to ``iss_data[41]`` at -348 ps.
The shared bitmap write data had first grown into a chain of 60 buffers at
-3.5 ns, which a fanout limit of 20 in the flow's constraints cured.

After repair at the slow and fast corners:

.. code-block:: text

   worst slack max -1.57
   tns max -8.80
   worst slack min 15.08

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Path class
     - Endpoints
   * - -1.6
     - 17
     - ``u_issue1.staged_word`` to ``u_issue1.priority_bits``
     - 413
   * - -0.8
     - 15
     - ``u_issue0.entry_ready`` to ``u_issue0.iss_data`` (the pick)
     - 72
   * - -0.2
     - 14
     - ``u_issue0.input_desc`` to ``u_issue0.staged_count``
     - 6
   * - 0.6
     - 14
     - ``u_btc.out_head`` to ``u_dedup.u_bypass.entry``
     - 1,552

The one-cycle pick closes after placement with its registered ready flags and
the same-bank matrix. The run met the -50 ps target, so the RTL needed no
timing change. Global placement without timing drive took 4 minutes against
23 with it, and the repair stage recovers the difference, so the flow places
without it.
