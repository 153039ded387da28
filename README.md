# KVPF

KVPF is the KV-cache page prefetch scheduler of an LLM decode accelerator,
one per HBM3E stack. For every decode step it reads the batch's sequences
from an AXI4-Stream, looks up their pages in a 2,048-entry block-table cache,
issues each shared page once, maps every page to a pseudo-channel and bank,
and issues one SECDED-protected descriptor per page to each of the two
controller halves, earliest deadline first among the banks that are free. It
is one flat block in ASAP7 at 1.0 GHz with 14 SRAM macros.

![Routed layout, cells coloured by unit](runs/scan_mend_layout.png)

Colours: port 0 blue, port 1 teal, filter orange, stage purple, block
table red, intake yellow, other logic grey, macros black. The picture is
of the current RTL's final routed database (runs/scan_mend.rst);
runs/kvpf_layout.png is the signed-off database of the frozen RTL.

**The block is not signed off on its current RTL.** The last database that
passed sign-off (SIGNOFF PASS, second run of runs/eco_split.rst, flow
8489142) is that of the frozen RTL of commit b2dc4ab. In the steady-state
windows of full load it draws 63.01% of full-load standard-cell power with
one port idle, against 60% (runs/full_load_window.rst), which the stall
gating of ee56df8 was made to cure.

The current RTL, 24ab716, adds to that gating the hold of the sequence port
around BIST and commit. Its layout run (runs/scan_mend.rst, flow b6dded1,
with the shared 50 um bump array) gives SIGNOFF FAIL, on three checks:

- slack: setup misses by 38.5 ps at SS on 8 endpoints (197 ps in all).
  They are the enables of one clock gate of port 0's window words and its
  seven clones, behind the search for the lowest free window entry, and
  no cell on them can take a faster flavor. TT is +137.7 ps and FF +190.9
  ps.
- electrical: 7 pins are over the 320 ps slew limit, the worst at 402 ps,
  on the nets of two capacitance buffers that the ECO put beside their
  drivers.
- record: `runs/signoff.csv` keeps the last passing run's figures.

