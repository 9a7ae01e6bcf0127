#!/usr/bin/env python3
"""Read the hand-off views back as an integrator would."""

import argparse
import gzip
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import idle_power

ROOT = pathlib.Path(__file__).resolve().parent.parent
TIMEOUT_S = 1800
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ("func", "shift", "capture")
GROUPS = ("arr_in", "arr_out", "post_in", "post_out", "res_in", "res_out", "s_axi_in", "s_axi_out", "axi_phase",
          "resets", "scan_en", "scan_in", "scan_out")
SUPPLY_WIDTH_UM = 1.8
SUPPLY_PITCH_UM = 5.6
# Checks that a Liberty model cannot carry, so its slack differs from flat timing by design
UNLIKE = {("func", "resets", "setup"): "the block bounds the resets by set_max_delay -ignore_clock_latency, "
                                       "while the model times them as inputs clocked by clk"}


class CheckError(Exception):
    pass


def report(message):
    print(f"view_readback: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{path} is missing or empty")
    return path


# Netlist ports as {name: (direction, width)}
def netlist_ports(path):
    text = need(path).read_text()
    header = re.search(r"^module\s+tme\s*\((.*?)\);(.*?)^\s*(?:wire|endmodule|\w+\s+\\?\S+\s*\()", text, re.S | re.M)
    if not header:
        raise CheckError(f"{path}: no module tme")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 header.group(2), re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            ports[name.strip()] = (direction, width)
    order = [name.strip() for name in header.group(1).split(",")]
    if sorted(order) != sorted(ports):
        raise CheckError(f"{path}: the port list and the declarations of tme differ")
    return ports


def bits(ports):
    for name, (direction, width) in ports.items():
        if width == 0:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


# Wrapper with the model as its only instance, so that the top's ports carry the block's names
def write_wrapper(ports, path):
    lines = [f"module tme_top ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    lines.append("  tme u_tme (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# LEF
def read_lef(path):
    text = need(path).read_text()
    macro = re.search(r"^MACRO\s+tme\b(.*?)^END\s+tme\b", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path}: no MACRO tme")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path}: MACRO tme has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": layer_rects(pin)}
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = layer_rects(obstruction.group(1)) if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def layer_rects(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] in ("POLYGON", "VIA"):
            raise CheckError(f"the LEF holds a {words[0]}, which this check does not read")
    return shapes


def read_die(path):
    with open(need(path)) as handle:
        units = die = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            if units and die:
                break
    if not units or not die or len(die) != 4:
        raise CheckError(f"{path}: no rectangular DIEAREA")
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units


def planned_sides():
    # The plan is release 1.2's pin table, which the layout keeps: each signal pin's edge and layer
    table = need(ROOT / "flow/pins_release_1_2.txt").read_text()
    size = re.search(r"^size\s+(\S+)\s+(\S+)\s*$", table, re.M)
    if not size:
        raise CheckError("flow/pins_release_1_2.txt gives no size")
    width, height = float(size.group(1)), float(size.group(2))
    sides = {}
    layers = {}
    for line in table.splitlines():
        fields = line.split()
        if not fields or fields[0] != "pin":
            continue
        if len(fields) != 9:
            raise CheckError(f"flow/pins_release_1_2.txt: cannot read '{line}'")
        _, name, _, use, layer, x0, y0, x1, y1 = fields
        if use in ("power", "ground"):
            continue
        x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
        edges = [side for side, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                             ("north", y1 >= height)) if touches]
        if len(edges) != 1:
            raise CheckError(f"flow/pins_release_1_2.txt: pin {name} touches {len(edges)} die edges")
        sides[name] = edges[0]
        layers[name] = layer
    if not sides:
        raise CheckError("flow/pins_release_1_2.txt holds no signal pin")
    return sides, layers


