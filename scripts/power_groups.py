# Standard-cell power of the power runs by kind of clock cell and by unit
#
# Reads the per-instance table that `signoff run --only power` writes for
# each run of `make power_targets` (build/power/RUN/power/instances.tsv)
# and prints milliwatts per group, one column a run. A missing table or
# column stops the script with an error.

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

UNIT = re.compile(r"(u_issue\d|u_stage\.g_port\\?\[\d\\?\]|u_[a-z_]+)")


MACRO = "macros (pin switching, outside the total)"


def group(instance, cell):
    """Group of one instance: a kind of clock cell, or the unit of a cell."""
    if cell.startswith("fake"):
        return MACRO
    if instance.startswith("clock_pad"):
        return "clock: delay pads"
    if instance.startswith("clkload"):
        return "clock: dummy loads"
    if instance.startswith("clkbuf_leaf"):
        return "clock: leaf buffers"
    if instance.startswith("clkbuf"):
        return "clock: other tree buffers"
    if cell.startswith("ICG"):
        return "clock: gates"
    match = UNIT.match(instance)
    unit = match.group(1).replace("\\", "") if match else "(no hierarchy in the name)"
    if unit.startswith("u_stage.g_port"):
        unit = unit[len("u_stage."):]
    return unit


def read_run(path):
    totals = Counter()
    with path.open() as table:
        rows = csv.DictReader(table, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(rows.fieldnames or [])
        if missing:
            raise SystemExit(f"power_groups: {path} lacks the columns {sorted(missing)}")
        for row in rows:
            totals[group(row["instance"], row["cell"])] += float(row["total_w"]) * 1e3
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", type=Path, default=Path("build/power"))
    parser.add_argument("runs", nargs="*", default=["workload", "half", "idle"])
    args = parser.parse_args()
    tables = {}
    for run in args.runs:
        path = args.power / run / "power" / "instances.tsv"
        if not path.is_file():
            raise SystemExit(f"power_groups: no table {path}; run make power_targets first")
        tables[run] = read_run(path)
    groups = sorted({name for table in tables.values() for name in table},
                    key=lambda name: -tables[args.runs[0]].get(name, 0.0))
    print(f"{'group (mW)':44s}" + "".join(f"{run:>10s}" for run in args.runs))
    for name in groups:
        print(f"{name:44s}" + "".join(f"{tables[run].get(name, 0.0):10.3f}" for run in args.runs))
    print(f"{'standard cells':44s}"
          + "".join(f"{sum(tables[run].values()) - tables[run].get(MACRO, 0.0):10.3f}" for run in args.runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
