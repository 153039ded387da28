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
of the final routed database of runs/gate_margin.rst.

**Sign-off:** the final database of the RTL of commit 24ab716 (flow of
bb728d3, runs/gate_margin.rst) is signed off. `make signoff` at commit
9dbae5c ends `signoff run signoff/kvpf.toml` with SIGNOFF PASS, 29 checks,
among them slack at every mode and corner, slew and capacitance, the
record against [runs/signoff.csv](runs/signoff.csv), equivalence of the
final netlist with the synthesized one, the 24 gate-level runs, IR drop,
DRC, LVS and routing. That build began in an empty folder of a clean clone
at 21976b0; the clone was then moved to bb728d3, where the stages from the
flavor swaps on were redone, and to 9dbae5c, which changes only the record.
The same `make signoff` runs the project's own checks, and all pass:
clock_targets, power_targets (half load 53.93% and idle 6.66% of full
load), scan shift through all 8 chains, the four-state reset run (27 of 27)
and check_views; it exits 0.

What stays open is in [signoff/pending](signoff/pending): the drain bound,
which steps with many shared references or many one-page sequences miss
(see the table). Figures below name the run and commit that gave them.

The flow bounds every `core_clk` clock gate's enable 60 ps inside the
period in its own timing, from placement to the flavor swaps; sign-off
times the SDC alone. The ECO stage repairs the extracted routed database,
buffers every net that its new global route takes over a slew bound of 300
ps or a capacitance limit with a BUFx12f beside the driver, and the router
lays every wire again. The last stage changes only threshold-voltage
flavors, of data-path cells and, for a hold miss at a macro input that the
data path cannot take up, of the tree buffers that feed that macro's clock
pin alone.

## Targets

"signoff full run" is `signoff run signoff/kvpf.toml` in full on the final
database of the named run and flow commit; for gate_margin it is the run of
`make signoff` at 9dbae5c, whose figures [runs/signoff.csv](runs/signoff.csv)
keeps. Runs are described in
[runs/](runs/index.rst).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup, functional mode | WNS >= 0 after routing | +4.6 ps SS, +153.1 ps TT, +198.3 ps FF, routed and extracted | signoff full run, gate_margin, bb728d3 |
| Hold, functional mode | >= 0 | +27.8 ps SS, +16.1 ps TT, +2.4 ps FF | signoff full run, gate_margin, bb728d3 |
| Setup and hold, shift mode | closed | setup +571.0 ps SS, +717.8 ps TT, +795.6 ps FF; hold as in functional mode | signoff full run, gate_margin, bb728d3 |
| Drain of a step of N pages | <= 0.6N + 300 cycles | **Missed** where the two test-and-set lanes (S / 2 cycles) or the intake (one sequence a cycle) are slower: 814 cycles for N = 420 with 1,600 shared references (bound 552), 795 for N = 560 with 1,536 (636), 814 for 800 one-page sequences (780). Met for N = 908 with 1,080 shared references (645 against 844.8) and in the workload's steps (650 for N = 908, 194.8 cycles inside the bound) | `make drain`, RTL 24ab716; signoff full run, gate_margin, bb728d3 |
| Full-load issue rate | >= 1.8 a cycle over both ports in the steady state | 1.983 | signoff full run (bench), gate_margin, bb728d3 |
| Idle standard-cell power | <= 15% of full load | 6.66% (1.596 of 23.960 mW standard-cell power at SS, extracted) | power_targets, gate_margin, bb728d3 |
| One port idle | <= 60% of full load | 53.93% (12.922 of 23.960 mW) | power_targets, gate_margin, bb728d3 |
| Front gate open at half load | near one half (plan: (13 + r) / 24 with at most two refill edges) | 0.625 in the RTL bench; 62.46% from the enable register at gate level | signoff full run (bench), gate_margin, bb728d3; power_targets, gate_margin, bb728d3 |
| Flip-flops behind clock gates | >= 92% | 96.50% (16,722 of 17,329), routed | clock_targets, gate_margin, bb728d3 |
| SRAM enables in the idle run | none | none in the idle window, on the RTL and on the synthesized and final netlists (the `idle` run fails on any); the gate-level runs pass with the bench counting the enables before reset entry apart | signoff full run, gate_margin, bb728d3 |
| Idle port's macros in the half-load run | never enabled | never, on the RTL and on the synthesized and final netlists (the `half` run fails on any) | signoff full run, gate_margin, bb728d3 |
| `core_clk` skew, SRAM clock pins included | <= 80 ps | 72.9 ps SS, 61.1 ps FF, routed and extracted; 55.7 ps at signoff's own count | clock_targets, gate_margin, bb728d3; signoff full run, gate_margin, bb728d3 |
| Clock pin slew at TT (sign-off clocks check) | <= 60 ps | 48.8 ps | signoff full run, gate_margin, bb728d3 |
| SLVT instances | <= 32% | 2.71% (2,571 of 95,029) | clock_targets, gate_margin, bb728d3 |
| Static IR drop at 1.25 x the workload's power | <= 3% per rail | On the shared 50 um bump array (8 `VDD` and 7 `VSS` pads, 24 and 21 feed points): VDD 1.263% (7.96 mV), VSS 1.264% (7.96 mV) at the steady-state full load (58.05 mW), against 2.4% there, which is 3% at 1.25 times | signoff full run, gate_margin, bb728d3 |
| Routed DRC and LVS | clean | router 0 violations; routing, DRC and LVS pass | signoff full run, gate_margin, bb728d3 |
| Slew and capacitance | within Liberty's limits, with 5% margin | worst slew 299.3 ps at SS against 320 (6.5% inside), worst capacitance 16.58 fF against 23.04 | signoff full run, gate_margin, bb728d3 |
| Placed instances | about 50,000 (estimate) | 95,029 cells with taps, routed (85,925 synthesized) | signoff full run, gate_margin, bb728d3 |
| Starting utilization | 54% | 54.0% at the floorplan, 61.2% routed | place_depth24, 8c7f953; signoff full run, gate_margin, bb728d3 |
| Scan shift through every chain | all 8 chains | 8 of 8 chains (17,321 scan flip-flops, 2,165 to 2,166 long), routed | scan_shift_sim, gate_margin, bb728d3 |
| Bench and coverage | pass | bench 16 of 16 items, coverage passes | signoff full run, gate_margin, bb728d3; `bash .ci/run`, bb728d3 |
| Gate-level bench | pass | 24 of 24 on the synthesized and final netlists; the final netlist is equivalent to the synthesized one (17,332 of 17,332 registers) | signoff full run, gate_margin, bb728d3 |
| Mutants | 85% of 30 and 70% of 20 caught | pass: 29 of 30 (one proved equivalent) and 20 of 20; survivor 24 (`shared_pop != 0` stuck at 0 in the filter's busy term) is not told apart by any run | signoff full run, gate_margin, bb728d3 |
| No unknown control output after reset | none | 27 of 27 checks pass (Icarus, four-state) | xprop, gate_margin, bb728d3 |
| Hand-off views | consistent with the final database | passes: 75 of 75 comparisons, the models within 0.0006 ps (SS) and 0.0008 ps (FF) of the final database | check_views, gate_margin, bb728d3 |

`WINDOW_DEPTH` is 24: synthesis at 32 gave 98,249 cells, about twice the
plan's estimate, and 24 is the accepted depth nearest it.

Any change to the RTL needs a reason from a report, a review or a failing
test.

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
| `make drain` | The bench's `drain` run, outside sign-off: isolated steps against the drain bound, failing while any misses it |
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
