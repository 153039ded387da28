Hand-off views
==============

The view scripts were rewritten so that ``make views`` gives every view
that chip integration takes over, and ``scripts/check_views.py`` compares
them with each other and with the final database. They were built and
checked on the final database of the first stall-gating RTL (d38d8e5, see
:doc:`stall_gating`), the only finished database of the current flow at the
time, in a checkout of 7e54687 at 3 threads. No flow stage ahead of the
views ran.

What changed
------------

- LEF abstract (``flow/views_abstract.tcl``): the supply pins are the M9
  and M8 straps (``VDD`` 44 on M9 and 27 on M8, ``VSS`` 45 and 28), which
  cover every bump feed point. M1 to M7 are obstructed over the whole die
  with each signal pin cut out with its layer's spacing; M8 and M9 carry no
  obstruction. The stock abstract had the M9 straps alone and obstructed
  every layer, the pins included.
- Liberty at SS and FF (``flow/views_timing.tcl``,
  ``scripts/views_liberty.py``): each corner in a session of its own, from
  the final database and its SPEF, with the functional constraints' port
  budgets and no driving cell on any input, clocks included. The stock
  model ignored the constraints' derates (setup up to 40 ps and hold up to
  36 ps optimistic) and gave an output its driver's delay without the wire
  to the port (up to 54 ps optimistic, on ``scan_out[0]``). Its pins, arcs
  and table indices are kept, and each arc is measured in the same session,
  derated and counted from the pin, and written in. The kit's extraction
  rules hold one RC corner, so one SPEF serves both corners.
- SDC of both modes (``flow/views_sdc.tcl``), each in a session of its own:
  ``kvpf_func.sdc`` and ``kvpf_shift.sdc``. There was no shift-mode view
  before; ``kvpf.sdc`` is retired.
- ``scripts/check_views.py`` checks ports, pin edges (streams north, issue
  and credit ports south, APB, clocks, resets and scan west, and each port
  prefix in its planned half), the outline, supply pins on the straps and
  over the feed points, obstructions, both SDC modes, the SPEF and the GDS,
  and each Liberty arc and clock figure against the database's own timing
  at that corner (``flow/views_port_timing.tcl``, a session of its own per
  corner with its own extraction), within 1 ps and 1 fF.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - LEF pins by edge
     - north 198, south 148, west 102
   * - Liberty arcs at each corner
     - 163 setup (155 on the stream, issue and APB inputs, 8 on scan), 163
       hold, 190 clock to output (182 on stream, issue and APB outputs),
       and the clock tree path of each clock
   * - ``core_clk`` insertion in the models
     - 339.0 to 464.0 ps at SS, 218.7 to 324.0 ps at FF
   * - Clock pin capacitance at SS
     - ``core_clk`` 10.76 fF, ``pclk`` 10.83 fF
   * - Largest model-against-database difference
     - 0.0008 ps at either corner (tolerance 1 ps)
   * - ``make check_views``
     - passed
   * - ``make check_views_self_test``
     - the views as built pass, and all 30 broken copies are refused,
       at least one for each check: a pin on the wrong edge, a strap off
       its grid, an obstruction over a pin, a missing M3 obstruction, a
       model figure 3 ps off (setup, output table, insertion), a dropped
       APB hold arc, a missing shift-mode SDC, a changed budget, a dropped
       SPEF net, and the earlier ones
   * - Time
     - ``make views`` 10 min 47 s (extraction 69 s, SS 201 s, FF 185 s,
       SDC 104 s and 82 s); the check's reference tables 219 s and 249 s

Not done or not checked
-----------------------

- An output's table is measured at 10 fF only. The other points are the
  driver's table plus the wire resistance from the SPEF, a first-order
  estimate that the check does not test: OpenSTA kept stale parasitics
  after ``set_load`` on a port (below about 20 fF it gave the 10 fF figure,
  from 40 fF it dropped the wire).
- Outputs carry only the late arc, so hold at the receiver is not modelled.
- The models were read into OpenSTA only, not timed inside a top level.
- These views are of d38d8e5's database, which misses setup by 54 ps; the
  views of the closure's final database are still to be built.
