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
SCAN_PINS = ("SE", "SI")

# Logic added since RTL freeze, by group: instance and kept net names that seed it
# The memory collars of release 2.0 are the read data choice on the kept nets and the observe flip-flops. The
# self-test of release 2.1 is its controller and the checker's flip-flops in each memory wrapper.
ADDED = (
    ("memory collars", ["u_bank*.u_*_ram*.observe[*]*"], ["u_bank*.u_*_ram*.collar_read_data[*]"]),
    ("memory self-test", ["u_memory_bist.*", "u_bank*.u_*_ram*.check_valid*", "u_bank*.u_*_ram*.check_expect*",
                          "u_bank*.u_*_ram*.mismatch*"], []),
)


class ReadError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="ascii") as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")


# LEF macros and the direction of their pins
def read_lef(path, masters, directions):
    text = read_text(path)
    found = 0
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, flags=re.M)
        if not size or not kind:
            raise ReadError(f"{path}: macro {name} has no SIZE or CLASS")
        masters[name] = (float(size.group(1)) * float(size.group(2)), " ".join(kind.group(1).split()))
        directions[name] = {}
        for pin, pin_text in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_text, flags=re.M)
            if direction:
                directions[name][pin] = direction.group(1).upper()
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
    components = {}
    for statement in statements:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ReadError(f"{path}: cannot parse component '{statement[:80]}'")
        components[plain(fields[1])] = fields[2]

    # Connections of each net, without its wiring
    match = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS\b", text, flags=re.S | re.M)
    if not match:
        raise ReadError(f"{path}: no complete NETS section")
    nets = {}
    for statement in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", match.group(2), flags=re.S | re.M):
        head = statement.group(2).split(" + ", 1)[0]
        nets[plain(statement.group(1))] = [(plain(instance), pin)
                                           for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if len(nets) != int(match.group(1)):
        raise ReadError(f"{path}: NETS declares {match.group(1)} and holds {len(nets)}")
    return scale, rows, components, nets


def plain(name):
    return name.replace("\\", "")


def pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")) + r"\Z")


# Cells added since RTL freeze, from the cells and nets that name them, then every cell whose outputs load only
# added cells. The scan enable and scan input pins are not followed, because the chains reach every flip-flop.
def added_cells(groups, components, nets, masters, directions):
    drivers = {}
    loads = collections.defaultdict(set)
    inputs = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN" or instance not in components:
                continue
            direction = directions.get(components[instance], {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = instance
            elif direction == "INPUT":
                loads[instance].add(net)
                inputs[instance].append((pin, net))
    driven = collections.defaultdict(set)
    for net, instance in drivers.items():
        driven[instance].add(net)
    readers = collections.defaultdict(set)
    for instance, read in loads.items():
        for net in read:
            readers[net].add(instance)

    owner = {}
    for name, cells, kept in groups:
        cell_patterns = [pattern(text) for text in cells]
        net_patterns = [pattern(text) for text in kept]
        for instance in components:
            if instance not in owner and any(item.match(instance) for item in cell_patterns):
                owner[instance] = name
        for net, instance in drivers.items():
            if instance not in owner and any(item.match(net) for item in net_patterns):
                owner[instance] = name

    def logic(instance):
        kind = masters[components[instance]][1]
        return not kind.startswith(("BLOCK", "RING", "PAD")) and kind.split()[0] not in PHYSICAL_CLASSES

    work = [instance for instance in owner if logic(instance)]
    while work:
        instance = work.pop()
        for pin, net in inputs[instance]:
            if pin in SCAN_PINS:
                continue
            source = drivers.get(net)
            if source is None or source in owner or not logic(source):
                continue
            fed = set().union(*(readers[out] for out in driven[source]))
            if fed and all(cell in owner for cell in fed):
                owner[source] = owner[instance]
                work.append(source)
    return {instance: name for instance, name in owner.items() if logic(instance)}


# Cell area and count added since RTL freeze in a DEF, for other checks that judge utilization
def added_since_freeze(def_path, lef_files):
    masters = {}
    directions = {}
    for path in lef_files:
        read_lef(path, masters, directions)
    _, _, components, nets = read_def(def_path)
    missing = sorted({master for master in components.values() if master not in masters})
    if missing:
        raise ReadError(f"no LEF macro for {', '.join(missing)}")
    owner = added_cells(ADDED, components, nets, masters, directions)
    return sum(masters[components[instance]][0] for instance in owner), len(owner)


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
    parser.add_argument("--target", type=float, help="utilization at RTL freeze in percent")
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
        directions = {}
        sites = {}
        for path in lef_files:
            read_sites(path, sites)
            count = read_lef(path, masters, directions)
            print(f"utilization: {count:4d} masters from {path}", flush=True)

        scale, rows, components, nets = read_def(arguments.def_file)
        counts = collections.Counter(components.values())
        print(f"utilization: {len(components)} components of {len(counts)} masters and {len(nets)} nets in "
              f"{arguments.def_file}", flush=True)

        missing = sorted(name for name in counts if name not in masters)
        if missing:
            raise ReadError(f"no LEF macro for {', '.join(missing)}")

        left, bottom, right, top = core_box(rows, sites, scale)
        owner = added_cells(ADDED, components, nets, masters, directions)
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

    # State the growth since RTL freeze by group, in the fixed outline
    print("  added since RTL freeze     cells        um2   points", flush=True)
    added_area = 0.0
    for name, _, _ in ADDED:
        members = [instance for instance, group in owner.items() if group == name]
        area = sum(masters[components[instance]][0] for instance in members)
        added_area += area
        print(f"    {name:20s} {len(members):9d} {area:10.1f} {100.0 * area / core_area:8.2f}", flush=True)
    print(f"    {'all':20s} {len(owner):9d} {added_area:10.1f} {100.0 * added_area / core_area:8.2f}", flush=True)
    frozen = 100.0 * (cell_area + macro_area - added_area) / core_area
    print(f"  utilization without them {frozen:.2f} %", flush=True)

    if arguments.target is None:
        print("utilization: PASS (no target given)", flush=True)
        return 0
    passed = abs(frozen - arguments.target) <= arguments.tolerance
    print(f"utilization: {'PASS' if passed else 'FAIL'} {frozen:.2f} % without the added cells against "
          f"{arguments.target:g} +/- {arguments.tolerance:g} %", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
