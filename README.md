# KVPF

KVPF is the KV-cache page prefetch scheduler of an LLM decode accelerator,
one per HBM3E stack. For every decode step it reads the batch's sequences
from an AXI4-Stream, looks up their pages in a 2,048-entry block-table cache,
issues each shared page once, maps every page to a pseudo-channel and bank,
and issues one SECDED-protected descriptor per page to each of the two
controller halves, earliest deadline first among the banks that are free. It
is one flat block in ASAP7 at 1.0 GHz with 14 SRAM macros.

![Placed layout, cells coloured by unit](runs/kvpf_layout.png)

The design is **not signed off**. The flow reaches timing-repaired placement;
the clock tree, routing and the full sign-off run are the next work. Open
items stand in [signoff/pending](signoff/pending).

## Targets

Figures are from the run and commit named in each row. Runs are described in
[runs/](runs/index.rst).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup, functional mode, SS | WNS >= 0 after routing | -2.5 ps at placement, ideal clocks | place_depth24, 8c7f953 |
| Hold, SS and FF | >= 0 | +15.3 ps at placement, ideal clocks | place_depth24, 8c7f953 |
| Setup and hold, shift mode | closed | not run | |
| Drain of a step of N pages | <= 0.6N + 300 cycles | 696 cycles for N = 908 (limit 845) | signoff bench, 146d025 |
| Idle standard-cell power | <= 15% of full load | not measured | |
| One port idle | <= 60% of full load | not measured | |
| Flip-flops behind clock gates | >= 92% | not measured | |
| SRAM enables in the idle run | none | none (bench `idle`) | signoff bench, 146d025 |
| Idle port's macros in the half-load run | never enabled | never enabled (bench `half`) | signoff bench, 146d025 |
| `core_clk` skew | <= 80 ps | no clock tree yet | |
| SLVT instances | <= 32% | 0% | place_depth24, 8c7f953 |
| Static IR drop at 1.25 x the workload's power | <= 3% per rail | not run | |
| Placed instances | about 50,000 (estimate) | 93,405 with taps and macros | place_depth24, 8c7f953 |
| Starting utilization | 54% | 54.0% | place_depth24, 8c7f953 |
| Bench and coverage | pass | bench 12 of 12 runs (final_bench, 0476bfc); coverage pass (mut2, 146d025) | signoff |
| Mutants | 85% of 30 and 70% of 20 caught | 30 of 30 and 20 of 20 in one draw; 23 of 30 in the draw of another checkout, open | signoff runs mut2 and ci_bench, 146d025 |
| No unknown control output after reset | none | not run on the RTL: Icarus 13 rejects five constructs; 27 of 27 checks pass on a rewritten copy | xprop, 435e3ac |

`WINDOW_DEPTH` is 24. The first synthesis at 32 gave 98,249 cells, about
twice the plan's estimate, and 24 is the accepted depth nearest it. The
drain bound is unchanged at that depth. RTL freeze has not been declared.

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
| `make ci` | Model tests, signoff's lock, design, bench and mutant checks, the flow through placement, the floorplan check and signoff's early checks |
| `make test` | Model tests |
| `make bench` | signoff's design and bench checks |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make place_repair` | Synthesis, floorplan, power grid, placement and timing repair into `build/kvpf/` |
| `make layout_image` | The layout picture of the placed design |

Each flow stage saves a database and is redone only when the content of its
inputs changes. `build/` is never committed.