def covered(rects, width, height):
    xs = sorted({0.0, width, *[value for rect in rects for value in (rect[0], rect[2]) if 0 < value < width]})
    ys = sorted({0.0, height, *[value for rect in rects for value in (rect[1], rect[3]) if 0 < value < height]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def check_lef(lef, die_def, netlist):
    findings = []
    size, pins, obstructions = read_lef(lef)
    width, height = read_die(die_def)
    report(f"LEF {lef.name}: macro {size[0]} x {size[1]} um, {len(pins)} pins; die {width} x {height} um")
    if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        findings.append(f"macro size {size[0]} x {size[1]} um differs from the die {width} x {height} um")

    # Signal pins: one for each port bit, with the netlist's direction, on the side and layer of release 1.2's table
    ports = dict(bits(netlist_ports(netlist)))
    sides, layers = planned_sides()
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        findings.append(f"port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        findings.append(f"pin {name} is not a port of the netlist")
    placed = {}
    for name, pin in sorted(signals.items()):
        if name not in ports:
            continue
        if pin["direction"] != ports[name].upper():
            findings.append(f"pin {name} is {pin['direction']}, the netlist has {ports[name]}")
        plan = [sides[name]] if name in sides else []
        if not pin["shapes"]:
            findings.append(f"pin {name} has no shape")
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            edges = [side for side, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                                 ("north", y1 >= height)) if touches]
            if len(edges) != 1:
                findings.append(f"pin {name} at ({x0}, {y0}) touches {len(edges)} die edges")
                continue
            placed.setdefault(edges[0], 0)
            placed[edges[0]] += 1
            if len(plan) != 1:
                findings.append(f"pin {name} is not in release 1.2's pin table")
            elif edges[0] != plan[0]:
                findings.append(f"pin {name} is on the {edges[0]} edge, planned {plan[0]}")
            if name in layers and layer != layers[name]:
                findings.append(f"pin {name} is on {layer}, release 1.2's pin table has {layers[name]}")
    report("LEF signal pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(placed.items())))

    # Obstructions over the whole block on every routing layer that it uses
    for number in range(1, 9):
        layer = f"M{number}"
        rects = [rect for shape_layer, rect in obstructions if shape_layer == layer]
        if not rects or not covered(rects, width, height):
            findings.append(f"the obstruction on {layer} does not cover the block")
    report("LEF obstructions on " + " ".join(sorted({layer for layer, _ in obstructions})))

    # Supply pins: straps on M9 of the planned width and pitch
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            findings.append(f"no {use} pin {name}")
            continue
        layers_used = {layer for layer, _ in pin["shapes"]}
        if layers_used != {"M9"}:
            findings.append(f"{name} has shapes on {' '.join(sorted(layers_used))}, not only on M9")
        lefts = sorted(rect[0] for layer, rect in pin["shapes"] if layer == "M9")
        widths = {round(rect[2] - rect[0], 4) for layer, rect in pin["shapes"] if layer == "M9"}
        pitches = {round(right - left, 4) for left, right in zip(lefts, lefts[1:])}
        if widths != {SUPPLY_WIDTH_UM} or pitches - {SUPPLY_PITCH_UM}:
            findings.append(f"{name} straps are {sorted(widths)} um wide at pitches {sorted(pitches)} um, "
                            f"planned {SUPPLY_WIDTH_UM} at {SUPPLY_PITCH_UM}")
        report(f"LEF {name}: {len(lefts)} straps on M9, widths {sorted(widths)} um, pitches {sorted(pitches)} um")
    return findings


# Timing sessions
def run_session(out, name, environment):
    log = out / f"{name}.log"
    report(f"{name}: timing ({log})")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/view_readback.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S,
                                    env=dict(os.environ, **environment)).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: timed out after {TIMEOUT_S} s")
    return parse_session(name, log.read_text(), status, environment.get("READBACK_ARC_PORTS", "").split())


# A session's slacks, worst slacks, reference arrivals, latest arrivals by launching clock and arc reports
def parse_session(name, text, status, arc_ports):
    slacks = {}
    for group, setup, hold in re.findall(r"^readback: slack (\w+) (\S+) (\S+)$", text, re.M):
        slacks[group] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    worst = re.search(r"^readback: worst (\S+) (\S+)$", text, re.M)
    references = {clock: (early, late)
                  for clock, early, late in re.findall(r"^readback: reference (\S+) (\S+) (\S+)$", text, re.M)}
    launches = {(port, clock): float(arrival)
                for port, clock, arrival in re.findall(r"^readback: launch (\S+) (\S+) (\S+)$", text, re.M)}
    arcs = {port: [line.rstrip() for line in body.splitlines() if line.strip()]
            for port, body in re.findall(r"^readback: arcs (\S+)\n(.*?)^readback: arcs end$", text, re.M | re.S)}
    if status != 0 or re.search(r"^Error", text, re.M) or set(slacks) != set(GROUPS) or not worst:
        tail = "\n".join("  " + line for line in text.splitlines()[-15:])
        raise CheckError(f"{name}: session failed (exit {status}):\n{tail}")
    if not launches:
        raise CheckError(f"{name}: no latest arrival by launching clock")
    if set(arcs) != set(arc_ports) or not all(arcs.values()):
        raise CheckError(f"{name}: arc reports for {sorted(arcs)} with {sorted(port for port in arcs if not arcs[port])} "
                         f"empty, expected {sorted(arc_ports)}")
    return slacks, (float(worst.group(1)), float(worst.group(2))), references, launches, arcs


# Sign-off's libraries for one corner, which must hold the corner's own cells
def signoff_libraries(script, cells):
    match = re.search(r"^set ::so::libs \[list (.*)\]$", need(script).read_text(), re.M)
    if not match:
        raise CheckError(f"{script}: no library list")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    if cells.name not in {pathlib.Path(library).name for library in libraries}:
        raise CheckError(f"{script}: sign-off timed this corner without {cells.name}")
    for library in libraries:
        need(library)
    return libraries


# Library name and nominal voltage and temperature from a Liberty header
def liberty_header(path):
    header = {}
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(need(path), "rt") as handle:
        for line in handle:
            if re.match(r"\s*cell\s*\(", line):
                break
            name = re.match(r"\s*library\s*\(\s*([^)\s]+)\s*\)", line)
            if name:
                header["library"] = name.group(1)
            nominal = re.match(r"\s*nom_(voltage|temperature)\s*:\s*(-?[\d.]+)\s*;", line)
            if nominal:
                header[nominal.group(1)] = float(nominal.group(2))
    if set(header) != {"library", "voltage", "temperature"}:
        raise CheckError(f"{path}: no library name, nom_voltage and nom_temperature before the first cell")
    return header


# A model must be its own corner's, named as its file and at the nominal voltage and temperature of the cells
def check_model(model, cells):
    header = liberty_header(model)
    nominal = liberty_header(cells)
    findings = []
    if header["library"] != model.stem:
        findings.append(f"{model.name} holds library {header['library']}")
    if (header["voltage"], header["temperature"]) != (nominal["voltage"], nominal["temperature"]):
        findings.append(f"{model.name} is at {header['voltage']} V, {header['temperature']} C, "
                        f"the cells of its corner at {nominal['voltage']} V, {nominal['temperature']} C")
    return header, findings


# The register that each clock's port budgets count from
def reference_pins(sdc):
    found = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]",
                                 need(sdc).read_text()):
        found.setdefault(clock, set()).add(pin)
    if not found or any(len(pins) != 1 for pins in found.values()):
        raise CheckError(f"{sdc}: not one reference register a clock ({found})")
    return {clock: pins.pop() for clock, pins in found.items()}


