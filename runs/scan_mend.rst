Scan reorder that leaves functional loads in place
==================================================

One layout run of the RTL of commit 24ab716 with the scan reorder of
commit ee79da7 and the flavor swaps of commit b6dded1, at 8 threads
(detailed routing at 13). Synthesis, floorplan, power grid, placement and
its repair are those of :doc:`seq_hold`: their inputs are unchanged, so
the flow kept their databases and started at the tree stage.

The scan reorder
----------------

In :doc:`seq_hold` the final netlist differed from the synthesized one in
six registers, because the scan reorder in the tree stage moved a buffer
that also fed functional logic along with chain 2's tail. Commit ee79da7
stops the reorder's walk back from a ``scan_out`` port at the first net
with any other sink, and renames a port's own net before the port leaves
it. ``signoff run --only equiv``, from a scratch configuration that names
the tree stage's database, on the same placement:

.. code-block:: text

   tree stage of seq_hold (scan_reorder.tcl before ee79da7)
   FAIL  equiv  5 of 6 items passed
         fail registers: 6 of 17332 registers' next states differ from the synthesised netlist:
         u_issue0.staged_count[0], ... [4] and 1 more

   tree stage of this run (scan_reorder.tcl of ee79da7)
   PASS  equiv  6 of 6 items passed

The other steps that move a scan connection were read for the same fault.
The stitching after placement (``flow/scan_stitch.tcl``) connects each
flip-flop's scan input, which the scan swap leaves open, to the previous
flip-flop's output, and joins each ``scan_out`` port to the net of its
chain's last output, so it adds loads and moves none. The ECO's scan-input
pads (``flow/eco.tcl``) insert a buffer in front of one scan input with
``insert_buffer -load_pins``, so the other loads of that net stay on their
driver. No other step touches a chain. The equivalence check on the final
database below covers every register, and so every chain.

The reorder of this run gave the chains the same ends as in
:doc:`seq_hold` (2,165 or 2,166 flip-flops each), removed 14 buffers of
the old links, and left 15,733 of 17,312 chain neighbours on one leaf net.

The flavor swaps
----------------

The last stage moves cells to slower flavors where their slack allows and
puts them back wherever a path then falls below a floor. The floor was the
lower of ``ECO_VT_FLOOR_PS`` (5 ps) and the worst slack. In
:doc:`seq_hold` six clock-gate enable paths stayed at -24.9 ps after every
cell on them had become SLVT, so the put-back let every other path fall to
-24.9 ps: the stage ended at -24.6 ps with 327 endpoints missing. Commit
b6dded1 keeps the floor at 5 ps. The stage as it ran in :doc:`seq_hold`
(8 threads), and run again with the new floor on the same ECO route
database and parasitics (4 threads), with the stage's own timing and
leakage at SS (macros included):

.. code-block:: text

   floor = min(5 ps, worst slack)   WNS -24.63 ps   TNS -2,905.70 ps   leakage 2.25 mW
   floor = 5 ps                     WNS -23.43 ps   TNS    -63.43 ps   leakage 2.31 mW

