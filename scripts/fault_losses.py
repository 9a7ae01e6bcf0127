#!/usr/bin/env python3
"""Stuck-at losses by cause and by unit, from the grader's fault list."""

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fault_model as fm  # noqa: E402

COLUMNS = ("site", "stuck", "class", "reason", "representative", "unit", "spare", "pattern", "subclass")


def report(message):
    print(f"fault_losses: {message}", flush=True)


def where(site, masters, cells):
    """The kind of place a fault sits on: memory pin, scan flip-flop pin, clock gate pin, port or logic."""
    if "/" not in site:
        return "port"
    instance, _, pin = site.rpartition("/")
    master = masters.get(instance)
    if master is None:
        raise ValueError(f"site {site}: instance not in the netlist")
    cell = cells.get(master)
    kind = cell.kind() if cell else ("macro" if master.startswith("fake") else "logic")
    pin = pin.split("[", 1)[0]
    if kind == "macro":
        return "memory input" if cell and pin in cell.inputs else "memory output"
    if kind == "flop":
        return f"scan flop {pin}"
    if kind == "clock_gate":
        return f"clock gate {pin}"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults", help="faults_CASE.tsv of the grader")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", default=None)
    parser.add_argument("--threshold", type=float, default=0.2, help="percent of all faults that names a cause")
    args = parser.parse_args()

    report(f"reading {args.netlist}")
    netlist = fm.Netlist(args.netlist)
    masters = {name: master for master, name, _ in netlist.instances}
    liberty_dir = args.liberty_dir or str(pathlib.Path(__import__("os").environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                          / "platforms/asap7/lib/NLDM")
    cells = fm.read_liberty(fm.liberty_files(liberty_dir), wanted=set(masters.values()))

    report(f"reading {args.faults}")
    lines = pathlib.Path(args.faults).read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        report("FAIL the fault list has no header of the grader's columns")
        return 1
    causes = collections.Counter()
    implied = collections.Counter()
    self_test = collections.Counter()
    units = collections.Counter()
    unit_totals = collections.Counter()
    total = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            report(f"FAIL line {number} has {len(fields)} fields")
            return 1
        site, stuck, klass, reason, _, unit, spare, _, subclass = fields
        if klass not in ("DT", "DB", "UT", "AU", "ND"):
            report(f"FAIL line {number}: unknown class {klass}")
            return 1
        if subclass not in (("DS", "DI") if klass == "DT" else ("-",)):
            report(f"FAIL line {number}: subclass {subclass} with class {klass}")
            return 1
        total += 1
        unit_totals[unit] += 1
        if subclass == "DI":
            implied[where(site, masters, cells)] += 1
        if klass == "DB":
            self_test[(reason, where(site, masters, cells))] += 1
        if klass in ("DT", "DB"):
            continue
        place = "free spare" if spare == "free" else where(site, masters, cells)
        causes[(klass, reason, place)] += 1
        units[(unit, klass, reason)] += 1
    if total == 0:
        report("FAIL the fault list is empty")
        return 1

    lost = sum(causes.values())
    print(f"\n{total} faults, {lost} not detected ({100.0 * lost / total:.2f}%)\n")
    print(f"{'class':5} {'reason':10} {'where':22} {'faults':>8} {'share':>7}")
    for (klass, reason, place), count in sorted(causes.items(), key=lambda item: -item[1]):
        mark = " *" if 100.0 * count / total > args.threshold else ""
        print(f"{klass:5} {reason:10} {place:22} {count:8d} {100.0 * count / total:6.2f}%{mark}")
    print(f"\n* more than {args.threshold}% of all faults\n")

    # Detected by implication, counted as detected above
    credited = sum(implied.values())
    print(f"{credited} faults detected by implication (DI, {100.0 * credited / total:.2f}%), included in DT\n")
    if credited:
        print(f"{'where':22} {'faults':>8} {'share':>7}")
        for place, count in sorted(implied.items(), key=lambda item: -item[1]):
            print(f"{place:22} {count:8d} {100.0 * count / total:6.2f}%")
        print()
    # Detected by the memory self-test, counted apart from DT
    tested = sum(self_test.values())
    if tested:
        print(f"{tested} faults detected by the memory self-test (DB, {100.0 * tested / total:.2f}%), not included "
              f"in DT nor in the losses above\n")
        print(f"{'reason':10} {'where':22} {'faults':>8} {'share':>7}")
        for (reason, place), count in sorted(self_test.items(), key=lambda item: -item[1]):
            print(f"{reason:10} {place:22} {count:8d} {100.0 * count / total:6.2f}%")
        print()
    print(f"{'unit':22} {'class':5} {'reason':10} {'faults':>8} {'of unit':>8}")
    for (unit, klass, reason), count in sorted(units.items(), key=lambda item: -item[1]):
        if 100.0 * count / total > args.threshold / 4:
            print(f"{unit:22} {klass:5} {reason:10} {count:8d} {100.0 * count / unit_totals[unit]:7.2f}%")
    report(f"done: {len(causes)} causes, {sum(1 for c in causes.values() if 100.0 * c / total > args.threshold)} "
           f"above {args.threshold}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
