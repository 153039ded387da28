# Clock and cell targets of the final layout

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

from openroad import Design, Tech

PROJECT = Path(__file__).resolve().parent.parent
GATED_MIN_PCT = 92.0
SKEW_MAX_PS = 80.0
SLVT_MAX_PCT = 32.0
PLAN_UTILIZATION_PCT = 54.0

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^ICG")
FAILURES = []


def check(ok, what):
    print(("ok    " if ok else "FAIL  ") + what, flush=True)
    if not ok:
        FAILURES.append(what)


def progress(text):
    print(f"clock_targets: {text}", flush=True)


def orfs_variables(path):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    variables = {}
    for line in path.read_text().splitlines():
        found = re.match(r'set env\((\w+)\) "(.*)"$', line)
        if found:
            variables[found[1]] = found[2].replace("$::env(FLOW_HOME)", flow_home)
    return variables


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_sinks(block, port):
    """Sinks below a clock port as {iterm: (gated, inverted)}, through buffers, inverters and clock gates."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return {}
    sinks = {}
    pending = [(bterm.getNet(), False, False)]
    while pending:
        net, gated, inverted = pending.pop()
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            gate = GATE.match(master) and iterm.getMTerm().getName() == "CLK"
            following = output_net(inst)

            # Skip the tree builder's dummy loads, which drive nothing
            if (gate or TREE_CELL.match(master)) and following is None:
                continue
            if gate:
                pending.append((following, True, inverted))
            elif TREE_CELL.match(master):
                pending.append((following, gated, inverted != bool(INVERTER.match(master))))
            else:
                sinks[iterm] = (gated, inverted)
    return sinks


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def load(odb):
    tech = Tech()
    design = Design(tech)
    design.readDb(str(odb))
    return tech, design


def gated_flops(block):
    progress("tracing core_clk and pclk to their flip-flops")
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    clock_of = {}
    gated_of = {}
    for port in ("core_clk", "pclk"):
        for iterm, (gated, _) in clock_sinks(block, port).items():
            inst = iterm.getInst()
            if FLOP.match(inst.getMaster().getName()):
                clock_of[inst.getName()] = port
                gated_of[inst.getName()] = gated

    gated = [inst for inst in flops if gated_of.get(inst.getName(), False)]
    share = 100.0 * len(gated) / len(flops) if flops else 0.0
    for port in ("core_clk", "pclk"):
        on_port = [inst for inst in flops if clock_of.get(inst.getName()) == port]
        behind = sum(1 for inst in on_port if gated_of[inst.getName()])
        progress(f"{port}: {behind} of {len(on_port)} flip-flops behind a clock gate")
    progress(f"{len(flops) - len(clock_of)} flip-flops reached by neither clock port")

    # Free-running flip-flops by unit
    free = Counter(unit_of(inst.getName()) for inst in flops if not gated_of.get(inst.getName(), False))
    total = Counter(unit_of(inst.getName()) for inst in flops)
    for unit, count in free.most_common():
        progress(f"  {unit:<20} {count:6d} of {total[unit]:6d} flip-flops free-running")

    check(len(flops) > 0 and share >= GATED_MIN_PCT,
          f"gated_flop_pct {share:.2f}: {len(gated)} of {len(flops)} flip-flops behind a clock gate (at least {GATED_MIN_PCT:g})")


def cells_and_area(block):
    progress("counting cells and areas")
    dbu = block.getDbUnitsPerMicron()
    areas = Counter()
    slvt = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            areas["macro"] += area
        elif master.getType() == "CORE_WELLTAP":
            areas["tap"] += area
        elif master.getType() != "CORE_SPACER":
            areas["cell"] += area
            cells += 1
            slvt += "_SL" in master.getName()

    # SLVT share of placed cells, without fill, decap and taps
    share = 100.0 * slvt / cells if cells else 100.0
    check(cells > 0 and share <= SLVT_MAX_PCT, f"slvt_pct {share:.2f}: {slvt} of {cells} cells are SLVT (at most {SLVT_MAX_PCT:g})")

    # Utilization of cells, taps and macros over the core
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        check(False, "utilization_pct not measured: the database has no core area")
        return
    utilization = 100.0 * (areas["cell"] + areas["tap"] + areas["macro"]) / core_area
    progress(f"cell_area_um2 {areas['cell']:.1f}, tap area {areas['tap']:.1f} um2, macro area {areas['macro']:.1f} um2, "
             f"core {core_area:.1f} um2")
    progress(f"utilization_pct {utilization:.2f} (the plan starts at {PLAN_UTILIZATION_PCT:g})")


# Arrivals of a list of pins, each at the edge given beside it, in the Liberty's time unit
ARRIVAL_PROC = """
proc sink_arrivals {sinks} {
  set found {}
  foreach {name edge} $sinks {
    set pin [sta::find_pin $name]
    lappend found [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]
  }
  return $found
}
"""


def write_arrivals(args):
    """One corner in a session of its own: the early and late arrival of core_clk's rising edge at every sink."""
    variables = orfs_variables(args.orfs_vars)
    files = "WC_NLDM_LIB_FILES" if args.corner == "slow" else "BC_NLDM_LIB_FILES"
    tech = Tech()
    design = Design(tech)
    progress(f"{args.corner}: reading Liberty, the database and the SDC")
    for lib in variables[files].split() + variables["ADDITIONAL_LIBS"].split():
        design.evalTclString(f"read_liberty {lib}")
    design.evalTclString(f"read_db {args.odb}")
    design.evalTclString(f"set ::clock_tree_built 1; read_sdc {args.sdc}; set_propagated_clock [all_clocks]")

    # Parasitics
    if args.estimate:
        progress(f"{args.corner}: estimating parasitics from placement, clock wires on M5")
        design.evalTclString(f"source {variables['SET_RC_TCL']}; set_wire_rc -clock -layer M5; estimate_parasitics -placement")
    else:
        spef = args.spef_slow if args.corner == "slow" else args.spef_fast
        progress(f"{args.corner}: reading {spef}")
        design.evalTclString(f"read_spef {spef}")

    # Sinks and their arrivals
    block = design.getBlock()
    sinks = list(clock_sinks(block, "core_clk").items())
    progress(f"{args.corner}: timing {len(sinks)} sinks of core_clk")
    design.evalTclString(ARRIVAL_PROC)
    words = " ".join(f"{{{pin_name(iterm)}}} {'fall' if inverted else 'rise'}" for iterm, (_, inverted) in sinks)
    times = design.evalTclString(f"sink_arrivals {{{words}}}").split()
    with open(args.arrivals, "w", newline="") as out:
        table = csv.writer(out, delimiter="\t")
        table.writerow(["pin", "kind", "edge", "early", "late"])
        for index, (iterm, (_, inverted)) in enumerate(sinks):
            inst = iterm.getInst()
            kind = "macro" if inst.getMaster().isBlock() else "flop" if FLOP.match(inst.getMaster().getName()) else "other"
            table.writerow([pin_name(iterm), kind, "fall" if inverted else "rise", times[2 * index], times[2 * index + 1]])


