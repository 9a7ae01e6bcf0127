#!/usr/bin/env python3
"""Threshold-voltage mix, the Vt step's moves by endpoint class, and the leakage they add"""
import argparse
import collections
import gzip
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from period_classes import CLASSES, FIELDS, classify  # noqa: E402

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# Cells with no function, which the libraries give no leakage
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# Output pins of the buffers, inverters and gates that drive clock nets
DRIVERS = ("Y", "GCLK")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
LOG_FIELDS = ("stage", "flavor", "instance", "old", "new") + FIELDS[1:]


def report(message):
    print(f"vt_report: {message}", flush=True)


def fail(message):
    report(f"FAIL {message}")
    sys.exit(1)


def read_leakage(paths):
    """Mean leakage over the listed states of every cell, in nW"""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        if not unit or unit.group(1) not in ("pW", "nW"):
            fail(f"{path} gives no leakage unit in pW or nW")
        scale = 1e-3 if unit.group(1) == "pW" else 1.0
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            values = [float(value) for value in re.findall(
                r"leakage_power\s*\(\s*\)\s*\{[^{}]*?value\s*:\s*\"?([-0-9.eE+]+)", body)]
            single = re.search(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", body)
            if values:
                leakage[match.group(1)] = scale * sum(values) / len(values)
            elif single:
                leakage[match.group(1)] = scale * float(single.group(1))
    if not leakage:
        fail("no leakage read from the libraries")
    return leakage


def read_def(path):
    """Instances with their masters, and the instances that drive clock nets"""
    masters, clock_cells = {}, set()
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.extend(words)
            if not line.rstrip().endswith(";"):
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    masters[statement[1].replace("\\", "")] = statement[2]
                elif "CLOCK" in statement and "USE" in statement:
                    for index, word in enumerate(statement):
                        if word == "(" and statement[index + 1] != "PIN" and statement[index + 2] in DRIVERS:
                            clock_cells.add(statement[index + 1].replace("\\", ""))
            statement = []
    if not masters:
        fail(f"{path} has no components")
    return masters, clock_cells


def flavor_of(master):
    match = re.match(r"^(.*_ASAP7_75t)_(R|L|SL)$", master)
    return (match.group(1), match.group(2)) if match else (None, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--swaps", required=True, help="the Vt step's log")
    parser.add_argument("--lib", action="append", required=True, help="SS Liberty of every flavour")
    parser.add_argument("--budget-mw", type=float, required=True, help="largest leakage added above RVT")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="largest SLVT share of instances, percent")
    args = parser.parse_args()

    leakage = read_leakage(args.lib)
    masters, clock_cells = read_def(args.layout)
    report(f"{args.layout}: {len(masters)} instances, {len(clock_cells)} driving clock nets")

    # Vt mix of the standard cells, with the leakage above the same cells in RVT
    mix = collections.Counter()
    added = collections.defaultdict(float)
    total = 0.0
    sequential = collections.Counter()
    clock_fast = []
    for instance, master in masters.items():
        base, flavor = flavor_of(master)
        if flavor is None or PHYSICAL.match(master):
            continue
        mix[flavor] += 1
        if master not in leakage or f"{base}_R" not in leakage:
            fail(f"no leakage for {master} or its RVT twin")
        total += leakage[master]
        added[flavor] += leakage[master] - leakage[f"{base}_R"]
        if SEQUENTIAL.match(master):
            sequential[flavor] += 1
        if flavor != "R" and instance in clock_cells:
            clock_fast.append(f"{instance} ({master})")
    cells = sum(mix.values())
    for flavor in ("R", "L", "SL"):
        report(f"{FLAVORS[flavor]:4s} {mix[flavor]:6d} cells ({100.0 * mix[flavor] / cells:5.2f}%), "
               f"{sequential[flavor]} sequential, leakage added above RVT {added[flavor] / 1e6:.4f} mW")
    leakage_added = (added["L"] + added["SL"]) / 1e6
    report(f"standard-cell leakage at SS {total / 1e6:.4f} mW, of which {leakage_added:.4f} mW above RVT "
           f"(budget {args.budget_mw:g} mW)")

    # Moves of the Vt step by stage, flavour and endpoint class, counted where they stand in the layout
    moves = collections.Counter()
    stages = collections.Counter()
    with open(args.swaps) as log:
        for number, line in enumerate(log, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(LOG_FIELDS):
                fail(f"{args.swaps} line {number} unparsed: {line.strip()}")
            fields = dict(zip(LOG_FIELDS, words))
            if masters.get(fields["instance"]) != fields["new"]:
                continue
            fields["slack"] = float(fields["slack"])
            stages[(fields["stage"], fields["flavor"])] += 1
            moves[(classify(fields), fields["flavor"])] += 1
    for (stage, flavor), count in sorted(stages.items()):
        report(f"step {stage} {flavor}: {count} cells standing")
    for name, _ in CLASSES:
        if moves[(name, "lvt")] or moves[(name, "slvt")]:
            report(f"  {name:44s} LVT {moves[(name, 'lvt')]:6d}  SLVT {moves[(name, 'slvt')]:6d}")

    # Judge the bars
    status = 0
    share = 100.0 * mix["SL"] / cells
    if share > args.slvt_limit:
        report(f"FAIL SLVT is {share:.2f}% of the cells, above {args.slvt_limit:g}%")
        status = 1
    if sequential["SL"]:
        report(f"FAIL {sequential['SL']} sequential cells are SLVT")
        status = 1
    if clock_fast:
        report(f"FAIL {len(clock_fast)} cells that drive clock nets are not RVT: {', '.join(clock_fast[:5])}")
        status = 1
    if leakage_added > args.budget_mw:
        report(f"FAIL leakage added {leakage_added:.4f} mW is above the budget of {args.budget_mw:g} mW")
        status = 1
    report("PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
