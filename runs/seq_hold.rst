Sequence port hold and the shared bump array
============================================

One layout run of the RTL of commit 24ab716, which holds the sequence port
between steps while a commit or BIST waits or runs and after a run until the
block-table fence opens, with the bump plan of commit a61ec04, flow of
commit daa8405 at 8 threads (detailed routing at 13).

The RTL change
--------------

With the sequence stream open between steps, a BIST request left
``seq_tready`` high through the run and after it, and a beat could also be
taken at the edge at which the run or a committed set started. The bench
now offers one-beat steps in every cycle at 13 offsets around a BIST
request and 16 around a commit.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bench run
     - RTL of 57810f5
     - RTL of 24ab716
   * - ``bist``
     - BENCH FAIL, 40 errors. First: a step taken at the run's first edge
       (offset 44) waits through the run and then reads the next step's
       table.
     - BENCH PASS
   * - ``apb``
     - BENCH FAIL, 4 errors. Offset 43: a step decoded on the old set and
       mapped on the new one (17 words that match neither).
     - BENCH PASS

``signoff run --only lock,design,bench,coverage,mutants`` on 24ab716 passes
all five checks: bench 16 of 16 items, coverage, and mutants 29 of 30 (one
proved equivalent) and 20 of 20. Survivor 24, ``shared_pop != 0`` stuck at 0
in the filter's busy term, is the one listed before.

The bump array
--------------

The feed points now come from one 50 um array shared by both rails,
alternating: 5 x 3 sites centred on the die, 8 ``VDD`` and 7 ``VSS`` pads of
16 um, 24 and 21 feed points on the M9 straps under them. Before the run
the drop was estimated with OpenROAD's ``analyze_power_grid`` on the placed
database, with the same vectorless activity (0.2, 245 mW) for the old and
the new feed points:

.. code-block:: text

   old feed points (45 a rail)   VDD 6.03%   VSS 5.88%
   new feed points (24 and 21)   VDD 6.47%   VSS 7.41%

Most of the drop lies in the lower layers, so halving the bumps raised it
by 7% on ``VDD`` and 26% on ``VSS``. Scaled to the last extracted full-load
drop (1.06% and 1.39%), that pointed to about 1.1% and 1.75% against the
specification's 2.4%, so the grid was left as it is.

Stages
------