# Sign-off's own slacks: the worst of the corner, and the output ports, which are endpoints of their own
def signoff_slacks(table):
    worst = {}
    outputs = {}
    with open(need(table)) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = 1000 * float(fields[2])
            elif fields[0] == "slack" and fields[3] == "1":
                key = (fields[5], fields[1])
                outputs[key] = min(outputs.get(key, float("inf")), 1000 * float(fields[4]))
    if set(worst) != {"max", "min"}:
        raise CheckError(f"{table}: no worst setup and hold")
    return worst, outputs


def output_group(port):
    for group, pattern in (("arr_out", r"arr_ready"), ("post_out", r"post_ready"), ("res_out", r"res_(valid|data\[\d+\])"),
                           ("s_axi_out", r"s_axi_\w+(\[\d+\])?"), ("scan_out", r"scan_out\[\d+\]")):
        if re.fullmatch(pattern, port):
            return group
    return None


def text_value(value):
    return "untimed" if value is None else f"{value:+.1f}"



# Checksums that sign-off recorded for the routed DEF, found by its path
# A change's sign-off also reads the DEF it started from, so only the entry of this file counts.
def signed_layout(inputs, die_def):
    target = pathlib.Path(die_def).resolve()
    return [value for key, value in inputs.items()
            if key.endswith(".def") and (ROOT / key).resolve() == target]

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder for the same layout")
    parser.add_argument("--def", dest="die_def", required=True, help="routed DEF that the views were made from")
    parser.add_argument("--netlist", required=True, help="routed netlist that sign-off timed")
    parser.add_argument("--out", default=str(ROOT / "build/views-readback"), help="work folder")
    parser.add_argument("--lef", help="abstract to check, in place of the views' own")
    parser.add_argument("--only", choices=("lef", "timing"), help="run one part alone")
    parser.add_argument("--corners", nargs="+", choices=tuple(CORNERS), default=list(CORNERS),
                        help="corners to read back")
    parser.add_argument("--tolerance", type=float, default=10.0,
                        help="largest difference in ps by which the model may be more optimistic than flat timing")
    args = parser.parse_args()
    views = pathlib.Path(args.views).resolve()
    signoff = pathlib.Path(args.signoff).resolve()
    die_def = pathlib.Path(args.die_def).resolve()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    corners = [corner for corner in CORNERS if corner in args.corners]
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    lines = []
    failures = []

    def record(text=""):
        print(text, flush=True)
        lines.append(text)

    # Database and commit
    digest = sha256(need(die_def))
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    record(f"database {die_def} sha256 {digest}")
    record(f"commit {commit}{'-dirty' if dirty else ''}")

    # View files
    for path in sorted(views.iterdir()):
        if path.is_file() and path.suffix != ".log":
            record(f"view {path.name} {path.stat().st_size} bytes")

    if args.only != "timing":
        lef = pathlib.Path(args.lef).resolve() if args.lef else views / "tme.lef"
        findings = check_lef(lef, die_def, views / "tme.v")
        record(f"LEF {lef}: {len(findings)} findings")
        for finding in findings:
            record(f"  {finding}")
        if findings:
            failures.append("LEF")

    if args.only != "lef":
        # The views, their reports and sign-off must come from one layout
        inputs = json.loads(need(signoff / "report.json").read_text()).get("inputs", {})
        signed = signed_layout(inputs, die_def)
        if signed != [digest]:
            raise CheckError(f"sign-off in {signoff} timed another layout ({die_def.name} {signed})")
        netlist = need(args.netlist)
        parasitics = need(signoff / "parasitics/SS.spef")
        for name, source, digest in (
                ("cell_report.txt", die_def, sha256(die_def)), ("idle_power.txt", netlist, sha256(netlist)),
                ("idle_power.txt", parasitics, idle_power.undated_sha256(parasitics) + r" without its \*DATE line")):
            if not re.search(rf"^database \S+ sha256 {digest}$", need(views / name).read_text(), re.M):
                failures.append(name)
                record(f"{name} beside the views was not made from {source}")

        # Models of each corner and mode, and the cells that they were made from
        cells = {corner: need(platform / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz") for corner in corners}
        libraries = {}
        for corner in corners:
            view = CORNERS[corner]
            for mode in MODES:
                model = views / (f"tme_{view}.lib" if mode == "func" else f"tme_{mode}_{view}.lib")
                header, findings = check_model(model, cells[corner])
                record(f"{mode} {corner}: {model.name} is library {header['library']} at {header['voltage']} V, "
                       f"{header['temperature']} C")
                for finding in findings:
                    record(f"  {finding}")
                if findings:
                    failures.append(f"{mode} {corner} model")
                libraries[(mode, corner)] = model

        # Flat layout first, at each corner and mode, as sign-off held it
        sessions = {}
        for corner in corners:
            for mode in MODES:
                timing = signoff / "timing" / mode / corner
                references = reference_pins(timing / "effective.sdc")
                need(timing / "sta.tsv")
                sessions[(mode, corner)] = {
                    "READBACK_KIND": "flat", "READBACK_MODE": mode,
                    "READBACK_LIBS": " ".join(signoff_libraries(timing / "sta.tcl", cells[corner])),
                    "READBACK_NETLIST": str(netlist), "READBACK_TOP": "tme",
                    "READBACK_SPEF": str(need(signoff / "parasitics" / f"{corner}.spef")),
                    "READBACK_SDC": str(need(timing / "effective.sdc")),
                    "READBACK_REFERENCES": " ".join(f"{clock} {{{pin}}}" for clock, pin in references.items())}
        with ThreadPoolExecutor(max_workers=4) as pool:
            futures = {key: pool.submit(run_session, out, f"flat_{key[0]}_{key[1]}", environment)
                       for key, environment in sessions.items()}
            flat = {key: future.result() for key, future in futures.items()}

        # Outputs that registers on more than one clock launch in flat timing, whose model arcs are reported
        twice = sorted({port for key in flat for (port, _) in flat[key][3]
                        if len({clock for (other, clock) in flat[key][3] if other == port}) > 1})

        # Then the model, with the NIC's port clocks arriving as the block's reference registers
        ports = netlist_ports(views / "tme.v")
        wrapper = out / "tme_top.v"
        write_wrapper(ports, wrapper)
        sessions = {}
        for corner in corners:
            for mode in MODES:
                references = flat[(mode, corner)][2]
                clocks = ("clk", "axi_clk") if mode == "func" else ("clk",)
                if set(references) != set(clocks):
                    raise CheckError(f"flat {mode} {corner}: reference registers for {sorted(references)}, "
                                     f"expected {list(clocks)}")
                sessions[(mode, corner)] = {
                    "READBACK_KIND": "model", "READBACK_MODE": mode,
                    "READBACK_LIBS": f"{cells[corner]} {libraries[(mode, corner)]}",
                    "READBACK_NETLIST": str(wrapper), "READBACK_TOP": "tme_top",
                    "READBACK_ARRIVALS": " ".join(" ".join(references[clock]) for clock in clocks),
                    "READBACK_ARC_PORTS": " ".join(twice)}
                record(f"{mode} {corner}: reference arrivals " + ", ".join(
                    f"{clock} {references[clock][0]} to {references[clock][1]} ps" for clock in clocks))
        with ThreadPoolExecutor(max_workers=4) as pool:
            futures = {key: pool.submit(run_session, out, f"model_{key[0]}_{key[1]}", environment)
                       for key, environment in sessions.items()}
            models = {key: future.result() for key, future in futures.items()}

        # The flat stand-in must give sign-off's own figures
        for corner in corners:
            for mode in MODES:
                worst, outputs = signoff_slacks(signoff / "timing" / mode / corner / "sta.tsv")
                slacks, flat_worst = flat[(mode, corner)][:2]
                record(f"flat {mode} {corner}: worst setup {flat_worst[0]:+.1f} ps, hold {flat_worst[1]:+.1f} ps; "
                       f"sign-off {worst['max']:+.1f} ps, {worst['min']:+.1f} ps")
                if abs(flat_worst[0] - worst["max"]) > 1 or abs(flat_worst[1] - worst["min"]) > 1:
                    failures.append(f"flat {mode} {corner}")
                by_group = {}
                for (port, side), slack in outputs.items():
                    group = output_group(port)
                    if group is None:
                        raise CheckError(f"output {port} belongs to no port group")
                    key = (group, 0 if side == "max" else 1)
                    by_group[key] = min(by_group.get(key, float("inf")), slack)
                for (group, index), slack in sorted(by_group.items()):
                    if slacks[group][index] is None or abs(slacks[group][index] - slack) > 1:
                        record(f"  {group} {('setup', 'hold')[index]}: flat {text_value(slacks[group][index])}, "
                               f"sign-off {slack:+.1f} ps")
                        failures.append(f"flat {mode} {corner} {group}")

        # Model against flat timing, port group by port group
        record("")
        record("mode    group       corner     setup: model     flat     diff      hold: model     flat     diff")
        for mode in MODES:
            for group in GROUPS:
                for corner in corners:
                    model = models[(mode, corner)][0][group]
                    stand_in = flat[(mode, corner)][0][group]
                    row = f"{mode:7s} {group:11s} {corner:6s}"
                    for index, side in enumerate(("setup", "hold")):
                        if model[index] is None or stand_in[index] is None:
                            difference = "" if model[index] == stand_in[index] else "MISSING"
                        elif (mode, group, side) in UNLIKE:
                            difference = "bound"
                        else:
                            difference = f"{model[index] - stand_in[index]:+.1f}"
                            if model[index] - stand_in[index] > args.tolerance:
                                difference += " OPTIMISTIC"
                        row += f"  {text_value(model[index]):>15s} {text_value(stand_in[index]):>8s} {difference:>8s}"
                        if "MISSING" in difference or "OPTIMISTIC" in difference:
                            failures.append(f"{mode} {group} {corner} {side}")
                    record(row)
        for (mode, group, side), reason in UNLIKE.items():
            record(f"{mode} {group} {side}: not compared, because {reason}")

        # Latest arrival at each output launched on two clocks, flat by clock and in the model, with the model's arcs
        record("")
        record(f"outputs launched on more than one clock in flat timing: {' '.join(twice) if twice else 'none'}")
        if twice:
            record("each: the latest arrival from each launching clock in flat timing and in the model, then the "
                   "model's clk-to-output arcs as the timer reads them, min:max delay in ps")
        for port in twice:
            for mode in MODES:
                for corner in corners:
                    launches = flat[(mode, corner)][3]
                    by_clock = ", ".join(f"{clock} {arrival:.1f}" for (other, clock), arrival in sorted(launches.items())
                                         if other == port)
                    model = [arrival for (other, _), arrival in models[(mode, corner)][3].items() if other == port]
                    record(f"{port} {mode} {corner}: latest arrival flat {by_clock or 'none'}; "
                           f"model {', '.join(f'{arrival:.1f}' for arrival in model) or 'none'} ps")
                    for line in models[(mode, corner)][4][port]:
                        record(f"  {line}")

    (out / "readback.txt").write_text("\n".join(lines) + "\n")
    report(f"report in {out / 'readback.txt'}")
    if failures:
        report("FAIL " + ", ".join(failures))
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, idle_power.CheckError) as error:
        report(f"FAIL {error}")
        sys.exit(2)
