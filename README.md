# KVPF

KVPF is the KV-cache page prefetch scheduler of an LLM decode accelerator,
one per HBM3E stack. For every decode step it reads the batch's sequences
from an AXI4-Stream, looks up their pages in a 2,048-entry block-table cache,
issues each shared page once, maps every page to a pseudo-channel and bank,
and issues one SECDED-protected descriptor per page to each of the two
controller halves, earliest deadline first among the banks that are free. It
is one flat block in ASAP7 at 1.0 GHz with 14 SRAM macros.

![Routed layout, cells coloured by unit](runs/kvpf_layout.png)

Colours: port 0 blue, port 1 teal, filter orange, stage purple, block
table red, intake yellow, other logic grey, macros black. The picture is
of the signed-off database of the frozen RTL (second run of
runs/eco_split.rst); runs/stall_gating_layout.png is the gating RTL's
routed database.

**The block is not signed off on its current RTL.** The last database that
passed sign-off (SIGNOFF PASS, 28 checks, second run of runs/eco_split.rst,
flow 8489142) is that of the frozen RTL of commit b2dc4ab. Full load has
since been redefined as the steady state of the sustained run (1.983 issues
a cycle, floor 1.8), and in those windows that database draws 63.01% of
full-load standard-cell power with one port idle, against 60%
(runs/full_load_window.rst). The RTL was changed for it: each port's lists
moved into the port's clock region and the front end's gate now closes
while its pages wait for FIFO room (commits d38d8e5 and ee56df8).
The RTL of ee56df8 has now been taken to a routed database (flow 8c369e0,
runs/stall_gating.rst). There, with one port idle, the standard cells draw
53.80% of full load (12.936 of 24.045 mW), idle 6.81%, the front end's gate
is open 62.46% of the half-load window, every gate-level run passes and
the drop is 1.39% on `VSS`. But that database misses setup by 454.5 ps
and has 330 pins over the slew limit: the global route needed lower
reserves on M5 and M6 to end without overflow, its setup repair then
stopped on a router error and was left to the ECO, and the ECO's own
global route ended congested and laid repaired nets up to ten times their
span. So the half-load figure is met on a database that does not close.
The global route stage now repairs setup without the incremental router
and routes again, which gives -110.0 ps at global route against -199.1 ps;
no detailed route has run with it yet.
What stays open is in [signoff/pending](signoff/pending). Figures below
name the run and commit that gave them.

The ECO stage repairs the extracted routed database, splits slow clock
pads, buffers every net that its new global route takes over a slew bound
of 300 ps or a capacitance limit, the router lays every wire again, and a
last stage changes only threshold-voltage flavors.

## Targets

