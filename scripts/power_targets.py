# Idle and half-load power against full load

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

IDLE_MAX_PCT = 15.0
HALF_MAX_PCT = 60.0

# Bench run and the FIGURE lines that bound its power window
RUNS = {
    "workload": ("test=workload", "workload_from_ns", "workload_to_ns"),
    "idle": ("test=idle", "idle_from_ns", "idle_to_ns"),
    "half": ("test=half", "half_from_ns", "half_to_ns"),
    "workload_all": ("test=workload", "workload_all_from_ns", "workload_all_to_ns"),
}
FAILURES = []

# Pin activity lines of the power run, and the front end's gate enable register among them
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(.*)\}')
FRONT_ENABLE = re.compile(r"(.*(?:^|\.)u_gate_ctrl\.front_en(?:\$[^.]*|_reg[^.]*)?)\.(QN?)")


def check(ok, what):
    print(("ok    " if ok else "FAIL  ") + what, flush=True)
    if not ok:
        FAILURES.append(what)


def progress(text):
    print(f"power_targets: {text}", flush=True)


def run_signoff(args, name):
    run, start, end = RUNS[name]
    out = args.out / name
    command = ["signoff", "run", str(args.config), "--only", "power", "-j", str(args.jobs), "--out", str(out),
               "-D", f"power_run={run}", "-D", f"power_from={start}", "-D", f"power_to={end}"]
    progress(f"{name}: {' '.join(command)}")
    finished = subprocess.run(command)
    progress(f"{name}: signoff exited with {finished.returncode}")


def standard_cell_power(args, name):
    """Power of the run without the macros, in mW, or None where the report cannot give it."""
    run = RUNS[name][0]
    path = args.out / name / "report.json"
    if not path.is_file():
        check(False, f"{name}: no report at {path}")
        return None
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        check(False, f"{name}: {path} has no power check ({error!r})")
        return None

    # Keep to a passed power check of the asked run, with both figures
    if power.get("status") != "pass" or "power_mw" not in figures or "macro_power_mw" not in figures:
        failed = [f"{item.get('name')}: {item.get('text')}" for item in power.get("items", []) if item.get("status") != "pass"]
        check(False, f"{name}: the power check gave no figure ({power.get('status')}; {'; '.join(failed) or 'no item failed'})")
        return None
    items = {item.get("name"): item for item in power.get("items", [])}
    if f"on the run {run}," not in items.get("total", {}).get("text", ""):
        check(False, f"{name}: {path} is not a power report of the run {run}")
        return None
    progress(f"{name}: {items['total'].get('text')}")
    for note in power.get("notes", []):
        progress(f"{name}: note: {note}")
    cells = figures["power_mw"] - figures["macro_power_mw"]
    progress(f"{name}: {figures['power_mw']:.3f} mW in all, {figures['macro_power_mw']:.3f} mW in macros, "
             f"{cells:.3f} mW in standard cells over {figures.get('workload_ns', 0):.0f} ns")
    return cells


def window_ns(args, name):
    """Length of a run's power window, from a report that standard_cell_power has read."""
    return json.loads((args.out / name / "report.json").read_text())["figures"].get("workload_ns")


def front_open_share(args):
    """Share of the half-load window in which the front end's root gate is open, from its enable register."""
    path = args.out / "half" / "activity" / "activity.tcl"
    progress(f"half: front-end gate enable in {path}")
    if not path.is_file():
        check(False, f"half: no activity file at {path}")
        return None

    # Collect the duty of each output pin of the enable register
    duties = {}
    for line in path.read_text().splitlines():
        found = ACTIVITY.fullmatch(line.strip())
        if not found:
            continue
        pin = FRONT_ENABLE.fullmatch(re.sub(r"\\(.)", r"\1", found[1]))
        if not pin:
            continue
        values = found[2].split()
        try:
            duty = float(values[1]) if len(values) == 2 else None
        except ValueError:
            duty = None
        if duty is None or not 0.0 <= duty <= 1.0:
            check(False, f"half: activity of {pin[0]} unreadable in {path}: {line.strip()!r}")
            return None
        duties.setdefault(pin[1], {})[pin[2]] = duty

    # Take Q where it is present, else the complement of QN
    if len(duties) != 1:
        check(False, f"half: {len(duties)} front-end gate enable registers in {path} ({', '.join(sorted(duties)) or 'none'}), "
                     "expected one")
        return None
    register, pins = next(iter(duties.items()))
    pin = "Q" if "Q" in pins else "QN"
    share = pins[pin] if pin == "Q" else 1.0 - pins[pin]
    print(f"figure front_gate_open_half_pct {100.0 * share:.2f}: {register} {pin} at 1 for {100.0 * pins[pin]:.2f}% "
          "of the half-load window", flush=True)
    return share


def main():
    parser = argparse.ArgumentParser(description="Compare the idle and half-load power of KVPF with its full-load power")
    parser.add_argument("--config", type=Path, default=Path("signoff/kvpf.toml"))
    parser.add_argument("--out", type=Path, default=Path("build/power"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--reports-only", action="store_true", help="read the reports of earlier runs in place of running signoff")
    parser.add_argument("--whole-workload", action="store_true",
                        help="also take full load over the whole workload, the window of earlier runs, for comparison")
    args = parser.parse_args()

    # Power of each run
    names = ["workload", "idle", "half"] + (["workload_all"] if args.whole_workload else [])
    power = {}
    for name in names:
        if not args.reports_only:
            run_signoff(args, name)
        power[name] = standard_cell_power(args, name)

    # Ratios to full load
    full = power["workload"]
    if full is not None and full <= 0:
        check(False, f"workload: standard-cell power of {full:.3f} mW")
        full = None
    if full is not None:
        for name, key, limit in (("idle", "idle_power_pct", IDLE_MAX_PCT), ("half", "half_load_power_pct", HALF_MAX_PCT)):
            if power[name] is not None:
                share = 100.0 * power[name] / full
                check(share <= limit, f"{key} {share:.2f}: {power[name]:.3f} of {full:.3f} mW (at most {limit:g})")

    # Same ratios against the whole workload, not judged
    whole = power.get("workload_all")
    if args.whole_workload and whole is not None and whole <= 0:
        check(False, f"workload_all: standard-cell power of {whole:.3f} mW")
    elif args.whole_workload and whole is not None and full is not None and window_ns(args, "workload_all") == window_ns(args, "workload"):
        check(False, f"workload_all: its window of {window_ns(args, 'workload'):.0f} ns is the full-load window's")
    elif args.whole_workload and whole is not None:
        print(f"{'reference':<20}{'mW':>10}{'idle %':>10}{'half %':>10}", flush=True)
        for label, reference in (("full-load window", full), ("whole workload", whole)):
            if reference is None:
                continue
            ratios = [f"{100.0 * power[name] / reference:10.2f}" if power[name] is not None else f"{'-':>10}"
                      for name in ("idle", "half")]
            print(f"{label:<20}{reference:10.3f}{''.join(ratios)}", flush=True)

    # Front end's clock at half load, not judged
    front_open_share(args)

    if FAILURES:
        progress(f"FAILED, {len(FAILURES)} problems")
        sys.exit(1)
    progress("passed")


if __name__ == "__main__":
    main()
