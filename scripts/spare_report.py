#!/usr/bin/env python3
# Spare cell report

import argparse
import collections
import glob
import gzip
import json
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "config.mk")

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_c(\d{2,})_([A-Za-z0-9]\w*)$")
CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
SPARE_FLAVOURS = ("R", "L", "SL")
LIBRARY_FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
LIBRARY_FLAVOUR = re.compile(r"_(RVT|LVT|SLVT|SRAM)_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAPx)")
FLOP = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^BUFx(\d+)")
STRONG_BUFFER_DRIVE = 4
FUNCTIONS = (
    ("inverter", re.compile(r"^INVx")),
    ("NAND2", re.compile(r"^NAND2x")),
    ("NOR2", re.compile(r"^NOR2x")),
    ("AOI22", re.compile(r"^AOI22x")),
    ("OAI22", re.compile(r"^OAI22x")),
    ("XOR2 or XNOR2", re.compile(r"^X(N)?OR2x")),
    ("buffer x4 or stronger", None),
    ("flip-flop", FLOP),
    ("tie cell", TIE),
)
SCAN_PINS = ("SE", "SI")
SCAN_INPUT = "SI"
SCAN_OUT_GATE = re.compile(r"^scan_out_gate_\d+$")
SCAN_OUT_PORT = re.compile(r"^scan_out(\[\d+\])?$")
CHAIN_CELL = re.compile(r"^(BUF|INV)x")
POWER_UNITS = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}
ROTATED = ("W", "E", "FW", "FE")

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
UNPLACED = re.compile(r"\+\s*UNPLACED\b")
PIN_DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\S+)")
NET_OPTION = re.compile(r"(?:^|\s)\+(?!\s*SYNTHESIZED\b)\s")
LIBERTY_ITEM = re.compile(
    r'^[ \t]*(cell|pin|pg_pin|bus|bundle|leakage_power|leakage_power_unit|cell_leakage_power|direction|value|when)'
    r'[ \t]*[(:][ \t]*"?([^";)\n]*)', re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", encoding="ascii", errors="strict")
        return open(path, encoding="ascii", errors="strict")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")


# Read the flow settings
def read_settings(path):
    settings = {}
    try:
        with open(path, encoding="ascii") as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                match = re.match(r"^(?:export\s+)?([A-Z0-9_]+)\s*(\+?=|\?=|:=)\s*(.*)$", line)
                if match:
                    name, operator, value = match.groups()
                    if operator == "+=" and name in settings:
                        settings[name] += " " + value
                    else:
                        settings[name] = value
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read settings {path}: {error}")
    return settings


def halo_from(value, name, path):
    try:
        return float(value)
    except (TypeError, ValueError):
        raise ReadError(f"settings {path} give no number for {name} ({value!r})")


# Read class, size and pins of the LEF masters
def read_lefs(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise ReadError(f"no LEF files in {lef_dir}")
    masters = {}
    for path in paths:
        master = None
        pin = None
        try:
            with open_text(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    keyword = words[0]
                    if keyword == "MACRO" and len(words) > 1:
                        master = {"class": None, "size": None, "pins": {}, "power": set()}
                        masters.setdefault(words[1], master)
                        name = words[1]
                    elif master is None:
                        continue
                    elif keyword == "CLASS" and master["class"] is None:
                        master["class"] = " ".join(words[1:]).rstrip(";").strip()
                    elif keyword == "SIZE" and len(words) >= 4 and pin is None:
                        master["size"] = (float(words[1]), float(words[3]))
                    elif keyword == "PIN" and len(words) > 1:
                        pin = words[1]
                        master["pins"][pin] = None
                    elif keyword == "DIRECTION" and pin is not None:
                        master["pins"][pin] = words[1].rstrip(";").lower()
                    elif keyword == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                        master["power"].add(pin)
                    elif keyword == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == name:
                            if master["size"] is None or master["class"] is None:
                                raise ReadError(f"{path}: macro {name} has no SIZE or CLASS")
                            master = None
                            pin = None
        except (UnicodeDecodeError, ValueError, IndexError) as error:
            raise ReadError(f"cannot parse {path}: {error}")
        if master is not None:
            raise ReadError(f"{path}: macro {name} has no END")
    return masters, len(paths)


# Read leakage and pin directions of the SS Liberty cells
def read_liberty(lib_dir, flavours):
    paths = sorted(glob.glob(os.path.join(lib_dir, "*_SS_*.lib")) + glob.glob(os.path.join(lib_dir, "*_SS_*.lib.gz")))
    if not paths:
        raise ReadError(f"no SS Liberty files (*_SS_*.lib, *_SS_*.lib.gz) in {lib_dir}")

    # Skip the libraries of flavours that the design does not use, since reading them takes most of the run
    wanted = {LIBRARY_FLAVOURS[flavour] for flavour in flavours}
    paths = [path for path in paths if LIBRARY_FLAVOUR.search(os.path.basename(path)) is None
             or LIBRARY_FLAVOUR.search(os.path.basename(path)).group(1) in wanted]
    cells = {}
    units = set()
    for path in paths:
        try:
            with open_text(path) as handle:
                text = handle.read()
        except (UnicodeDecodeError, EOFError, OSError) as error:
            raise ReadError(f"cannot read {path}: {error}")
        scale = None
        unit_text = None
        cell = None
        pin = None
        leakage = None
        try:
            for keyword, value in LIBERTY_ITEM.findall(text):
                value = value.strip()

                # Close a leakage_power group at the next item of another kind
                if leakage is not None and keyword not in ("value", "when"):
                    if not leakage["when"] and leakage["value"] is not None:
                        cell["state_free"] = (cell["state_free"] or 0.0) + leakage["value"]
                    leakage = None

                if keyword == "cell":
                    cell = {"file": path, "scale": scale, "unit": unit_text, "cell_leakage": None,
                            "state_free": None, "pins": {}}
                    cells.setdefault(value, cell)
                    pin = None
                elif keyword == "leakage_power_unit":
                    unit = re.fullmatch(r"([\d.]*)\s*([pnum]?W)", value)
                    if not unit:
                        raise ReadError(f"{path}: cannot parse leakage_power_unit '{value}'")
                    scale = float(unit.group(1) or 1) * POWER_UNITS[unit.group(2)]
                    unit_text = (unit.group(1) or "1") + unit.group(2)
                    units.add(unit_text)
                elif cell is None:
                    continue
                elif keyword == "cell_leakage_power":
                    cell["cell_leakage"] = float(value)
                elif keyword == "leakage_power":
                    leakage = {"value": None, "when": False}
                elif keyword == "value" and leakage is not None:
                    leakage["value"] = float(value)
                elif keyword == "when" and leakage is not None:
                    leakage["when"] = True
                elif keyword in ("pg_pin", "bus", "bundle"):
                    pin = None
                elif keyword == "pin":
                    pin = value
                elif keyword == "direction" and pin is not None:
                    cell["pins"][pin] = value.lower()
        except ValueError as error:
            raise ReadError(f"cannot parse {path}: {error}")
        if leakage is not None and not leakage["when"] and leakage["value"] is not None:
            cell["state_free"] = (cell["state_free"] or 0.0) + leakage["value"]
    return cells, len(paths), units


# Give the leakage of a cell in uW
# The ASAP7 libraries have no cell_leakage_power, so the leakage_power groups without a when condition
# stand in for it.
def leakage_of(cells, master):
    cell = cells.get(master)
    if cell is None:
        return None, None
    value = cell["cell_leakage"] if cell["cell_leakage"] is not None else cell["state_free"]
    if value is None or cell["scale"] is None:
        return None, None
    source = "cell_leakage_power" if cell["cell_leakage"] is not None else "leakage_power without when"
    return value * cell["scale"], source


# Read units, components, pins and nets of the DEF
def read_def(path):
    design = {"units": None, "components": {}, "pins": {}, "nets": {}}
    declared = {}
    counted = collections.Counter()
    section = None
    statement = []
    net_name = None
    net_header = None
    ended = False
    try:
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text:
                    continue

                # Find units and section heads
                if section is None:
                    words = text.split()
                    if words[0] == "UNITS" and len(words) >= 4:
                        design["units"] = int(words[3])
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        if len(words) < 2 or not words[1].isdigit():
                            raise ReadError(f"{path}:{number}: cannot parse '{text[:80]}'")
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                        ended = True
                        break
                    elif words[0] in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS",
                                      "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "PROPERTYDEFINITIONS",
                                      "GCELLGRID_SECTION"):
                        section = "skip " + words[0]
                    continue
                if section.startswith("skip "):
                    if text.startswith("END ") and text.split()[1] == section[5:]:
                        section = None
                    continue

                # Read the connections of a net and skip its routing
                if section == "NETS":
                    if net_name is None:
                        if text.startswith("END ") and text.split()[1] == "NETS":
                            section = None
                            continue
                        if not text.startswith("-"):
                            raise ReadError(f"{path}:{number}: cannot parse net statement '{text[:80]}'")
                        words = text.split(None, 2)
                        if len(words) < 2:
                            raise ReadError(f"{path}:{number}: net statement without a name")
                        net_name = unescape(words[1])
                        text = words[2] if len(words) > 2 else ""
                        net_header = []
                    if net_header is not None:
                        option = NET_OPTION.search(text)
                        head = text[:option.start()] if option else text
                        if not option and head.endswith(";"):
                            head = head[:-1]
                        net_header.append(head)
                        if option or text.endswith(";"):
                            header = " ".join(net_header)
                            connections = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(header)]
                            if header.count("(") != len(connections):
                                raise ReadError(f"{path}:{number}: cannot parse the connections of net {net_name}")
                            design["nets"][net_name] = connections
                            net_header = None
                    if text.endswith(";"):
                        counted["NETS"] += 1
                        net_name = None
                    continue

                # Join the lines of a component or pin
                if not statement:
                    if text.startswith("END ") and text.split()[1] == section:
                        section = None
                        continue
                    if not text.startswith("-"):
                        raise ReadError(f"{path}:{number}: cannot parse {section} statement '{text[:80]}'")
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                counted[section] += 1
                if section == "COMPONENTS":
                    match = COMPONENT.match(whole)
                    if not match:
                        raise ReadError(f"{path}:{number}: cannot parse component '{whole[:80]}'")
                    placement = PLACEMENT.search(whole)
                    if placement:
                        status, x, y, orient = placement.groups()
                        entry = (match.group(2), status, int(x), int(y), orient)
                    else:
                        status = "UNPLACED" if UNPLACED.search(whole) else "none"
                        entry = (match.group(2), status, None, None, None)
                    design["components"][unescape(match.group(1))] = entry
                else:
                    words = whole.split()
                    direction = PIN_DIRECTION.search(whole)
                    design["pins"][unescape(words[1])] = direction.group(1).lower() if direction else None
    except (UnicodeDecodeError, ValueError, IndexError) as error:
        raise ReadError(f"cannot parse {path}: {error}")

    # Check that nothing is cut off
    if section is not None or statement or net_name is not None:
        raise ReadError(f"{path} ends inside {section.replace('skip ', '') if section else 'a statement'}: "
                        f"the file is cut off")
    if not ended:
        raise ReadError(f"{path} has no END DESIGN: the file is cut off")
    if design["units"] is None:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS line")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise ReadError(f"{path} has no {name} section")
    for name, count in declared.items():
        if counted[name] != count:
            raise ReadError(f"{path}: {name} declares {count} entries and holds {counted[name]}")
    return design


def box_of(entry, masters, dbu):
    master, status, x, y, orient = entry
    width, height = (round(value * dbu) for value in masters[master]["size"])
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def functions_of(mix):
    found = set()
    for master in mix:
        base = CELL_NAME.match(master).group("base") if CELL_NAME.match(master) else master
        for function, pattern in FUNCTIONS:
            if pattern is not None and pattern.match(base):
                found.add(function)
        drive = BUFFER.match(base)
        if drive and int(drive.group(1)) >= STRONG_BUFFER_DRIVE:
            found.add("buffer x4 or stronger")
    return found


def base_of(master):
    match = CELL_NAME.match(master)
    return match.group("base") if match else master


# Name the function of a spare master, or its base name where it has none of the required ones
def type_of(master):
    found = functions_of([master])
    for function, pattern in FUNCTIONS:
        if function in found:
            return function
    return base_of(master)


def main():
    parser = argparse.ArgumentParser(description="Report and check the spare cells of a placed or routed DEF.")
    parser.add_argument("def_file", metavar="DEF", help="placed.def or final.def")
    parser.add_argument("--lef-dir", default=os.path.join(FLOW_HOME, "platforms", "asap7", "lef"),
                        help="LEF folder of the platform")
    parser.add_argument("--lib-dir", default=os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM"),
                        help="Liberty folder of the platform, of which the *_SS_* files are read")
    parser.add_argument("--settings", default=os.path.normpath(SETTINGS),
                        help="the flow's config.mk, for MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y")
    parser.add_argument("--halo-x", type=float, help="macro halo in x, um (overrides the settings)")
    parser.add_argument("--halo-y", type=float, help="macro halo in y, um (overrides the settings)")
    parser.add_argument("--max-distance", type=float, default=20.0,
                        help="largest distance from a logic cell to the centre of a cluster, um")
    parser.add_argument("--free-distance", type=float,
                        help="largest distance from a logic cell to a cluster with a free cell of each type, um; "
                             "reported and not judged when left out")
    parser.add_argument("--json", help="write the figures here")
    arguments = parser.parse_args()

    try:
        return report(arguments)
    except ReadError as error:
        print(f"spare_report: FAIL {error}", flush=True)
        return 1


def report(arguments):
    failures = []

    def verdict(name, passed, detail, problems=()):
        print(f"  {name:<26} {detail}  {'ok' if passed else 'FAIL'}", flush=True)
        for problem in list(problems)[:8]:
            print(f"      {problem}", flush=True)
        if len(problems) > 8:
            print(f"      and {len(problems) - 8} more", flush=True)
        if not passed:
            failures.append(name)

    # Read the halo
    halo_x, halo_y = arguments.halo_x, arguments.halo_y
    if halo_x is None or halo_y is None:
        print(f"spare_report: reading {arguments.settings}", flush=True)
        settings = read_settings(arguments.settings)
        if halo_x is None:
            halo_x = halo_from(settings.get("MACRO_ROWS_HALO_X"), "MACRO_ROWS_HALO_X", arguments.settings)
        if halo_y is None:
            halo_y = halo_from(settings.get("MACRO_ROWS_HALO_Y"), "MACRO_ROWS_HALO_Y", arguments.settings)

    # Read the masters
    print(f"spare_report: reading LEF files in {arguments.lef_dir}", flush=True)
    masters, lef_count = read_lefs(arguments.lef_dir)
    print(f"spare_report: {len(masters)} masters from {lef_count} LEF files", flush=True)

    # Read the design
    print(f"spare_report: reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    dbu = design["units"]
    components = design["components"]
    nets = design["nets"]
    print(f"spare_report: {len(components)} components, {len(design['pins'])} pins, {len(nets)} nets", flush=True)

    missing = sorted({entry[0] for entry in components.values() if entry[0] not in masters})
    if missing:
        raise ReadError(f"no LEF macro for {', '.join(missing[:10])}")

    # Read the libraries of the flavours in use
    flavours = {CELL_NAME.match(entry[0]).group("flavour") for entry in components.values()
                if CELL_NAME.match(entry[0])}
    print(f"spare_report: reading SS Liberty files in {arguments.lib_dir} for flavours "
          f"{', '.join(sorted(flavours)) or 'none'}", flush=True)
    cells, lib_count, units = read_liberty(arguments.lib_dir, flavours)
    print(f"spare_report: {len(cells)} cells from {lib_count} SS Liberty files, leakage unit "
          f"{', '.join(sorted(units)) or 'none'}", flush=True)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and inst not in components:
                raise ReadError(f"net {net} names {inst}, which is not a component")

    # Sort the components
    spares = {}
    malformed = []
    macros = {}
    logic = {}
    physical = 0
    for name, entry in components.items():
        master = entry[0]
        if name.startswith(SPARE_PREFIX):
            match = SPARE_NAME.match(name)
            if match:
                spares[name] = match.group(1)
            else:
                malformed.append(name)
            continue
        if masters[master]["class"].split()[0] == "BLOCK":
            if entry[2] is None:
                raise ReadError(f"macro {name} is not placed")
            macros[name] = box_of(entry, masters, dbu)
        elif PHYSICAL.match(base_of(master)):
            physical += 1
        else:
            logic[name] = entry
    if not spares:
        raise ReadError(f"no spare cells in {arguments.def_file} (no component named spare_c<NN>_<role>)")
    if not logic:
        raise ReadError(f"no standard cell of the logic in {arguments.def_file}")
    unplaced = sorted(name for name, entry in logic.items() if entry[2] is None)
    if unplaced:
        raise ReadError(f"{len(unplaced)} logic cells are not placed, first {unplaced[0]}")

    # Look up pin directions in Liberty, then LEF
    # An input port of the block drives its net, so its direction is turned round.
    def pin_direction(master, pin):
        cell = cells.get(master)
        if cell is not None and cell["pins"].get(pin):
            return cell["pins"][pin]
        return masters[master]["pins"].get(pin)

    def direction(inst, pin):
        if inst == "PIN":
            port = design["pins"].get(pin)
            return {"input": "output", "output": "input"}.get(port, port)
        return pin_direction(components[inst][0], pin)

    # Find leakage and signal pins of the spare masters
    spare_masters = sorted({components[name][0] for name in spares})
    leakage = {}
    spare_pins = {}
    for master in spare_masters:
        value, source = leakage_of(cells, master)
        if value is None:
            raise ReadError(f"no SS leakage for spare master {master} in {arguments.lib_dir}")
        leakage[master] = (value, source)
        names = set(cells[master]["pins"]) | (set(masters[master]["pins"]) - masters[master]["power"])
        spare_pins[master] = {pin: pin_direction(master, pin) for pin in sorted(names)}
        unknown = [pin for pin, kind in spare_pins[master].items() if kind is None]
        if unknown or not names:
            raise ReadError(f"cannot tell the direction of pins {', '.join(unknown) or '(none found)'} "
                            f"of spare master {master}")

    # Count the spares by master
    clusters = collections.defaultdict(dict)
    for name, cluster in spares.items():
        clusters[cluster][name] = components[name][0]
    by_master = collections.Counter(components[name][0] for name in spares)
    total_area = 0.0
    total_leakage = 0.0
    print("Spare cells", flush=True)
    print(f"  {'master':<28} {'count':>6} {'area um2':>10} {'leakage uW':>12}", flush=True)
    for master in sorted(by_master):
        width, height = masters[master]["size"]
        area = width * height * by_master[master]
        power = leakage[master][0] * by_master[master]
        total_area += area
        total_leakage += power
        print(f"  {master:<28} {by_master[master]:>6} {area:>10.3f} {power:>12.6f}", flush=True)
    print(f"  {'total':<28} {len(spares):>6} {total_area:>10.3f} {total_leakage:>12.6f}", flush=True)
    leakage_sources = sorted({source for value, source in leakage.values()})
    print(f"  leakage is the SS library's cell leakage ({' and '.join(leakage_sources)}, unit "
          f"{', '.join(sorted({cells[m]['unit'] for m in spare_masters}))}), not that of the tied state", flush=True)
    standard = len(logic) + len(spares)
    share = 100.0 * len(spares) / standard
    print(f"  {len(clusters)} clusters; spares are {len(spares)} of {standard} placed standard cells "
          f"({share:.2f} %), fill, tap and decap cells ({physical}) left out", flush=True)

    # Find the cluster centres
    centres = {}
    for cluster, members in sorted(clusters.items()):
        boxes = [box_of(components[name], masters, dbu) for name in members if components[name][2] is not None]
        if boxes:
            left = min(box[0] for box in boxes)
            bottom = min(box[1] for box in boxes)
            right = max(box[2] for box in boxes)
            top = max(box[3] for box in boxes)
            centres[cluster] = ((left + right) / 2 / dbu, (bottom + top) / 2 / dbu)

    # Measure each logic cell against the nearest cluster centre
    print(f"Distance from the {len(logic)} logic cells to the nearest cluster centre", flush=True)
    points = list(centres.values())
    step = arguments.max_distance / 4
    edges = [step * index for index in range(5)]
    histogram = [0] * 5
    worst = (-1.0, None, None)
    logic_points = {}
    for name, entry in logic.items():
        box = box_of(entry, masters, dbu)
        logic_points[name] = ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
    if points:
        for name, (x, y) in logic_points.items():
            nearest = min((x - px) * (x - px) + (y - py) * (y - py) for px, py in points)
            distance = math.sqrt(nearest)
            histogram[min(int(distance / step), 4) if step > 0 else 4] += 1
            if distance > worst[0]:
                worst = (distance, name, (x, y))
        for index in range(4):
            print(f"  {edges[index]:5.1f} to {edges[index + 1]:5.1f} um  {histogram[index]:>7}", flush=True)
        print(f"  over {arguments.max_distance:5.1f} um      {histogram[4]:>7}", flush=True)
        distance, name, (x, y) = worst
        cluster = min(centres, key=lambda key: math.hypot(x - centres[key][0], y - centres[key][1]))
        print(f"  largest {distance:.2f} um: {name} ({components[name][0]}) at ({x:.2f}, {y:.2f}) um, "
              f"nearest cluster c{cluster} centred at ({centres[cluster][0]:.2f}, {centres[cluster][1]:.2f}) um",
              flush=True)

    # Map pins to nets
    pin_nets = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net

    def drivers(net, exclude):
        found = []
        for inst, pin in nets[net]:
            if (inst, pin) != exclude and direction(inst, pin) in ("output", "inout", None):
                found.append((inst, pin, direction(inst, pin)))
        return found

    def is_tie(inst):
        return inst != "PIN" and TIE.match(base_of(components[inst][0])) is not None

    # Sort an input as tied within its own cluster, on a logic net, or wrong
    # A net with a tie cell among its drivers is never a logic net, so an input on another cluster's tie is wrong.
    def input_state(inst, pin, cluster):
        net = pin_nets.get((inst, pin))
        if net is None:
            return "wrong", f"{inst}/{pin} is unconnected"
        sources = drivers(net, (inst, pin))
        ties = [source for source, source_pin, kind in sources if is_tie(source)]
        if sources and not ties:
            return "logic", None
        if len(sources) != 1:
            named = ", ".join(f"{source}/{source_pin}" for source, source_pin, kind in sources) or "nothing"
            return "wrong", f"{inst}/{pin} on net {net} is driven by {named}, not by one tie cell"
        source = sources[0][0]
        if spares.get(source) != cluster:
            owner = f"cluster c{spares[source]}" if source in spares else "the logic"
            return "wrong", f"{inst}/{pin} on net {net} is tied by {source} of {owner}"
        return "tied", None

    # List the loads off the scan path, following buffers and inverters
    # Hold repair and rebuffering put buffers and inverters on the chains, so a free flop's QN may reach the
    # next SI, the scan-out gate or the scan-out port through them.
    def off_scan_path(net, seen):
        seen.add(net)
        found = []
        for inst, pin in nets[net]:
            if direction(inst, pin) == "output":
                continue
            if inst == "PIN":
                if not SCAN_OUT_PORT.match(pin):
                    found.append(f"port {pin}")
                continue
            base = base_of(components[inst][0])
            if (pin == SCAN_INPUT and FLOP.match(base)) or (pin == "A" and SCAN_OUT_GATE.match(inst)):
                continue
            if not CHAIN_CELL.match(base):
                found.append(f"{inst}/{pin}")
                continue
            for output in masters[components[inst][0]]["pins"]:
                following = pin_nets.get((inst, output))
                if direction(inst, output) == "output" and following and following not in seen:
                    found += off_scan_path(following, seen)
        return found

    # Sort the spares into used and free and check their connections
    # A spare is used once one of its functional inputs is on a logic net. The flop's CLK, SE and SI serve the
    # clock and the scan chain, so its D alone counts.
    gate_problems = []
    output_problems = []
    flop_problems = []
    tie_problems = []
    used = {}
    free = {}
    for name in sorted(spares):
        cluster = spares[name]
        master = components[name][0]
        base = base_of(master)
        pins = spare_pins[master]
        outputs = [pin for pin, kind in sorted(pins.items()) if kind == "output"]
        inputs = [pin for pin, kind in sorted(pins.items()) if kind != "output"]

        if TIE.match(base):
            for pin in outputs:
                net = pin_nets.get((name, pin))
                if net is None:
                    continue
                for inst, load in nets[net]:
                    if (inst, load) == (name, pin):
                        continue
                    if inst == "PIN" or spares.get(inst) != cluster:
                        tie_problems.append(f"{name}/{pin} on net {net} drives {inst}/{load}")
            continue

        flop = FLOP.match(base) is not None
        functional = [pin for pin in inputs if not flop or (pin != "CLK" and pin not in SCAN_PINS)]
        states = {pin: input_state(name, pin, cluster) for pin in functional}
        logic_pins = [pin for pin in functional if states[pin][0] == "logic"]
        problems = [problem for state, problem in states.values() if problem]
        if logic_pins:
            used[name] = [(pin, pin_nets[(name, pin)]) for pin in logic_pins]
        else:
            free[name] = cluster

        if flop:
            flop_problems += problems
            for pin in inputs:
                if pin == "CLK":
                    net = pin_nets.get((name, pin))
                    sources = drivers(net, (name, pin)) if net else []
                    if net is None or not sources:
                        flop_problems.append(f"{name}/CLK has no driver")
                    elif any(kind is None for inst, source_pin, kind in sources):
                        flop_problems.append(f"{name}/CLK on net {net}: cannot tell the driver")
                    elif any(is_tie(inst) for inst, source_pin, kind in sources):
                        flop_problems.append(f"{name}/CLK on net {net} is driven by a tie cell")
                elif pin in SCAN_PINS:
                    net = pin_nets.get((name, pin))
                    sources = drivers(net, (name, pin)) if net else []
                    if not sources:
                        flop_problems.append(f"{name}/{pin} is not connected to a driver")
                    elif any(is_tie(inst) for inst, source_pin, kind in sources):
                        flop_problems.append(f"{name}/{pin} on net {net} is tied, not on the scan chain")
            if not logic_pins:
                for pin in outputs:
                    net = pin_nets.get((name, pin))
                    loads = off_scan_path(net, set()) if net else []
                    if loads:
                        flop_problems.append(f"{name}/{pin} of a free flop on net {net} reaches {', '.join(loads)}")
            continue

        gate_problems += problems
        if not logic_pins:
            for pin in outputs:
                net = pin_nets.get((name, pin))
                if net is not None and len(nets[net]) > 1:
                    loads = ", ".join(f"{inst}/{load}" for inst, load in nets[net] if (inst, load) != (name, pin))
                    output_problems.append(f"{name}/{pin} on net {net} reaches {loads}")

    # Count used and free spares by type
    kinds = sorted({type_of(components[name][0]) for name in list(used) + list(free)})
    used_by_type = collections.Counter(type_of(components[name][0]) for name in used)
    free_by_type = collections.Counter(type_of(components[name][0]) for name in free)

    # Measure each logic cell against the nearest cluster with a free cell of each type
    # Types whose free cells sit in the same clusters share one measurement.
    def farthest(cluster_set):
        points = [centres[cluster] for cluster in cluster_set if cluster in centres]
        if not points:
            return None, None
        largest = (-1.0, None)
        for name, (x, y) in logic_points.items():
            nearest = min((x - px) * (x - px) + (y - py) * (y - py) for px, py in points)
            if nearest > largest[0]:
                largest = (nearest, name)
        return math.sqrt(largest[0]), largest[1]

    measured = {}
    free_distance = {}
    for kind in kinds:
        cluster_set = frozenset(cluster for name, cluster in free.items() if type_of(components[name][0]) == kind)
        if cluster_set not in measured:
            measured[cluster_set] = farthest(cluster_set)
        free_distance[kind] = measured[cluster_set]

    print("Used and free spares by type, tie cells left out", flush=True)
    print(f"  {'type':<24} {'used':>6} {'free':>6}  largest distance to a cluster with a free one", flush=True)
    for kind in kinds:
        distance, name = free_distance[kind]
        where = f"{distance:.2f} um, from {name}" if distance is not None else "none left"
        print(f"  {kind:<24} {used_by_type[kind]:>6} {free_by_type[kind]:>6}  {where}", flush=True)
    print(f"  {'total':<24} {len(used):>6} {len(free):>6}", flush=True)
    for name, logic_inputs in sorted(used.items()):
        print(f"  used {name} ({components[name][0]}): "
              f"{', '.join(f'{pin} on net {net}' for pin, net in logic_inputs)}", flush=True)

    print("Checks", flush=True)

    # Check the names
    if malformed:
        verdict("spare names", False, f"{len(malformed)} components named spare_ outside spare_c<NN>_<role>",
                sorted(malformed))

    # Check the placement status
    status_problems = [f"{name}: {components[name][1]}" for name in sorted(spares)
                       if components[name][1] not in ("PLACED", "FIXED")]
    verdict("placement status", not status_problems,
            f"{len(spares) - len(status_problems)} of {len(spares)} spares PLACED or FIXED", status_problems)

    # Check the macro halos
    halo_problems = []
    for name in sorted(spares):
        if components[name][2] is None:
            continue
        box = box_of(components[name], masters, dbu)
        for macro, macro_box in sorted(macros.items()):
            if (box[0] < macro_box[2] + halo_x * dbu and box[2] > macro_box[0] - halo_x * dbu and
                    box[1] < macro_box[3] + halo_y * dbu and box[3] > macro_box[1] - halo_y * dbu):
                halo_problems.append(f"{name} at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) um within "
                                     f"{halo_x:g} x {halo_y:g} um of {macro}")
    verdict("macro halos", not halo_problems,
            f"{len(halo_problems)} spares within the {halo_x:g} x {halo_y:g} um halo of the {len(macros)} macros",
            halo_problems)

    # Compare the cluster mixes
    mixes = {cluster: collections.Counter(members.values()) for cluster, members in clusters.items()}
    reference, reference_count = collections.Counter(
        tuple(sorted(mix.items())) for mix in mixes.values()).most_common(1)[0]
    reference = collections.Counter(dict(reference))
    mix_problems = []
    for cluster, mix in sorted(mixes.items()):
        if mix != reference:
            extra = sorted((mix - reference).elements())
            lacking = sorted((reference - mix).elements())
            mix_problems.append(f"c{cluster}: has {', '.join(extra) or 'nothing'} extra, "
                                f"lacks {', '.join(lacking) or 'nothing'}")
    print(f"  mix of {reference_count} of the {len(clusters)} clusters: "
          f"{', '.join(f'{count} {master}' for master, count in sorted(reference.items()))}", flush=True)
    verdict("cluster mix", not mix_problems,
            f"{len(clusters) - len(mix_problems)} of {len(clusters)} clusters hold the same mix", mix_problems)

    # Check functions and flavours
    function_problems = []
    for cluster, mix in sorted(mixes.items()):
        lacking = [function for function, pattern in FUNCTIONS if function not in functions_of(mix)]
        if lacking:
            function_problems.append(f"c{cluster} lacks {', '.join(lacking)}")
    verdict("functions", not function_problems,
            f"{len(clusters) - len(function_problems)} of {len(clusters)} clusters hold every required function",
            function_problems)
    flavour_problems = [master for master in spare_masters
                        if not CELL_NAME.match(master) or CELL_NAME.match(master).group("flavour")
                        not in SPARE_FLAVOURS]
    verdict("flavours", not flavour_problems, "spare masters end in _ASAP7_75t_R, _L or _SL", flavour_problems)

    verdict("gate inputs", not gate_problems, f"{len(gate_problems)} inputs neither tied within their own cluster "
            f"nor on a logic net", gate_problems)
    verdict("gate outputs", not output_problems, f"{len(output_problems)} outputs of free gates connected",
            output_problems)
    verdict("flops", not flop_problems, f"{len(flop_problems)} flop pins wrong (CLK driven, SE and SI connected, "
            f"D tied or on a logic net, a free flop's QN on the scan chain alone)", flop_problems)
    verdict("tie loads", not tie_problems, f"{len(tie_problems)} tie loads outside their own cluster", tie_problems)

    # Check the distance limit
    distance = worst[0]
    verdict("distance", points and distance <= arguments.max_distance,
            f"largest {distance:.2f} um, at most {arguments.max_distance:g} um" if points
            else "no placed cluster")

    # Check the distance to a free cell of each type
    free_problems = [f"no free {kind} left" for kind in kinds if free_distance[kind][0] is None]
    if arguments.free_distance is not None:
        free_problems += [f"{kind}: {free_distance[kind][0]:.2f} um from {free_distance[kind][1]}" for kind in kinds
                          if free_distance[kind][0] is not None and free_distance[kind][0] > arguments.free_distance]
    if not kinds:
        free_problems.append("no spare gate or flop")
    largest_free = max((value for value, name in free_distance.values() if value is not None), default=None)
    bar = f", at most {arguments.free_distance:g} um" if arguments.free_distance is not None else ", not judged"
    verdict("free spares", not free_problems,
            f"every type left free, largest {largest_free:.2f} um to a free cell of each of {len(kinds)} types{bar}"
            if largest_free is not None else "no free spare", free_problems)

    # Write the figures
    if arguments.json:
        summary = {
            "def": arguments.def_file,
            "spares": len(spares),
            "spares_by_master": dict(sorted(by_master.items())),
            "clusters": len(clusters),
            "cluster_mix": dict(sorted(reference.items())),
            "area_um2": round(total_area, 4),
            "leakage_ss_uw": round(total_leakage, 6),
            "leakage_source": leakage_sources,
            "standard_cells": standard,
            "spare_share_pct": round(share, 3),
            "max_distance_um": round(distance, 3) if points else None,
            "max_distance_cell": worst[1],
            "distance_limit_um": arguments.max_distance,
            "distance_histogram": {f"{edges[index]:g}-{edges[index + 1]:g}": histogram[index] for index in range(4)}
            | {f"over {arguments.max_distance:g}": histogram[4]},
            "halo_um": [halo_x, halo_y],
            "used": len(used),
            "used_names": sorted(used),
            "used_by_type": {kind: used_by_type[kind] for kind in kinds},
            "free": len(free),
            "free_by_type": {kind: free_by_type[kind] for kind in kinds},
            "free_distance_um": {kind: round(free_distance[kind][0], 3) if free_distance[kind][0] is not None
                                 else None for kind in kinds},
            "failures": failures,
            "pass": not failures,
        }
        try:
            with open(arguments.json, "w", encoding="ascii") as stream:
                json.dump(summary, stream, indent=2)
                stream.write("\n")
        except OSError as error:
            raise ReadError(f"cannot write {arguments.json}: {error}")
        print(f"spare_report: figures written to {arguments.json}", flush=True)

    summary = (f"{len(spares)} spare cells in {len(clusters)} clusters, largest distance "
               f"{distance:.2f} um" if points else f"{len(spares)} spare cells")
    if failures:
        print(f"spare_report: FAIL {', '.join(failures)} ({summary})", flush=True)
        return 1
    print(f"spare_report: PASS {summary}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