Synthesis gave 85,939 cells (85,957 for ee56df8). The tree repair took 103
dummy loads off ``core_clk`` and put 460 delay pads.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Time (s)
   * - Placement with repair
     - -0.9
     - -4.6
     - +15.1
     - 272
   * - Tree repair
     - -13.0
     - -232
     - +15.0
     - 682
   * - Global route, before repair
     - -148.2
     - -11,831
     - -37.9
     - n/a
   * - Global route, after repair and a new route
     - -30.0
     - -381
     - -32.5
     - 841
   * - Detailed route, extracted (ECO's first timing)
     - -57.4
     - -2,955
     - -39.9
     - 3,990
   * - ECO route, extracted
     - -66.4
     - -4,240
     - -5.9
     - about 4,100
   * - Flavor swaps, extracted
     - -24.6
     - -2,906
     - +3.5
     - 468

Global routing ended without overflow both times (1,104,121 um after the
new route; M2 53.2%, M3 46.4%, M4 47.5%). Its setup repair ran without the
incremental router, as the stage of 9e7dc91 does, and brought the worst
path from port 1's list macro write data (-148.2 ps) to -30.0 ps. The ECO's
own global route, after 47 slew buffers, wrote no congestion report, where
the run of 8c369e0 had ended congested (GRT-0115). The detailed route
ended with 2 violations and the ECO route with none. The flavor swaps moved
442 cells one flavor faster on short paths and 78,504 slower where slack
allowed.

The ECO stopped once in its slew check with ``invalid command name NULL``:
it looked the drivers up by name, and found no flip-flop whose name holds
brackets and a ``$``. Commit daa8405 looks them up through the timer, and
the stage then ran through.

Sign-off
--------

``signoff run signoff/kvpf.toml`` on the final database: SIGNOFF FAIL, 21
checks pass, and gatesim, equiv, rtl, power, ir, slack, electrical and
record fail.

.. code-block:: text

   FAIL  equiv   6 of 17332 registers' next states differ from the synthesised netlist: u_issue0.staged_count[0] ...
   FAIL  gatesim final/test=workload: port 0 issued 1c00d009000a719464 out of stream order
                 final/test=half: BIST_BUSY seen at cycle 389; final/test=order: port 0 bank 26 issued 44 cycles apart, T is 63
   ERROR power   the workload test=workload fails on the final netlist
   FAIL  slack   setup/func/SS: -0.024631 ns, u_stage.g_port[1].u_port_list.read_ptr[1] to ...wr_desc[52]; 327 of 37548 endpoints miss, by 2.906 ns in all
   FAIL  electrical slew/func/SS: 6 pins over; worst _147276_/A 0.3681 ns (at most 0.32)
   PASS  clocks, corners, drc, lvs, routing, grid, macros, crossings, bench, coverage, mutants

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, functional mode (ps)
     - -24.6
     - +139.8
     - +200.9
   * - Hold slack, functional mode (ps)
     - +27.8
     - +16.3
     - +3.5
   * - Setup slack, shift mode (ps)
     - +572.3
     - +718.6
     - +796.2

Skew is 60.5 ps at signoff's own count, clock pin slew 54.9 ps and port
skew 34.4 ps. ``make clock_targets`` gives 63.4 ps at SS and 49.0 ps at FF
with the SRAM clock pins, 96.50% of the flip-flops gated and 2.30% SLVT.
``make scan_shift_sim`` passes all 8 chains, ``make xprop`` 27 of 27 and
``make check_views`` passes on the new views. ``make power_targets`` was
stopped, since its runs need the workload to pass on the final netlist.

The functional fault
--------------------

On the final netlist ``_092800_/A``, an input of the logic that reloads
port 0's staged bank count, is fed from ``u_btc.read_deadline[3]`` through
the buffer in front of ``scan_out[2]``, where the placed netlist had
``u_issue0.timer[161]``. The databases of the stages show where it came
from:

.. code-block:: text

   4_place        _092800_/A <- _000554_ <- u_issue0.timer[161]/QN
   5_place_repair _092800_/A <- net1945 <- load_slew1950 <- scan_out[2] <- wire1951 <- _000554_ <- u_issue0.timer[161]/QN
   6_cts          _092800_/A <- net1945 <- load_slew1950 <- scan_out[2] <- wire1951 <- _006927_ <- u_btc.read_deadline[3]/QN

Timer bit 161 ended chain 2 after stitching, so its output also drove
``scan_out[2]``. The placement repair buffered that net and left
``load_slew1950``, which feeds functional logic, on the port's side of the
new buffer. The scan reorder in the tree stage walked back from the port
through every buffer to find the pin that takes the chain's last output,
and moved ``wire1951`` to the new chain end with ``load_slew1950`` still on
its output. Chains 3 and 4 had functional loads on the port's net too, but
no buffer between, so the port itself was moved and they are unharmed.

``flow/scan_reorder.tcl`` (commit ee79da7) now stops the walk at a net
with any other sink, so the port itself is moved in that case, and renames
a port's own net before the port leaves it. The rename is needed because
the written netlist otherwise gives the port's name to the net left with
the functional loads (``assign scan_out[2] = _006927_`` beside
``.Y(scan_out[2])``): with the first change alone, ``signoff run --only
equiv`` on the tree stage's database still found 7 registers that differ.
With both, the tree stage run again from this run's placement passes it,
6 of 6 items over 17,332 registers. No full layout run has used the change.

A routed repair of the final database was tried and dropped. A script
moved ``load_slew1950/A`` back to the timer's output, took the wires off the
two nets and routed them again with the other wires kept. The detailed
router stopped twice with DRT-1231 (``u_seq_in.spare_last$_DFFE_PP_/D``
has no access point), once with the fill in place and once without, the
second time at 40% of its first pass with 83 violations. The script was not
kept.

Power and drop
--------------

To get the power and the drop of this layout, the final database was
copied and ``load_slew1950/A`` moved back to ``u_issue0.timer[161]``'s
output in the copy, with no routing, and ``signoff run --only power,ir``
was run on it from a scratch configuration that names the copy. The two
nets touched keep their old wires, so these are estimates, not sign-off
figures. The gate-level workload passes on that netlist.

.. code-block:: text

   PASS  power   power_mw=57.921 (standard cells 23.834, macros 34.087)
   PASS  ir      drop/VDD: 1.2621 % (at most 2.4), 7.95 mV at u_dedup.g_bank[5].u_bank.u_mem (150.25, 109.824)
                 drop/VSS: 1.271 % (at most 2.4), 8.01 mV at clkbuf_3_4__f_front_clk (162.108, 61.56)
                 static, with ideal supplies: VDD at the 24 points of power.sources; VSS at the 21 points

On the shared bump array the drop is 1.26% on ``VDD`` and 1.27% on
``VSS`` at 57.92 mW, within the 2.4% limit. The run of 8c369e0, with 45
feed points a rail, gave 1.06% and 1.39% at 58.15 mW on another placement.

``scripts/power_targets.py`` with the same scratch configuration ran the
three windows on the copy:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Load
     - Standard cells (mW)
     - Of full load
     - Limit
   * - Full (``workload``, 25,288 to 29,418 ns)
     - 23.833
     - 100%
     - n/a
   * - Half (``half``, 19,654 to 27,868 ns)
     - 12.818
     - 53.78%
     - 60%
   * - Idle (``idle``, 808 to 4,808 ns)
     - 1.529
     - 6.42%
     - 15%

The front end's gate is open 62.46% of the half-load window. Both targets
are met on this copy, which is not a signed-off database.

Not run on this database: ``make power_groups``, and a ``make signoff``
from a clean checkout.
