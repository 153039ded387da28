# KVPF

KVPF is the KV-cache page prefetch scheduler of an LLM decode accelerator,
one per HBM3E stack. For every decode step it reads the batch's sequences
from an AXI4-Stream, looks up their pages in a 2,048-entry block-table cache,
issues each shared page once, maps every page to a pseudo-channel and bank,
and issues one SECDED-protected descriptor per page to each of the two
controller halves, earliest deadline first among the banks that are free. It
is one flat block in ASAP7 at 1.0 GHz with 14 SRAM macros.

![Routed layout, cells coloured by unit](runs/kvpf_layout.png)

The design is **not signed off**. It is routed with no violation, and its
GDS, Liberty, LEF, SPEF, netlist and SDC are built, but the timing is not
closed. On the flow of commit 6edddcb the full `signoff run` ends SIGNOFF
FAIL with 22 checks passed and 5 failed (slack, electrical, clocks, ir and
gatesim), each listed in [signoff/pending](signoff/pending)
(runs/constraints_ports.rst). The leaf clock gates drive their flip-flops directly,
which took the global route's worst setup from -158.3 to about -90 ps and
lets the router finish in 44 minutes (runs/tree_leaf_gates.rst). The repair
stage after routing (`make eco`) runs out of memory in its incremental
route, so the final database is the routed one without that repair, and
setup misses by 83.7 ps. Figures below name the run that gave them.

## Targets

Figures are from the run and commit named in each row. Runs are described in
[runs/](runs/index.rst). "signoff full run" is `signoff run
signoff/kvpf.toml` in full on the final database of that run, whose
figures are kept in [runs/signoff.csv](runs/signoff.csv).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup, functional mode, SS | WNS >= 0 after routing | -83.7 ps, TNS -9.95 ns (427 endpoints), routed, extracted, no repair after routing; FF met | signoff full run, constraints_ports, 6edddcb |
| Hold, SS and FF | >= 0 | met but one scan input path at FF, -6.0 ps | signoff full run, constraints_ports, 6edddcb |
| Setup and hold, shift mode | closed | setup met; hold met but the same scan input path at FF, -6.0 ps | signoff full run, constraints_ports, 6edddcb |
| Drain of a step of N pages | <= 0.6N + 300 cycles | 696 cycles for N = 908 (limit 845) | signoff full run, 6edddcb |
| Idle standard-cell power | <= 15% of full load | 15.02% (2.539 of 16.901 mW at SS, extracted), of which leakage 1.575 mW; 14.88% in the run before | power_targets, constraints_ports, 6edddcb |
| One port idle | <= 60% of full load | 82.65% (13.969 of 16.901 mW); clock 6.73 against 7.40 mW | power_targets, constraints_ports, 6edddcb |
| Flip-flops behind clock gates | >= 92% | 96.5% (16,712 of 17,318), routed | clock_targets, constraints_ports, 6edddcb |
| SRAM enables in the idle run | none | none in the idle window on the RTL (bench `idle`); from random and all-ones starts the gate-level runs count 2 to 6 block-table enables over the bench's budget over the whole run | signoff full run, 6edddcb |
| Idle port's macros in the half-load run | never enabled | never on the RTL (bench `half`); 2 enables in gate-level runs from some random starts | signoff full run, 6edddcb |
| `core_clk` skew, SRAM clock pins included | <= 80 ps | 101.2 ps SS, 78.7 ps FF, routed and extracted (77.8 and 52.7 ps estimated after the tree) | clock_targets, constraints_ports, 6edddcb |
| SLVT instances | <= 32% | 9.2% (8,804 of 95,316) | clock_targets, constraints_ports, 6edddcb |
| Static IR drop at 1.25 x the workload's power | <= 3% per rail | VSS 4.01% at the workload's power, against 2.4% there; VDD met | signoff full run, constraints_ports, 6edddcb |
| Routed DRC and LVS | clean | router 0 violations; signoff routing clean; DRC deck clean on 80 of 400 windows; LVS by tracing metal (no deck in the kit) clean | signoff full run, constraints_ports, 6edddcb |
| Placed instances | about 50,000 (estimate) | 95,316 cells with taps, routed | clock_targets, constraints_ports, 6edddcb |
| Starting utilization | 54% | 54.0% at the floorplan, 61.5% routed | place_depth24, 8c7f953; clock_targets, 6edddcb |
| Scan shift through every chain | all 8 chains | 8 of 8, lengths 2,163 and 2,164, routed | scan_shift_sim, constraints_ports, 6edddcb |
| Bench and coverage | pass | bench 16 of 16 items; lines 99.8%, branches 99.1% | signoff full run, e32f682 |
| Gate-level bench | pass | 6 of 24 items (macro enables over budget from random starts) | signoff full run, 6edddcb |
| Mutants | 85% of 30 and 70% of 20 caught | 30 of 30 and 19 of 20; mutant 106 (`u_apb.setup` stuck at 1) survives | signoff full run, 6edddcb |
| No unknown control output after reset | none | 27 of 27 checks pass (Icarus, four-state) | xprop, e32f682 |

`WINDOW_DEPTH` is 24. The first synthesis at 32 gave 98,249 cells, about
twice the plan's estimate, and 24 is the accepted depth nearest it. The
drain bound is unchanged at that depth.

The current flow synthesizes the RTL of commit b2dc4ab, the last change to
`rtl/`. That commit rewrote five selects of 33aa42b so that Icarus reads
them; `make rtl_equiv` with `GOLD_REV=33aa42b` proves every instance
equivalent (47 of 47).

**RTL freeze** is declared at commit b2dc4ab. The runs since then call for
flow changes, not RTL changes: setup after the tree closed once the tree and
the flip-flops moved to LVT, and the misses at global route are weak cells
on long routes, which setup repair there takes up. From this freeze on, an
RTL change needs a reason from a report, a review or a failing test. The
gate-level bench of the full sign-off run now fails on a few macro enables
from random and all-ones starts (signoff/pending); if their cause lies in
the RTL, that failing test is the reason for the change.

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
| `make route`, `make eco`, `make finish` | Detailed routing, repair on the routed database, and the final database |
| `make gds`, `make views` | The GDS, and the SS and FF Liberty, SPEF, LEF abstract, netlist and SDC |
| `make signoff` | Everything to the GDS and views, then the whole `signoff run` and the project's own checks |
| `make clock_targets`, `make power_targets` | Gated flip-flops, skew, SLVT share and utilization; idle and half-load power |
| `make scan_shift_sim`, `make xprop`, `make rtl_equiv` | Scan shift through every chain, the four-state reset simulation, and RTL equivalence with an earlier revision |
| `make layout_image` | The layout picture, of the placed design or of `LAYOUT_DB` |

Each flow stage saves a database and is redone only when the content of its
inputs changes. `build/` is never committed.