Everything else passes on that database, among it: the final netlist is
equivalent to the synthesized one (17,332 of 17,332 registers), all 24
gate-level runs pass, hold is met at every corner, and the drop on the
shared 50 um bump array is 1.26% on `VDD` and 1.27% on `VSS` at 58.02 mW,
against 2.4%.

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
| Setup, functional mode, SS | WNS >= 0 after routing | frozen RTL: +2.7 ps, routed and extracted, every mode and corner met. **Current RTL: -38.5 ps** (8 endpoints, 197 ps in all, one clock gate's enables); TT +137.7 ps, FF +190.9 ps | signoff full run, eco_split second run, 8489142; signoff full run, scan_mend, b6dded1 |
| Hold, SS and FF | >= 0 | frozen RTL: +4.6 ps (FF). Current RTL: +28.0 ps SS, +15.9 ps TT, +10.6 ps FF | signoff full run, eco_split second run, 8489142; signoff full run, scan_mend, b6dded1 |
| Setup and hold, shift mode | closed | met; current RTL: setup +574.9 ps at SS, hold as in functional mode | signoff full run, eco_split second run, 8489142; signoff full run, scan_mend, b6dded1 |
| Drain of a step of N pages | <= 0.6N + 300 cycles | **Missed** where the two test-and-set lanes (S / 2 cycles) or the intake (one sequence a cycle) are slower: 814 cycles for N = 420 with 1,600 shared references (bound 552), 795 for N = 560 with 1,536 (636), 814 for 800 one-page sequences (780). Met for N = 908 with 1,080 shared references (645 against 844.8) and in the workload's steps (650 for N = 908) | `make drain`, RTL 24ab716; bench, RTL 24ab716 |
| Full-load issue rate | >= 1.8 a cycle over both ports in the steady state | 1.983 | bench, RTL 24ab716 (also 853fcdc on the frozen RTL) |
| Idle standard-cell power | <= 15% of full load | 6.54% (1.565 of 23.927 mW at SS, extracted) on the current RTL's final database, which misses setup by 38.5 ps; 6.38% on the signed-off frozen database in the steady-state window | power_targets, scan_mend, b6dded1; full_load_window, 853fcdc, on the database of eco_split second run |
| One port idle | <= 60% of full load | 53.86% (12.887 of 23.927 mW) on the current RTL's final database, which misses setup by 38.5 ps, so **not met on a signed-off database**; 63.01% (16.522 of 26.223 mW) on the signed-off frozen database | power_targets, scan_mend, b6dded1; full_load_window, 853fcdc, on the database of eco_split second run |
| Front gate open at half load | near one half (plan: (13 + r) / 24 with at most two refill edges) | 0.625 in the RTL bench; 62.46% from the enable register at gate level on the current final database | bench, RTL 24ab716; power_targets, scan_mend, b6dded1 |
| Flip-flops behind clock gates | >= 92% | 96.50% (16,722 of 17,329), routed | clock_targets, scan_mend, b6dded1 |
| SRAM enables in the idle run | none | none in the idle window, on the RTL and on the current RTL's synthesized and final netlists (the `idle` run fails on any); the gate-level runs pass with the bench counting the enables before reset entry apart | signoff full run, scan_mend, b6dded1 (also eco_split second run, 8489142) |
| Idle port's macros in the half-load run | never enabled | never, on the RTL and on the current RTL's synthesized and final netlists (the `half` run fails on any) | signoff full run, scan_mend, b6dded1 (also eco_split second run, 8489142) |
| `core_clk` skew, SRAM clock pins included | <= 80 ps | 71.2 ps SS, 56.1 ps FF, routed and extracted (frozen RTL: 63.2 and 60.9 ps) | clock_targets, scan_mend, b6dded1; clock_targets, eco_split second run, 8489142 |
| Clock pin slew at TT (sign-off clocks check) | <= 60 ps | 50.2 ps, clocks check passes (frozen RTL: 51.40 ps) | signoff full run, scan_mend, b6dded1; signoff full run, eco_split second run, 8489142 |
| SLVT instances | <= 32% | 2.53% (2,399 of 94,997) | clock_targets, scan_mend, b6dded1 |
| Static IR drop at 1.25 x the workload's power | <= 3% per rail | Current RTL on the shared 50 um bump array (8 `VDD` and 7 `VSS` pads, 24 and 21 feed points): VDD 1.26% (7.96 mV), VSS 1.27% (7.98 mV) at the steady-state full load (58.02 mW), against 2.4% there; 1.58% on each rail at 1.25 times. Frozen RTL, signed off, with 15 pads a rail and the earlier grid: VDD 1.79%, VSS 2.37% | signoff full run, scan_mend, b6dded1; full_load_window, 853fcdc |
| Routed DRC and LVS | clean | router 0 violations; routing, DRC (80 sampled windows) and LVS pass | signoff full run, scan_mend, b6dded1 |
| Slew and capacitance | within Liberty's limits, with 5% margin | **Current RTL: 7 pins over at SS, worst 402.4 ps against 320**, on the nets of two ECO capacitance buffers; capacitance and fanout met. Frozen RTL: limits met, margin missed (worst slew 319.4 ps) | signoff full run, scan_mend, b6dded1; signoff full run, eco_split second run, 8489142 |
| Placed instances | about 50,000 (estimate) | 94,997 cells with taps, routed (85,925 synthesized) | signoff full run, scan_mend, b6dded1 |
| Starting utilization | 54% | 54.0% at the floorplan, 61.2% routed | place_depth24, 8c7f953; signoff full run, scan_mend, b6dded1 |
| Scan shift through every chain | all 8 chains | 8 of 8, routed | scan_shift_sim, scan_mend, b6dded1 |
| Bench and coverage | pass | bench 16 of 16 items, coverage passes | `signoff run --only lock,design,bench,coverage,mutants`, RTL 24ab716; signoff full run, scan_mend, b6dded1 |
| Gate-level bench | pass | 24 of 24 on the current RTL's final netlist, which is equivalent to the synthesized one (equiv: 17,332 of 17,332 registers); 24 of 24 on the signed-off frozen database | signoff full run, scan_mend, b6dded1; signoff full run, eco_split second run, 8489142 |
| Mutants | 85% of 30 and 70% of 20 caught | pass: 29 of 30 (one proved equivalent) and 20 of 20; survivor 24 (`shared_pop != 0` stuck at 0 in the filter's busy term) is not told apart by any run | `signoff run --only ...,mutants`, RTL 24ab716; signoff full run, scan_mend, b6dded1 |
| No unknown control output after reset | none | 27 of 27 checks pass (Icarus, four-state) | xprop, scan_mend, b6dded1 |

`WINDOW_DEPTH` is 24. The first synthesis at 32 gave 98,249 cells, about
twice the plan's estimate, and 24 is the accepted depth nearest it. The
drain bound is unchanged at that depth where it is met (see the table).

The flow synthesizes whatever `rtl/` holds. The signed-off database of
8489142 was built from the RTL of commit b2dc4ab, which rewrote five selects
of 33aa42b so that Icarus reads them; `make rtl_equiv` with
`GOLD_REV=33aa42b` proves every instance equivalent (47 of 47).

**RTL freeze** was declared at commit b2dc4ab and lifted for two reasons
from reports: the missed half-load target, and a sequence beat taken while
BIST waits or runs. The changes since then are the stall gating of the
front end (d38d8e5, ee56df8), reviewed before its RTL was written
(doc/design_review.rst, rows 20 to 29), and the hold of the sequence port
around BIST and commit (24ab716), with its bench cases. Any further RTL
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