Figures are from the run and commit named in each row. Rows that name the
second run of eco_split are of the last signed-off database, that of the
frozen RTL. Runs are described in
[runs/](runs/index.rst). "signoff full run" is `signoff run
signoff/kvpf.toml` in full on the final database of that run, whose
figures are kept in [runs/signoff.csv](runs/signoff.csv).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup, functional mode, SS | WNS >= 0 after routing | frozen RTL: +2.7 ps, routed and extracted, every mode and corner met. **Gating RTL: -454.5 ps** (1,281 endpoints) | signoff full run, eco_split second run, 8489142; signoff full run, stall_gating, 8c369e0 |
| Hold, SS and FF | >= 0 | frozen RTL: +4.6 ps (FF). **Gating RTL: -31.0 ps at SS, -57.9 ps at TT** | signoff full run, eco_split second run, 8489142; signoff full run, stall_gating, 8c369e0 |
| Setup and hold, shift mode | closed | met | signoff full run, eco_split second run, 8489142 |
| Drain of a step of N pages | <= 0.6N + 300 cycles | **Missed** where the two test-and-set lanes (S / 2 cycles) or the intake (one sequence a cycle) are slower: 814 cycles for N = 420 with 1,600 shared references (bound 552), 795 for N = 560 with 1,536 (636), 814 for 800 one-page sequences (780). Met for N = 908 with 1,080 shared references (645 against 844.8) and in the workload's steps (650 for N = 908 on RTL ee56df8) | `make drain`, RTL 24ab716; bench, RTL ee56df8 |
| Full-load issue rate | >= 1.8 a cycle over both ports in the steady state | 1.983 | bench, RTL ee56df8 (also 853fcdc on the frozen RTL) |
| Idle standard-cell power | <= 15% of full load | 6.81% (1.637 of 24.045 mW at SS, extracted) on the gating RTL's routed database, which does not close; 6.38% on the signed-off frozen database in the steady-state window (10.59% against the earlier whole-workload window) | stall_gating, 8c369e0 (RTL ee56df8); full_load_window, 853fcdc, on the database of eco_split second run |
| One port idle | <= 60% of full load | 53.80% (12.936 of 24.045 mW) on the gating RTL's routed database, which misses setup by 454.5 ps, so **not met on a signed-off database**; 63.01% (16.522 of 26.223 mW) on the signed-off frozen database, front gate open 99.96% there | stall_gating, 8c369e0 (RTL ee56df8); full_load_window, 853fcdc, on the database of eco_split second run |
| Front gate open at half load | near one half (plan: (13 + r) / 24 with at most two refill edges) | 0.625 in the RTL bench; 62.46% from the enable register at gate level on the routed database | bench, RTL ee56df8 (0.707 on d38d8e5); stall_gating, 8c369e0 |
| Flip-flops behind clock gates | >= 92% | 96.5% (16,712 of 17,318), routed | clock_targets, eco_split second run, 8489142 |
| SRAM enables in the idle run | none | none in the idle window; the gate-level runs pass with the bench counting the enables before reset entry apart | signoff full run, eco_split second run, 8489142 |
| Idle port's macros in the half-load run | never enabled | never, on RTL and both netlists | signoff full run, eco_split second run, 8489142 |
| `core_clk` skew, SRAM clock pins included | <= 80 ps | frozen RTL: 63.2 ps SS, 60.9 ps FF, routed and extracted. **Gating RTL: 265.7 ps SS, 235.5 ps FF** on its detoured clock nets | clock_targets, eco_split second run, 8489142; clock_targets, stall_gating, 8c369e0 |
| Clock pin slew at TT (sign-off clocks check) | <= 60 ps | 51.40 ps on the worst of 17,319 pins. **Gating RTL: 98.98 ps**, 7 pins over, on port 1's FIFO entries | signoff full run, eco_split second run, 8489142; signoff full run, stall_gating, 8c369e0 |
| SLVT instances | <= 32% | 2.35% (2,266 of 96,391) | clock_targets, eco_split second run, 8489142 |
| Static IR drop at 1.25 x the workload's power | <= 3% per rail | VDD 1.06%, VSS 1.39% at the steady-state full load (58.15 mW) with the doubled M8 and M9 straps of 249420b, against 2.4% there, on the gating RTL's routed database; VDD 1.79%, VSS 2.37% on the signed-off frozen database with the earlier grid | signoff full run, stall_gating, 8c369e0; full_load_window, 853fcdc |
| Routed DRC and LVS | clean | router 0 violations; routing, DRC (80 sampled windows) and LVS pass | signoff full run, eco_split second run, 8489142 |
| Slew and capacitance | within Liberty's limits, with 5% margin | limits met, **margin missed**: worst slew 319.4 ps against 320 at SS (378 pins above 300 ps on the ECO's parasitics), worst load 18.39 fF against 23.04. **Gating RTL: 330 pins over at SS, worst 1.291 ns** | signoff full run, eco_split second run, 8489142; signoff full run, stall_gating, 8c369e0 |
| Placed instances | about 50,000 (estimate) | 96,391 cells with taps, routed | clock_targets, eco_split second run, 8489142 |
| Starting utilization | 54% | 54.0% at the floorplan, 61.7% routed | place_depth24, 8c7f953; clock_targets, eco_split second run, 8489142 |
| Scan shift through every chain | all 8 chains | 8 of 8, routed | scan_shift_sim, eco_split second run, 8489142 |
| Bench and coverage | pass | bench 16 of 16 items, coverage passes | `signoff run --only lock,design,bench,coverage,mutants`, RTL ee56df8 |
| Gate-level bench | pass | 24 of 24 items on the gating RTL's synthesized and final netlists; 24 of 24 on the signed-off frozen database | signoff full run, stall_gating, 8c369e0; signoff full run, eco_split second run, 8489142 |
| Mutants | 85% of 30 and 70% of 20 caught | pass: 29 of 30 (one proved equivalent) and 20 of 20; the APB setup mutant is caught by `apb`; survivor 24 (`shared_pop != 0` stuck at 0 in the filter's busy term) is not told apart by any run | `signoff run --only ...,mutants`, RTL ee56df8 |
| No unknown control output after reset | none | 27 of 27 checks pass (Icarus, four-state) | xprop, RTL b2dc4ab |

`WINDOW_DEPTH` is 24. The first synthesis at 32 gave 98,249 cells, about
twice the plan's estimate, and 24 is the accepted depth nearest it. The
drain bound is unchanged at that depth.

The flow synthesizes whatever `rtl/` holds. The signed-off database of
8489142 was built from the RTL of commit b2dc4ab, which rewrote five selects
of 33aa42b so that Icarus reads them; `make rtl_equiv` with
`GOLD_REV=33aa42b` proves every instance equivalent (47 of 47).

**RTL freeze** was declared at commit b2dc4ab and lifted for one reason
from a report: the missed half-load target. The changes since then
(d38d8e5, ee56df8) are the stall gating of the front end, reviewed before
its RTL was written (doc/design_review.rst, rows 20 to 29). Any further RTL
change needs a reason from a report, a review or a failing test.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and
  clocking.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and the
  outcome wherever requests meet.
- [doc/integration.rst](doc/integration.rst): what the chip must provide.
- [doc/verification.rst](doc/verification.rst): the model, the testbench and
  its runs.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan,
  their fixes and the runs that cover them.

## Building

You need the tools of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Model and script tests, signoff's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check and signoff's early checks |
| `make test` | Model and script tests |
| `make bench` | signoff's design and bench checks |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make place_repair` | Synthesis, floorplan, power grid, placement and timing repair into `build/kvpf/` |
| `make cts_repair`, `make grt` | The clock tree and its repair, then global routing |
| `make route`, `make eco`, `make eco_route`, `make eco_vt`, `make finish` | Detailed routing, repair on the routed database, its routing, flavor swaps, and the final database |
| `make formal_mutant106` | The formal proof that mutant 106 equals the RTL under APB3 |
| `make gds`, `make views` | The hand-off views: the GDS, the SS and FF Liberty, SPEF, LEF abstract, netlist and the SDC of both modes (runs/handoff_views.rst) |
| `make check_views`, `make check_views_self_test` | The views against each other and the final database's own port timing, and the check refusing broken copies |
| `make signoff` | Everything to the GDS and views, then the whole `signoff run` and the project's own checks |
| `make clock_targets`, `make power_targets` | Gated flip-flops, skew, SLVT share and utilization; idle and half-load power against the steady-state full load, and the front gate's open share at half load |
| `python3 scripts/power_targets.py --whole-workload` | The same, also against the earlier whole-workload window |
| `python3 scripts/power_groups.py` | The power runs' standard-cell power by kind of clock cell and by unit |
| `make scan_shift_sim`, `make xprop`, `make rtl_equiv` | Scan shift through every chain, the four-state reset simulation, and RTL equivalence with an earlier revision |
| `make layout_image` | The layout picture, of the placed design or of `LAYOUT_DB` |

Each flow stage saves a database and is redone only when the content of its
inputs changes. `build/` is never committed.
