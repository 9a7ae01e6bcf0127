#!/usr/bin/env python3
# Utilization of a placed DEF

import argparse
import collections
import os
import re
import sys

PLATFORM_LEFS = (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_SRAM_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
)
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")


class ReadError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="ascii") as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")


# LEF macros
def read_lef(path, masters):
    text = read_text(path)
    found = 0
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, flags=re.M)
        if not size or not kind:
            raise ReadError(f"{path}: macro {name} has no SIZE or CLASS")
        masters[name] = (float(size.group(1)) * float(size.group(2)), " ".join(kind.group(1).split()))
        found += 1
    declared = len(re.findall(r"^\s*MACRO\s+\S+\s*$", text, flags=re.M))
    if declared != found:
        raise ReadError(f"{path}: {declared} MACRO statements, {found} complete")
    return found


# DEF rows and components
def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    rows = re.findall(
        r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
        text, flags=re.M)
    if not rows or len(rows) != len(re.findall(r"^\s*ROW\s", text, flags=re.M)):
        raise ReadError(f"{path}: no ROW statement, or one without DO and STEP")

    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, flags=re.S | re.M)
    if not match:
        raise ReadError(f"{path}: no complete COMPONENTS section")
    statements = [item.strip() for item in match.group(2).split(";") if item.strip()]
    if len(statements) != int(match.group(1)):
        raise ReadError(f"{path}: COMPONENTS declares {match.group(1)} and holds {len(statements)}")
    counts = collections.Counter()
    for statement in statements:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ReadError(f"{path}: cannot parse component '{statement[:80]}'")
        counts[fields[2]] += 1
    return scale, rows, counts


def core_box(rows, sites, scale):
    # Take the core as the box around every row, which is how the placer defines it
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            raise ReadError(f"site {site} is in no LEF file given")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        columns, lines = int(columns), int(lines)
        span_x = (columns - 1) * int(step_x) / scale + width if columns > 1 else width
        span_y = (lines - 1) * int(step_y) / scale + height if lines > 1 else height
        left, bottom = min(left, x), min(bottom, y)
        right, top = max(right, x + span_x), max(top, y + span_y)
    return left, bottom, right, top


def read_sites(path, sites):
    for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", read_text(path), flags=re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if not size:
            raise ReadError(f"{path}: site {match.group(1)} has no SIZE")
        sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))


def main():
    parser = argparse.ArgumentParser(description="Utilization of a DEF: (cell area + macro area) / core area.")
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file of cells or macros (default: the ASAP7 platform's and the two memories')")
    parser.add_argument("--target", type=float, help="target utilization in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target, in percent")
    arguments = parser.parse_args()

    try:
        # Find the platform LEF files
        lef_files = arguments.lef
        if not lef_files:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise ReadError("FLOW_HOME is not set: give the LEF files with --lef")
            lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
            lef_files = [os.path.join(lef_dir, name) for name in PLATFORM_LEFS]

        # Read the masters and row sites
        masters = {}
        sites = {}
        for path in lef_files:
            read_sites(path, sites)
            count = read_lef(path, masters)
            print(f"utilization: {count:4d} masters from {path}", flush=True)

        scale, rows, counts = read_def(arguments.def_file)
        print(f"utilization: {sum(counts.values())} components of {len(counts)} masters in {arguments.def_file}",
              flush=True)

        missing = sorted(name for name in counts if name not in masters)
        if missing:
            raise ReadError(f"no LEF macro for {', '.join(missing)}")

        left, bottom, right, top = core_box(rows, sites, scale)
    except ReadError as error:
        print(f"utilization: ERROR {error}", flush=True)
        print("utilization: FAIL", flush=True)
        return 2

    # Sum the areas
    # Fill, tap and decap cells (LEF classes CORE SPACER and CORE WELLTAP) are left
    # out of the cell area because they hold no logic. The sign-off placement figure
    # counts taps, so it reads slightly higher than this one.
    cell_area = macro_area = physical_area = 0.0
    cells = macros = physical = 0
    for name, count in counts.items():
        area, kind = masters[name]
        if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
            macro_area += area * count
            macros += count
        elif kind in PHYSICAL_CLASSES or kind.split()[0] in PHYSICAL_CLASSES:
            physical_area += area * count
            physical += count
        else:
            cell_area += area * count
            cells += count
    core_area = (right - left) * (top - bottom)
    utilization = 100.0 * (cell_area + macro_area) / core_area

    print(f"  core        {right - left:9.3f} x {top - bottom:.3f} um = {core_area:11.1f} um2", flush=True)
    print(f"  cells       {cells:9d} instances     {cell_area:11.1f} um2", flush=True)
    print(f"  macros      {macros:9d} instances     {macro_area:11.1f} um2", flush=True)
    print(f"  fill, tap and decap {physical:9d}     {physical_area:11.1f} um2 (not counted)", flush=True)
    print(f"  utilization {utilization:.2f} %", flush=True)

    if arguments.target is None:
        print("utilization: PASS (no target given)", flush=True)
        return 0
    distance = abs(utilization - arguments.target)
    passed = distance <= arguments.tolerance
    print(f"utilization: {'PASS' if passed else 'FAIL'} {utilization:.2f} % against "
          f"{arguments.target:g} +/- {arguments.tolerance:g} %", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
