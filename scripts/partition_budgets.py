#!/usr/bin/env python3
"""Partition port budgets against the figures that flat timing measured at each instance.

The budgets are read from the partition's SDC and the figures from the
budgets.csv that scripts/flat_timing.py writes. Every group of every instance
must lie inside its budget at every corner of every mode, and every input's
transition inside the limit of its corner.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

GROUPS = {
    "features": "feature_input",
    "reset": "reset_input",
    "scan_in": "scan_input",
    "results": "result_output",
    "scan_out": "scan_output",
}
INSTANCES = ["u_forest0", "u_forest1", "u_forest2", "u_forest3"]
CORNERS = ["ss", "ff"]
MODES = {"func": "constraints/rse_forest.func.sdc", "shift": "constraints/rse_forest.shift.sdc"}
INPUT_GROUPS = ["features", "reset", "scan_in"]


class Failure(Exception):
    pass


def read_budgets(sdc, period):
    text = Path(sdc).read_text()
    budgets = {}
    for name in GROUPS.values():
        for side in ("max", "min"):
            key = f"{name}_{side}"
            match = re.search(rf"^set {key} +(\S.*)$", text, re.MULTILINE)
            if not match:
                raise Failure(f"no {key} in {sdc}")
            value = match.group(1).strip()
            scaled = re.fullmatch(r"\[expr \{([0-9.]+) \* \$clock_period\}\]", value)
            if scaled:
                budgets[key] = float(scaled.group(1)) * period
            elif re.fullmatch(r"-?[0-9.]+", value):
                budgets[key] = float(value)
            else:
                raise Failure(f"cannot read {key} = {value} in {sdc}")
    return budgets


def read_period(sdc):
    match = re.search(r"^create_clock -name clk -period ([0-9.]+)", Path(sdc).read_text(), re.MULTILINE)
    if not match:
        raise Failure(f"no clk period in {sdc}")
    return float(match.group(1))


def read_figures(table):
    figures = {}
    with open(table) as source:
        for row in csv.DictReader(source):
            key = (row["mode"], row["corner"], row["instance"], row["group"])
            if key in figures:
                raise Failure(f"{table} repeats {' '.join(key)}")
            figures[key] = (float(row["late_ps"]), float(row["early_ps"]), float(row["transition_ps"]),
                            row["transition_pin"])
    missing = [" ".join(key) for key in ((mode, corner, instance, group) for mode in MODES for corner in CORNERS
               for instance in INSTANCES for group in GROUPS) if key not in figures]
    if missing:
        raise Failure(f"{table} has no figure for {', '.join(missing[:4])}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--figures", required=True, help="budgets.csv of a flat timing run")
    parser.add_argument("--budgets", default="constraints/rse_forest.common.sdc")
    parser.add_argument("--transition", nargs=2, type=float, required=True, metavar=("SS", "FF"),
                        help="largest transition at a partition input, in ps")
    args = parser.parse_args()
    limits = dict(zip(CORNERS, args.transition))
    try:
        budgets = {mode: read_budgets(args.budgets, read_period(sdc)) for mode, sdc in MODES.items()}
        figures = read_figures(args.figures)
    except (Failure, OSError, KeyError, ValueError) as problem:
        print(f"partition budgets: FAIL: {problem}")
        return 1

    failures = []
    for mode in MODES:
        print(f"partition port budgets in {mode}, in ps, worst of SS and FF ({args.figures})")
        print(f"{'group':<10} {'budget':>14}  " + "  ".join(f"{instance:>16}" for instance in INSTANCES))
        for group, name in GROUPS.items():
            high, low = budgets[mode][f"{name}_max"], budgets[mode][f"{name}_min"]
            late_cells = []
            early_cells = []
            for instance in INSTANCES:
                late = max(figures[(mode, corner, instance, group)][0] for corner in CORNERS)
                early = min(figures[(mode, corner, instance, group)][1] for corner in CORNERS)
                late_cells.append(f"{late:7.1f} ({high - late:+6.1f})")
                early_cells.append(f"{early:7.1f} ({early - low:+6.1f})")
                if late > high:
                    failures.append(f"{mode} {instance} {group} latest {late:.1f} ps above {high:.1f} ps")
                if early < low:
                    failures.append(f"{mode} {instance} {group} earliest {early:.1f} ps below {low:.1f} ps")
            print(f"{group:<10} {'max ' + format(high, '.1f'):>14}  " + "  ".join(f"{cell:>16}" for cell in late_cells))
            print(f"{'':<10} {'min ' + format(low, '.1f'):>14}  " + "  ".join(f"{cell:>16}" for cell in early_cells))
        print("each cell: figure (margin to the budget)")
        print()

    print(f"transition at the partition inputs, in ps, against {limits['ss']:.1f} at SS and {limits['ff']:.1f} at FF")
    print(f"{'group':<10} {'corner':>6}  " + "  ".join(f"{instance:>16}" for instance in INSTANCES))
    for group in INPUT_GROUPS:
        for corner in CORNERS:
            cells = []
            for instance in INSTANCES:
                value, pin = max(figures[(mode, corner, instance, group)][2:] for mode in MODES)
                cells.append(f"{value:7.1f} ({limits[corner] - value:+6.1f})")
                if value > limits[corner]:
                    failures.append(f"{pin} transition {value:.1f} ps above {limits[corner]:.1f} ps at {corner.upper()}")
            print(f"{group:<10} {corner.upper():>6}  " + "  ".join(f"{cell:>16}" for cell in cells))
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"partition budgets: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
