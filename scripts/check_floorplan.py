#!/usr/bin/env python3
"""Floorplan and scan check of the placed tme."""

import argparse
import collections
import glob
import os
import re
import sys

import utilization as utilization_check

BANK_GROUPS = {"u_bank0": "north", "u_bank1": "south"}
MEMORY_MASTERS = {"fakeram_256x128", "fakeregfile_128x64"}
PIN_SIDES = [
    (re.compile(r"^(arr_|res_)"), "west"),
    (re.compile(r"^post_"), "north"),
    (re.compile(r"^(s_axi_|scan_)|^(clk|rst_n|axi_rst_n|axi_phase)$"), "south"),
]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CHAIN_COUNT = 8
MIN_CHANNEL_UM = 14.0
MIN_ROW_UM = 14.0
# The outline holds 54% of the placed area at RTL freeze, taps included, which floorplan.tcl estimates from the
# synthesized area; a point either way allows for the estimate. The cells added since freeze are left out, as the
# utilization check finds them, and stated apart.
UTILIZATION_RANGE = (0.53, 0.55)
ASPECT = 1.5
PIN_FACING_WEST = {"N", "FS"}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL_CELLS = re.compile(r"^(FILLER|DECAP)")
GATE_CELLS = re.compile(r"^AND2x")
BUFFER_CELLS = re.compile(r"^(BUF|HB)")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


# Read the settings of the flow
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^(?:export\s+)?([A-Z0-9_]+)\s*(\+?=|\?=|:=)\s*(.*)$", line)
            if match:
                name, operator, value = match.groups()
                if operator == "+=" and name in settings:
                    settings[name] += " " + value
                else:
                    settings[name] = value
    return settings


