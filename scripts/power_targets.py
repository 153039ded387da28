# Idle and half-load power against full load

import argparse
import json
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
}
FAILURES = []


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


def main():
    parser = argparse.ArgumentParser(description="Compare the idle and half-load power of KVPF with its full-load power")
    parser.add_argument("--config", type=Path, default=Path("signoff/kvpf.toml"))
    parser.add_argument("--out", type=Path, default=Path("build/power"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--reports-only", action="store_true", help="read the reports of earlier runs in place of running signoff")
    args = parser.parse_args()

    # Power of each run
    power = {}
    for name in RUNS:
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

    if FAILURES:
        progress(f"FAILED, {len(FAILURES)} problems")
        sys.exit(1)
    progress("passed")


if __name__ == "__main__":
    main()
