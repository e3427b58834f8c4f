#!/usr/bin/env python3
"""Counts the standard cells of each level by threshold-voltage flavour and
fails where the SLVT share is above the limit.

Each level is given as NAME=FILE, a database (.odb) or a gate-level netlist. A
level that places another given level, as the top places the partition, is
also counted whole, with the other level's cells once for every instance.
"""

import argparse
import collections
import os
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Level:
    def __init__(self):
        self.cells = collections.Counter()
        self.instances = collections.Counter()


def count_database(path):
    import odb

    # a file that is not a database aborts openroad, which still fails the check
    if not os.access(path, os.R_OK):
        raise OSError(f"cannot read database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise OSError(f"cannot read database {path}")
    level = Level()
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            level.instances[name] += 1
        elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or PHYSICAL.match(name):
            continue
        else:
            match = CELL.search(name)
            level.cells[match.group(1) if match else "other"] += 1
    return level


def count_netlist(path, top):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = modules.setdefault(re.split(r"[\s(;]", line.strip()[7:].strip())[0], [])
                continue
            if words[0] == "endmodule":
                current = None
                continue
            match = INSTANCE.match(line)
            if current is not None and match and match.group(1) not in KEYWORDS:
                current.append(match.group(1))
    if not modules:
        raise OSError(f"no module in netlist {path}")
    if top not in modules:
        instantiated = {kind for kinds in modules.values() for kind in kinds}
        roots = [name for name in modules if name not in instantiated]
        if len(roots) != 1:
            raise OSError(f"{path}: no module {top} and no single top module")
        top = roots[0]

    # submodules are flattened, with a count per instance
    totals = {}

    def flatten(name):
        if name in totals:
            return totals[name]
        level = Level()
        for kind in modules[name]:
            if kind in modules:
                inner = flatten(kind)
                level.cells.update(inner.cells)
                level.instances.update(inner.instances)
            elif PHYSICAL.match(kind):
                continue
            elif CELL.search(kind):
                level.cells[CELL.search(kind).group(1)] += 1
            else:
                level.instances[kind] += 1
        totals[name] = level
        return level

    return flatten(top)


def shares(cells):
    total = sum(cells.values())
    return total, {flavour: 100.0 * cells[flavour] / total if total else 0.0 for flavour in FLAVOURS}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="+", metavar="NAME=FILE")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    inputs = []
    for item in args.levels:
        name, _, path = item.partition("=")
        if not name or not path:
            parser.error(f"{item}: expected NAME=FILE")
        inputs.append((name, path))

    # odb is only importable inside openroad, so a database is read by running
    # this script again under openroad's Python
    if any(path.endswith(".odb") for _, path in inputs):
        try:
            import odb  # noqa: F401
        except ImportError:
            os.execvp("openroad", ["openroad", "-exit", "-no_init", "-threads", "1", "-no_splash",
                                   "-python", os.path.abspath(__file__)] + sys.argv[1:])

    failures = []
    levels = {}
    for name, path in inputs:
        try:
            if path.endswith(".odb"):
                levels[name] = count_database(path)
            else:
                levels[name] = count_netlist(path, name)
        except (OSError, UnicodeDecodeError) as error:
            failures.append(f"{name}: {error}")
            continue
        if not sum(levels[name].cells.values()):
            failures.append(f"{name}: no standard cells in {path}")

    rows = []
    for name, level in levels.items():
        rows.append((name, level.cells, ""))
        placed = {other: level.instances[other] for other in levels if other != name and level.instances[other]}
        if placed:
            whole = collections.Counter(level.cells)
            for other, copies in placed.items():
                for flavour, count in levels[other].cells.items():
                    whole[flavour] += copies * count
            parts = " + ".join(f"{copies} x {other}" for other, copies in placed.items())
            rows.append((f"{name} whole", whole, f"{name} + {parts}"))

    print(f"{'level':<20} {'cells':>8}" + "".join(f" {label:>15}" for label in FLAVOURS.values()))
    for name, cells, note in rows:
        total, share = shares(cells)
        line = f"{name:<20} {total:>8}"
        line += "".join(f" {cells[flavour]:>7} {share[flavour]:5.1f}%" for flavour in FLAVOURS)
        if cells["other"]:
            line += f"  other {cells['other']}"
        print(line + (f"  ({note})" if note else ""))
        if total and share["SL"] > args.limit:
            failures.append(f"{name}: SLVT {share['SL']:.1f}% of {total} cells, above {args.limit:g}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"vt share: {'FAIL' if failures else 'PASS'} (SLVT at most {args.limit:g}% at every level)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