# Read sizes and classes of the masters
def read_lefs(lef_dir):
    masters = {}
    paths = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not paths:
        raise CheckError(f"no LEF files in {lef_dir}")
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# Read the placed DEF: die, rows, components, pins and nets
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"][unescape(name)] = (master, int(x), int(y), orient)
                else:
                    unplaced = re.match(r"- (\S+) (\S+)", text)
                    design["components"][unescape(unplaced.group(1))] = (unplaced.group(2), None, None, None)
            elif section == "PINS":
                name = re.match(r"- (\S+)", text).group(1)
                layers = re.findall(r"\+ LAYER (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                use = re.search(r"\+ USE (\S+)", text)
                design["pins"][name] = {
                    "layers": layers,
                    "place": (int(place.group(1)), int(place.group(2))) if place else None,
                    "use": use.group(1) if use else "SIGNAL",
                }
            elif section == "NETS":
                name = re.match(r"- (\S+)", text).group(1)
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    for key in ("units", "die"):
        if key not in design:
            raise CheckError(f"{path} has no {key.upper()} line")
    if not design["rows"] or not design["components"] or not design["nets"]:
        raise CheckError(f"{path} lacks rows, components or nets")
    return design


def unescape(name):
    return name.replace("\\", "")


# Follow a net through buffers and inverters to the pins that it reaches, with their polarity
def reached_pins(start, nets, pin_nets, components):
    reached = []
    seen = set()
    pending = [(start, 0)]
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                reached.append((("PIN", pin), inverted))
                continue
            inst = unescape(inst)
            master = components.get(inst, (None,))[0] or ""
            if pin == "A" and BUFFER_CELLS.match(master):
                pending.append((pin_nets.get((inst, "Y")), inverted))
            elif pin == "A" and INVERTER_CELLS.match(master):
                pending.append((pin_nets.get((inst, "Y")), 1 - inverted))
            else:
                reached.append(((inst, pin), inverted))
    return reached, seen


# An AND gate of the chain's end and scan_mode that drives scan_out, so that the port is 0 in functional operation
def scan_out_gate(reached, chain, components, pin_nets, nets, port_nets):
    for inst, pin in reached:
        if inst == "PIN" or pin not in ("A", "B") or not GATE_CELLS.match(components[inst][0]):
            continue
        mode = {item for item, inverted in reached_pins(port_nets.get("scan_mode"), nets, pin_nets, components)[0]
                if not inverted}
        ends = {item for item, inverted in reached_pins(pin_nets.get((inst, "Y")), nets, pin_nets, components)[0]
                if not inverted}
        if ("PIN", f"scan_out[{chain}]") in ends and (inst, "B" if pin == "A" else "A") in mode:
            return inst
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the flow's config.mk")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()
    report = Report()

    try:
        print(f"reading {args.settings}", flush=True)
        settings = read_settings(args.settings)
        print(f"reading LEF files in {args.lef_dir}", flush=True)
        masters = read_lefs(args.lef_dir)
        print(f"reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
        lef_files = [os.path.join(args.lef_dir, name) for name in utilization_check.PLATFORM_LEFS]
        added = utilization_check.added_since_freeze(args.def_file, lef_files)
        check(design, settings, masters, report, added)
    except utilization_check.ReadError as error:
        print(f"FAIL  input: cells added since RTL freeze: {error}")
        sys.exit(2)
    except (OSError, CheckError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL  input: {error}")
        sys.exit(2)

    if report.failures:
        print(f"{report.failures} checks failed")
        sys.exit(1)
    print("all checks passed")


def check(design, settings, masters, report, added):
    dbu = design["units"]
    components = design["components"]
    nets = design["nets"]

    # Routing layers and halos of the settings
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.result("routing layers", (low, high) == ("M2", "M7"), f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}")
    halo_x = float(settings["MACRO_ROWS_HALO_X"]) * dbu
    halo_y = float(settings["MACRO_ROWS_HALO_Y"]) * dbu

    # Core from the rows
    row_boxes = []
    for words in design["rows"]:
        site = words[2]
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        height = round(masters[site]["size"][1] * dbu) if site in masters else 270
        row_boxes.append((x, y, x + count * step, y + height))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    ratio = core_height / core_width
    report.result("outline", abs(ratio - ASPECT) < 0.02,
                  f"core {core_width:.2f} x {core_height:.2f} um, height/width {ratio:.3f}, target {ASPECT}")

    # Sort the components
    macros = {}
    cells = {}
    for name, (master, x, y, orient) in components.items():
        lef = masters.get(master)
        if lef is None:
            raise CheckError(f"master {master} of {name} is in no LEF")
        if x is None:
            raise CheckError(f"{name} is not placed")
        width, height = (round(value * dbu) for value in lef["size"])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if lef["class"] == "BLOCK":
            macros[name] = (master, box, orient)
        else:
            cells[name] = (master, box)

    # Utilization: logic cells, taps and macros over the core, fill left out
    logic = [(m, b) for m, b in cells.values() if not PHYSICAL_CELLS.match(m)]
    placed = [(m, b) for m, b in cells.values() if not FILL_CELLS.match(m)]
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for m, b in placed)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for m, b, o in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    added_area, added_count = added
    frozen = utilization - added_area * dbu**2 / core_area
    report.result("utilization", UTILIZATION_RANGE[0] <= frozen <= UTILIZATION_RANGE[1],
                  f"{100 * frozen:.1f}% without the {added_count} cells added since RTL freeze "
                  f"({added_area:.0f} um2), {100 * utilization:.1f}% with them "
                  f"({len(logic)} placed cells and {len(placed) - len(logic)} taps "
                  f"of {cell_area / dbu**2:.0f} um2, "
                  f"macros {macro_area / dbu**2:.0f} um2), "
                  f"allowed {100 * UTILIZATION_RANGE[0]:.0f} to {100 * UTILIZATION_RANGE[1]:.0f}%")

    # Macro groups: four in each bank, pins facing west, flush with the core
    memories = {name: value for name, value in macros.items() if value[0] in MEMORY_MASTERS}
    report.result("macro count", len(memories) == 8, f"{len(memories)} memories")
    middle = (core[1] + core[3]) / 2
    for bank, edge in BANK_GROUPS.items():
        group = {name: value for name, value in memories.items() if name.startswith(bank + ".")}
        rams = {name: value for name, value in group.items() if value[0] == "fakeram_256x128"}
        metas = {name: value for name, value in group.items() if value[0] == "fakeregfile_128x64"}
        report.result(f"{bank} group", len(rams) == 3 and len(metas) == 1,
                      f"{len(rams)} fakeram_256x128, {len(metas)} fakeregfile_128x64")
        if not rams or not metas:
            continue
        facing = [name for name, (m, b, orient) in group.items() if orient not in PIN_FACING_WEST]
        report.result(f"{bank} orientation", not facing,
                      "pins face west" if not facing else f"pins not west: {', '.join(facing)}")
        east_ok = max(b[2] for m, b, o in rams.values()) == core[2]
        if edge == "north":
            edge_ok = all(b[3] == core[3] for m, b, o in rams.values())
            half_ok = all(b[1] >= middle for m, b, o in group.values())
        else:
            edge_ok = all(b[1] == core[1] for m, b, o in rams.values())
            half_ok = all(b[3] <= middle for m, b, o in group.values())
        report.result(f"{bank} position", east_ok and edge_ok and half_ok,
                      f"{edge}-east corner: flush east {east_ok}, flush {edge} {edge_ok}, in the {edge} half {half_ok}")

        # Channel on the pin side of each memory, clear of other macros and their halos
        narrow = []
        for name, (master, box, orient) in group.items():
            channel_lx = box[0] - MIN_CHANNEL_UM * dbu
            for other, (other_master, other_box, other_orient) in macros.items():
                if other == name:
                    continue
                overlap_y = other_box[1] < box[3] and other_box[3] > box[1]
                if overlap_y and other_box[2] + halo_x > channel_lx and other_box[0] < box[0]:
                    narrow.append(f"{name} against {other}")
            if channel_lx < core[0]:
                narrow.append(f"{name} against the core edge")
        report.result(f"{bank} channels", not narrow,
                      f"at least {MIN_CHANNEL_UM:.0f} um west of each memory" if not narrow else "; ".join(narrow))

        # Meta memory at the inner end of the group, aligned with its inner edge
        meta_box = next(iter(metas.values()))[1]
        inner = min(b[1] for m, b, o in rams.values()) if edge == "north" else max(b[3] for m, b, o in rams.values())
        aligned = meta_box[1] == inner if edge == "north" else meta_box[3] == inner
        westmost = meta_box[2] <= min(b[0] for m, b, o in rams.values())
        report.result(f"{bank} meta memory", aligned and westmost,
                      f"west of the row {westmost}, on the inner edge {aligned}")

    # Keep-outs: no logic cell within the halo of a macro
    intruders = []
    for name, (master, box) in cells.items():
        for macro, (macro_master, macro_box, orient) in macros.items():
            if (box[0] < macro_box[2] + halo_x and box[2] > macro_box[0] - halo_x and
                    box[1] < macro_box[3] + halo_y and box[3] > macro_box[1] - halo_y):
                intruders.append(f"{name} at {macro}")
    report.result("keep-outs", not intruders,
                  f"no cell within {halo_x / dbu:.1f} um of a macro" if not intruders
                  else f"{len(intruders)} cells, first {intruders[0]}")

    # Short rows beside macros carry no logic, since they get no taps
    pieces = {}
    for row in row_boxes:
        cuts = sorted((m[1][0] - halo_x, m[1][2] + halo_x) for m in macros.values()
                      if m[1][1] - halo_y < row[3] and m[1][3] + halo_y > row[1])
        spans = []
        left = row[0]
        for cut_lx, cut_ux in cuts:
            if cut_lx > left:
                spans.append((left, cut_lx))
            left = max(left, cut_ux)
        if left < row[2]:
            spans.append((left, row[2]))
        pieces[row[1]] = spans
    short = []
    for name, (master, box) in cells.items():
        if PHYSICAL_CELLS.match(master):
            continue
        for span_lx, span_ux in pieces.get(box[1], []):
            if span_lx <= box[0] < span_ux and span_ux - span_lx < MIN_ROW_UM * dbu:
                short.append(name)
    report.result("short rows", not short,
                  "no logic in row pieces under 14 um" if not short else f"{len(short)} cells, first {short[0]}")

    # Pin sides and layers
    die = design["die"]
    misplaced = collections.defaultdict(list)
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            misplaced["unplaced"].append(name)
            continue
        x, y = pin["place"]
        side = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        wanted = next((want for pattern, want in PIN_SIDES if pattern.search(name)), None)
        if wanted is None or side != wanted:
            misplaced[f"{name} on {side}, wanted {wanted}"].append(name)
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            wrong_layer.append(name)
    report.result("pin sides", not misplaced,
                  "arrival and result west, post north, control, clock, reset and test south" if not misplaced
                  else "; ".join(list(misplaced)[:5]))
    report.result("pin layers", not wrong_layer,
                  "signal pins on M2 to M7" if not wrong_layer else f"{len(wrong_layer)} pins, first {wrong_layer[0]}")

    # Supply pins on M9
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    on_m9 = all(pin["layers"] and set(pin["layers"]) == {"M9"} for pin in supplies.values())
    report.result("supply pins", len(supplies) >= 2 and on_m9,
                  f"{', '.join(sorted(supplies))} on {sorted({l for p in supplies.values() for l in p['layers']})}")

    # Scan chains from each scan_in to its scan_out
    pin_nets = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                pin_nets[(unescape(inst), pin)] = net
    port_nets = {pin: net for net, connections in nets.items() for inst, pin in connections if inst == "PIN"}
    scan_flops = {name for name, (master, box) in cells.items() if master.startswith("SDF")}
    first_stages = set()
    for reset in ("rst_n", "axi_rst_n"):
        if reset in port_nets:
            for (inst, pin), inverted in reached_pins(port_nets[reset], nets, pin_nets, components)[0]:
                if inst in scan_flops and pin == "D":
                    first_stages.add(inst)

    lengths = []
    chained = set()
    problems = []
    for chain in range(CHAIN_COUNT):
        net = port_nets.get(f"scan_in[{chain}]")
        length = 0
        ended = False
        last = None
        while net is not None and length <= len(scan_flops):
            reached = [item for item, inverted in reached_pins(net, nets, pin_nets, components)[0]]
            loads = [item for item in reached if item[1] == "SI" or item == ("PIN", f"scan_out[{chain}]")]
            if ("PIN", f"scan_out[{chain}]") in loads:
                problems.append(f"chain {chain} reaches scan_out[{chain}] without the scan_mode gate")
                ended = True
                break
            gate = scan_out_gate(reached, chain, components, pin_nets, nets, port_nets)
            if gate:
                ended = True
                break
            if len(loads) != 1:
                problems.append(f"chain {chain} forks or breaks after {length} flops")
                break
            last = loads[0][0]
            chained.add(last)
            length += 1
            net = pin_nets.get((last, "QN"))
        if not ended:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        if last in first_stages:
            problems.append(f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)
    report.result("scan chains", not problems and len(lengths) == CHAIN_COUNT,
                  f"{CHAIN_COUNT} chains from scan_in to scan_out through a scan_mode gate, none ending on one of the {len(first_stages)} "
                  f"first synchronizer stages"
                  if not problems else "; ".join(problems[:4]))
    spread = max(lengths) - min(lengths)
    report.result("chain balance", min(lengths) > 0 and spread <= 1 + 0.02 * max(lengths),
                  f"lengths {min(lengths)} to {max(lengths)}")
    report.result("flops on chains", chained == scan_flops,
                  f"{len(chained)} of {len(scan_flops)} scan flops stitched")
    plain = [name for name, (master, box) in cells.items() if master.startswith("DFF")]
    report.result("scan flops", not plain, "every flip-flop is a scan flop" if not plain
                  else f"{len(plain)} plain flops, first {plain[0]}")

    # Scan enable through a buffer tree to every scan flop and clock gate
    enables = {(name, "SE") for name, (master, box) in cells.items() if master.startswith(("SDF", "ICG"))}
    if "scan_en" not in port_nets:
        report.result("scan enable", False, "scan_en drives nothing")
        return
    reached, tree = reached_pins(port_nets["scan_en"], nets, pin_nets, components)
    missing = enables - {item for item, inverted in reached if not inverted}
    fanout = max(len(nets[net]) for net in tree if net in nets) - 1
    report.result("scan enable", not missing and (len(tree) > 1 or len(enables) <= 64),
                  f"{len(enables) - len(missing)} of {len(enables)} enables in true polarity through {len(tree) - 1} buffers, "
                  f"largest fanout {fanout}")


if __name__ == "__main__":
    main()