def measure_skew(args, corner):
    arrivals = args.work / f"arrivals_{corner}.tsv"
    arrivals.unlink(missing_ok=True)
    command = ["openroad", "-python", "-exit", "-threads", str(args.threads), __file__, "--corner", corner,
               "--arrivals", str(arrivals), "--odb", str(args.odb), "--sdc", str(args.sdc), "--orfs-vars", str(args.orfs_vars)]
    command += ["--estimate"] if args.estimate else ["--spef-slow", str(args.spef_slow), "--spef-fast", str(args.spef_fast)]
    log = args.work / f"skew_{corner}.log"
    progress(f"{corner}: starting a timing session, log in {log}")

    # Show the session's own progress lines, and keep all of its output
    with open(log, "w") as kept:
        session = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in session.stdout:
            kept.write(line)
            if line.startswith("clock_targets:"):
                print(line, end="", flush=True)
        session.wait()
    if session.returncode != 0 or not arrivals.is_file():
        check(False, f"clock_skew_{corner}_ps not measured: the timing session failed, see {log}")
        return

    # Arrival midway between early and late, so that the SDC's 5% derates cancel out
    sinks = []
    spread = []
    with open(arrivals, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                early, late = float(row["early"]), float(row["late"])
            except ValueError:
                early, late = float("nan"), float("nan")
            sinks.append(((early + late) / 2, row["pin"], row["kind"]))
            spread.append((early, late))
    unclocked = [pin for arrival, pin, _ in sinks if not -1e6 < arrival < 1e6]
    if not sinks or unclocked:
        check(False, f"clock_skew_{corner}_ps not measured: {len(sinks)} sinks, {len(unclocked)} without a core_clk arrival "
              f"({', '.join(unclocked[:3])})")
        return
    sinks.sort()
    kinds = Counter(kind for _, _, kind in sinks)
    progress(f"{corner}: {len(sinks)} sinks ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    for label, (arrival, pin, kind) in (("earliest", sinks[0]), ("latest", sinks[-1])):
        progress(f"{corner}: {label} sink {pin} ({kind}) at {arrival:.1f} ps")
    for kind in sorted(kinds):
        times = [arrival for arrival, _, other in sinks if other == kind]
        progress(f"{corner}: {kind} sinks from {min(times):.1f} to {max(times):.1f} ps")
    derated = max(late for _, late in spread) - min(early for early, _ in spread)
    progress(f"{corner}: {derated:.1f} ps from the earliest early to the latest late arrival, with the derates")
    skew = sinks[-1][0] - sinks[0][0]
    check(skew <= SKEW_MAX_PS, f"clock_skew_{corner}_ps {skew:.1f}: core_clk arrivals at the {corner} corner (at most {SKEW_MAX_PS:g})")


def main():
    parser = argparse.ArgumentParser(description="Measure the clock gating, skew, SLVT and utilization targets of a KVPF layout")
    parser.add_argument("--odb", type=Path, default=PROJECT / "build/kvpf/final/kvpf.odb")
    parser.add_argument("--spef-slow", type=Path, default=PROJECT / "build/kvpf/views/kvpf.spef")
    parser.add_argument("--spef-fast", type=Path, default=PROJECT / "build/kvpf/views/kvpf.spef")
    parser.add_argument("--estimate", action="store_true", help="estimate parasitics from placement in place of the SPEF files")
    parser.add_argument("--sdc", type=Path, default=PROJECT / "constraints/kvpf_func.sdc")
    parser.add_argument("--orfs-vars", type=Path, default=PROJECT / "build/kvpf/orfs_vars.tcl")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/targets")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--corner", choices=["slow", "fast"], help=argparse.SUPPRESS)
    parser.add_argument("--arrivals", type=Path, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.corner:
        write_arrivals(args)
        return

    # Inputs
    inputs = [args.odb, args.sdc, args.orfs_vars] + ([] if args.estimate else [args.spef_slow, args.spef_fast])
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        check(False, f"cannot run: no file {', '.join(missing)}")
        sys.exit(1)
    args.work.mkdir(parents=True, exist_ok=True)
    progress(f"reading {args.odb}")
    tech, design = load(args.odb)
    block = design.getBlock()

    gated_flops(block)
    cells_and_area(block)
    if args.estimate:
        progress("note: parasitics are estimated from placement, not extracted")
    for corner in ("slow", "fast"):
        measure_skew(args, corner)

    if FAILURES:
        progress(f"FAILED, {len(FAILURES)} of the targets")
        sys.exit(1)
    progress("passed")


if __name__ == "__main__":
    main()