The six paths run from ``u_issue0.entry_valid[6]`` through the search for
the lowest free window entry (a chain of OR gates) to the enables of one
inferred clock gate of port 0's window words and its clones.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Time (s)
   * - Placement with repair (kept from :doc:`seq_hold`)
     - -0.9
     - -4.6
     - +15.1
     - n/a
   * - Tree repair
     - -13.0
     - -232
     - +15.0
     - 129 + 533
   * - Global route, before repair
     - -177.0
     - -14,600
     - -36.8
     - n/a
   * - Global route, after repair and a new route
     - -28.1
     - -1,056
     - -46.9
     - 740
   * - Detailed route, extracted (ECO's first timing)
     - -60.1
     - -4,740
     - -38.7
     - 3,669
   * - ECO repair, before its route
     - +10.0
     - 0
     - +15.0
     - 344
   * - ECO route, extracted
     - -83.5
     - -2,940
     - +1.5
     - 3,221
   * - Flavor swaps, extracted
     - -38.5
     - -197
     - +10.6
     - 411

Global routing ended without overflow (1,105,501 um after the new route;
M2 53.1%, M3 46.4%, M4 47.7%). The detailed route ended with one
violation and the ECO route with none. The ECO put buffers beside the
drivers of 60 nets that its global route took over a slew or capacitance
bound. The flavor swaps moved 180 cells on setup paths and 7 drivers of
slow pins one flavor faster, after which nine setup paths were left with
no cell that could go faster, and then moved 63,067 cells one flavor
slower.

Sign-off
--------

``signoff run signoff/kvpf.toml`` on the final database: **SIGNOFF FAIL**,
26 checks pass; slack, electrical and record fail.

.. code-block:: text

   PASS  equiv     6 of 6 items: 17332 of 17332 registers' next states proved equal to the synthesised netlist
   PASS  gatesim   24 of 24 items
   PASS  rtl       7 of 7 items
   PASS  power     58.02 mW on the run test=workload, mode func, corner SS
   PASS  ir        drop/VDD: 1.263 % (at most 2.4), 7.96 mV at u_dedup.g_bank[5].u_bank.u_mem (150.25, 109.824)
                   drop/VSS: 1.2667 % (at most 2.4), 7.98 mV at clkbuf_leaf_45_port_clk[0]_regs (43.038, 78.3)
   FAIL  slack     setup/func/SS: -0.03853 ns, u_issue0.entry_valid[6]$_SDFFE_PN0P_/QN to _150806__clone_6/ENA;
                   8 of 37548 endpoints miss, by 0.1967 ns in all
   FAIL  electrical slew/func/SS: 7 pins over; worst _147276_/A 0.4024 ns (at most 0.32)
   FAIL  record    the figures differ from runs/signoff.csv, which keeps the last passing run's
   PASS  clocks, routing, drc, lvs, grid, macros, corners, parasitics, sdc, constrained,
         exceptions, crossings, structure, placement, size, design, bench, coverage, mutants, lock, goals

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, functional mode (ps)
     - -38.5
     - +137.7
     - +190.9
   * - Hold slack, functional mode (ps)
     - +28.0
     - +15.9
     - +10.6
   * - Setup slack, shift mode (ps)
     - +574.9
     - +720.2
     - +797.7

The eight endpoints that miss are the enables of one clock gate of port
0's window words (``_150806_``) and its seven clones, all on the path
above. The seven pins over the slew limit are inputs on nets of two
capacitance buffers that the ECO put beside their drivers
(``eco_cap_buf_17580`` and ``eco_cap_buf_87587``, BUFx4 SLVT): 402 ps on
``_147276_/A`` and ``_147513_/A``, 325 to 353 ps on the other five.
Capacitance is met.

Skew is 68.2 ps at signoff's own count, clock pin slew 50.2 ps at TT and
port skew 34.3 ps. Die 245.376 x 153.36 um (37,631 um\ :sup:`2`), core
35,927 um\ :sup:`2`, 94,997 placed cells, 61.2% utilization, 928,982 um of
wire.

The project's own checks on the same database:

.. code-block:: text

   make clock_targets   gated_flop_pct 96.50 (16,722 of 17,329), slvt_pct 2.53 (2,399 of 94,997),
                        clock_skew_slow_ps 71.2, clock_skew_fast_ps 56.1: passed
   make scan_shift_sim  SCAN PASS: 8 chains, 17,321 scan flip-flops, lengths 2,165 to 2,166
   make xprop           27 passed, 0 failed
   make check_views     passed, on the views of this database

Power and drop
--------------

``make power_targets`` (standard cells at SS, extracted) on the final
database:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Load
     - Standard cells (mW)
     - Of full load
     - Limit
   * - Full (``workload``, 25,288 to 29,418 ns)
     - 23.927
     - 100%
     - n/a
   * - Half (``half``, 19,654 to 27,868 ns)
     - 12.887
     - 53.86%
     - 60%
   * - Idle (``idle``, 808 to 4,808 ns)
     - 1.565
     - 6.54%
     - 15%

The front end's gate is open 62.46% of the half-load window. Clock tree
power (signoff's clock group) is 7.658, 4.400 and 0.703 mW in the three
windows; ``scripts/power_groups.py`` splits it as below (mW).

.. code-block:: text

   group                          workload    half    idle
   clock: leaf buffers               3.661   2.047   0.218
   clock: gates                      1.194   0.681   0.079
   clock: delay pads                 1.117   0.603   0.077
   clock: other tree buffers         1.115   0.639   0.093
   clock: dummy loads                0.001   0.001   0.001

On the shared 50 um bump array the drop is 1.26% on ``VDD`` and 1.27% on
``VSS`` at 58.02 mW, within the 2.4% limit.

What is left
------------

- The setup miss is one cone: the lowest-free-entry search of port 0's
  window, whose result enables the clock gate of the entry's word
  registers (``_150806_``) and its seven clones. Port 1's window has the
  same logic and met timing in this run. Timed on the extracted
  parasitics of each database, the worst of these enables stood at -8.0 ps
  after the detailed route and at -81.6 ps after the ECO's route. Of the
  73.6 ps lost, 28 ps is a later launch clock (443.5 ps at
  ``entry_valid[1]``, which launched the worst path before, and 471.7 ps at
  ``entry_valid[6]``, which launched it after) and about 50 ps the ECO's
  repair of the last net:
  where ``_082825_`` (BUFx2) drove all 17 loads with 264 ps of slew and
  reached the enables at 1,310 ps, the repair left a chain of three
  buffers, the last (``wire6314``, BUFx2) driving the eight enables over
  22.7 fF, and the enables were reached at 1,389 ps. The repair's own
  timing, before the new route, had every path at +10.0 ps or more. The
  flavor swaps then took the cone back to -38.5 ps, where every cell on it
  has the fastest flavor. Timing on the ECO's own global route would not
  have caught it: the ECO stage run again on this run's detailed route
  database, with ``estimate_parasitics -global_routing`` after its last
  global route, gave +131.3 ps on the same enable (launch clock at
  323.2 ps) and +83.4 ps worst, where the extracted ECO route gave
  -81.6 ps and -83.5 ps. So a fix has to come from the repair's choice of
  buffers on that net, a larger setup margin for it, or a shorter search.
- The seven slew misses are on the nets of two ECO capacitance buffers,
  BUFx4 SLVT placed beside their drivers, that still drive the whole
  length of their nets.

Not run on this database: a ``make signoff`` from a clean checkout.
