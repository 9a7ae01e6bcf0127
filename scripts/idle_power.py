#!/usr/bin/env python3
"""Idle-to-full standard-cell power."""

import argparse
import hashlib
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

from build_paths import shown_name

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCOPE = ("tme_tb", "dut")
SATURATION_LEAD_CYCLES = 300
SATURATED_CYCLES = 4000
TIMEOUT_S = 1800
DEFAULT_PERIOD_PS = 1000.0

LIBRARY_FILES = [
    f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz"
    for vt in ("RVT", "LVT", "SLVT")
    for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))
] + [f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib" for vt in ("RVT", "LVT", "SLVT")] + [
    "fakeram_256x128.lib", "fakeregfile_128x64.lib"]
LEF_FILES = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [
    "fakeram_256x128.lef", "fakeregfile_128x64.lef"]


class CheckError(Exception):
    pass


def report(message):
    print(f"idle_power: {message}", flush=True)


# Checksum of a SPEF without its *DATE line
# The extraction writes the time it ran into that line, so two builds of one layout would differ by it alone.
def undated_sha256(path):
    digest = hashlib.sha256()
    dated = 0
    try:
        with open(path, "rb") as handle:
            for line in handle:
                if line.startswith(b"*DATE"):
                    dated += 1
                else:
                    digest.update(line)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if dated != 1:
        raise CheckError(f"{path} has {dated} *DATE lines, not one")
    return digest.hexdigest()


# Make models of every Vt flavour, renamed from the RVT models at run time
def cell_options(cell_models, out):
    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    options = []
    for model in sorted(cell_models.glob("asap7sc7p5t_*_RVT_*.v")):
        options += ["-v", str(model)]
        text = model.read_text()
        for flavour in ("L", "SL", "SRAM"):
            copy = folder / f"{model.stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            options += ["-v", str(copy)]
    options += ["-v", str(cell_models / "empty.v")]
    return options


# Run the testbench's workload on the netlist and dump the nets of the design
def simulate(netlist, simulator, cell_models, out):
    vcd = out / "workload.vcd"
    dump = out / "activity_dump.sv"
    dump.write_text(
        "module activity_dump;\n"
        "  initial begin\n"
        f"    $dumpfile(\"{vcd}\");\n"
        f"    $dumpvars(1, {'.'.join(SCOPE)});\n"
        "  end\n"
        "endmodule\n\n"
        "bind tme_tb activity_dump u_activity_dump();\n")
    arguments = ["+nospecify", str(netlist), *cell_options(cell_models, out)]
    for model in sorted((ROOT / "tb" / "models").glob("*.sv")):
        arguments += ["-v", str(model)]
    arguments += [str(ROOT / "tb" / "tme_tb_pkg.sv"), str(ROOT / "tb" / "tme_tb.sv"), str(dump),
                  "--top", "tme_tb", "+test=workload"]
    file_list = out / "workload.f"
    file_list.write_text("\n".join(arguments) + "\n")
    log = out / "workload.log"
    if vcd.exists():
        vcd.unlink()

    report(f"simulating the workload on {netlist.name} ({shown_name(log)})")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(simulator + ["-f", str(file_list)], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the workload simulation timed out after {TIMEOUT_S} s")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("FIGURE", "BENCH", "  4000 cycles")):
            print("  " + line)
    if status != 0 or "BENCH PASS" not in text:
        tail = "\n".join("  " + line for line in text.splitlines()[-15:])
        raise CheckError(f"the workload simulation failed (exit {status}), last lines of the log:\n{tail}")
    figures = dict(re.findall(r"^FIGURE (idle_start_ns|idle_end_ns) (\d+)", text, re.M))
    if set(figures) != {"idle_start_ns", "idle_end_ns"}:
        raise CheckError("the workload did not print idle_start_ns and idle_end_ns")
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise CheckError(f"the simulation wrote no activity to {vcd}")
    return vcd, int(figures["idle_start_ns"]), int(figures["idle_end_ns"])


# Read the nets of the design and the time unit from the dump header
def read_header(handle):
    names = {}
    widths = {}
    scope = []
    timescale = None
    for line in handle:
        words = line.split()
        if words[:1] == ["$scope"]:
            scope.append(words[2])
        elif words[:1] == ["$upscope"]:
            scope.pop()
        elif words[:1] == ["$var"] and tuple(scope) == SCOPE:
            names[words[3]] = words[4]
            widths[words[3]] = int(words[2])
        elif words[:1] == ["$timescale"]:
            match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", line)
            timescale = int(match.group(1)) * {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6,
                                               "ps": 10**3, "fs": 1}[match.group(2)]
        if words[:1] == ["$enddefinitions"]:
            break
    if timescale is None or not names:
        raise CheckError("the activity dump has no timescale or no nets of tme_tb.dut")
    return names, widths, timescale


# Find the clock period and the first arrival, which starts the saturated traffic
def scan_ports(vcd):
    with open(vcd) as handle:
        names, _, timescale = read_header(handle)
        ports = {name: ident for ident, name in names.items()}
        clock_id = ports.get("clk")
        valid_id = ports.get("arr_valid")
        if clock_id is None or valid_id is None:
            raise CheckError("clk or arr_valid is missing from the activity dump")
        time = 0
        rises = []
        valid_rise = None
        for line in handle:
            if line[0] == "#":
                time = int(line[1:])
            elif line[0] == "1":
                ident = line[1:].strip()
                if ident == clock_id and len(rises) < 64:
                    rises.append(time)
                elif ident == valid_id and valid_rise is None:
                    valid_rise = time
            if valid_rise is not None and len(rises) >= 64:
                break
    if len(rises) < 64 or valid_rise is None:
        raise CheckError("no clock or no arrival traffic in the activity dump")
    periods = {b - a for a, b in zip(rises[32:], rises[33:])}
    if len(periods) != 1:
        raise CheckError(f"the clock period is not steady: {sorted(periods)}")
    return periods.pop() * timescale / 10**6, valid_rise * timescale / 10**6


# Count each net's transitions and high time in every window
def window_activity(vcd, windows):
    with open(vcd) as handle:
        names, widths, timescale = read_header(handle)
        pending = sorted((round(start * 10**6 / timescale), round(end * 10**6 / timescale), name)
                         for name, (start, end) in windows.items())
        values = {ident: "x" * width for ident, width in widths.items()}
        changed = {}
        result = {}
        window = None
        time = 0

        def close(stop):
            start, _, name, toggles, high = window
            for ident, value in values.items():
                since = max(changed.get(ident, start), start)
                for bit, level in enumerate(value):
                    if level == "1":
                        high[(ident, bit)] = high.get((ident, bit), 0) + stop - since
            result[name] = (toggles, high, stop - start)

        for line in handle:
            if line[0] == "#":
                time = int(line[1:])
                if window is not None and time > window[1]:
                    close(window[1])
                    window = None
                if window is None and pending and pending[0][0] <= time:
                    start, stop, name = pending.pop(0)
                    window = (start, stop, name, {}, {})
                if window is None and not pending:
                    break
                continue
            if line[0] == "$":
                continue
            if line[0] in "bB":
                text, ident = line[1:].split()
                width = widths.get(ident)
                if width is None:
                    continue
                text = text.rjust(width, "x" if text[0] in "xXzZ" else "0")
            else:
                ident = line[1:].strip()
                if ident not in widths:
                    continue
                text = line[0]
            old = values[ident]
            if window is not None:
                start, _, _, toggles, high = window
                since = max(changed.get(ident, start), start)
                for bit, (before, after) in enumerate(zip(old, text)):
                    if before == "1":
                        high[(ident, bit)] = high.get((ident, bit), 0) + time - since
                    if before != after and before in "01" and after in "01":
                        toggles[(ident, bit)] = toggles.get((ident, bit), 0) + 1
            values[ident] = text
            changed[ident] = time
    if pending or window is not None:
        raise CheckError("the activity dump ends before a power window")

    # Name each bit as the netlist does
    # An escaped name, such as a kept net that holds its bit, comes without its backslash, as the timer names it.
    bit_names = {}
    for ident, name in names.items():
        if name.startswith("\\"):
            name = name[1:].strip()
        width = widths.get(ident, 1)
        for bit in range(width):
            bit_names[(ident, bit)] = name if width == 1 else f"{name}[{width - 1 - bit}]"
    return result, bit_names, timescale


# Write one line a net: name, kind, transitions a picosecond (the Liberty time unit), duty
def write_activity(path, counts, bit_names, inputs, picoseconds, scale=1.0):
    toggles, high, duration = counts
    with open(path, "w") as handle:
        for key, name in sorted(bit_names.items(), key=lambda item: item[1]):
            kind = "port" if name.split("[")[0] in inputs else "net"
            handle.write(f"{{{name}}} {kind} {scale * toggles.get(key, 0) / (duration * picoseconds):.6g} "
                         f"{high.get(key, 0) / duration:.6g}\n")
    return len(bit_names)


# Read a core clock period in ps from the command line
# A period outside 100 ps to 100 ns is taken for a unit mistake, such as 1.25 meant in ns.
def period_ps(text):
    try:
        value = float(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not a period in ps")
    if not 100 <= value <= 100000:
        raise argparse.ArgumentTypeError(f"{text} ps is outside 100 ps to 100 ns")
    return value


# Check that the timer clocked clk at the period asked for
def timed_period(log, period, tag="idle_power"):
    match = re.search(rf"^{tag}: clk period ([-+.\deE]+) ps", log, re.M)
    if match is None:
        raise CheckError("the power log does not state the period of clk")
    timed = float(match.group(1))
    if abs(timed - period) > 0.01:
        raise CheckError(f"the constraints clocked clk at {timed:g} ps, not at {period:g} ps")
    return timed


def parse_groups(log):
    groups = {}
    for line in log.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                         r"([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)", line)
        if match:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Total"} - set(groups)
    if missing:
        raise CheckError(f"report_power has no row for {', '.join(sorted(missing))}")
    return groups


# Sort each instance into a group: clock tree, clock gates, flip-flops, other logic, macros
def instance_groups(path, masters):
    groups = {}
    vt_leakage = {}
    rows = 0
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            continue
        try:
            internal, switching, leakage, total = (float(value) for value in words[:4])
        except ValueError:
            continue
        name = words[4].replace("\\[", "[").replace("\\]", "]")
        master = masters.get(name)
        if master is None:
            raise CheckError(f"instance {name} of the power report is not in the netlist")
        rows += 1
        if master.startswith("fake"):
            group = "macros"
        elif master.startswith("ICG"):
            group = "clock gates"
        elif master.startswith(("SDF", "DFF", "DHL", "DLL")):
            group = "flip-flops and latches"
        elif name.startswith(("clkbuf", "clkload", "clkinv")) or master.startswith("CKINV"):
            group = "clock tree buffers"
        else:
            group = "other logic"
        sums = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        sums[0] += 1
        sums[1] += internal
        sums[2] += switching
        sums[3] += leakage
        sums[4] += total
        if group != "macros":
            vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(master.rsplit("_", 1)[-1], "other")
            counts = vt_leakage.setdefault(vt, [0, 0.0])
            counts[0] += 1
            counts[1] += leakage
    if rows < len(masters) * 0.9:
        raise CheckError(f"the instance report of {path.name} has {rows} rows for {len(masters)} instances")
    return groups, vt_leakage


# Compute the power of both windows at the SS corner at one period, each window in a session of its own
def power_runs(folder, files, netlist, spef, sdc, libraries, lefs, period):
    processes = {}
    for name, path in files.items():
        environment = dict(os.environ, POWER_LEFS=" ".join(map(str, lefs)),
                           POWER_LIBS=" ".join(map(str, libraries)), POWER_NETLIST=str(netlist),
                           POWER_SPEF=str(spef), POWER_SDC=str(sdc), POWER_PERIOD_PS=f"{period:g}",
                           POWER_ACTIVITY=str(path), POWER_INSTANCES=str(folder / f"{name}_instances.txt"))
        log = open(folder / f"{name}_power.log", "w")
        report(f"{name}: power at SS and {period:g} ps ({shown_name(folder / f'{name}_power.log')})")
        processes[name] = (subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                             str(ROOT / "scripts/idle_power.tcl")],
                                            stdout=log, stderr=subprocess.STDOUT, env=environment), log)
    results = {}
    for name, (process, log) in processes.items():
        try:
            status = process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"{name}: power run timed out")
        log.close()
        text = (folder / f"{name}_power.log").read_text()
        if status != 0 or "idle_power: instances written" not in text or re.search(r"^\[?ERROR", text, re.M):
            tail = "\n".join("  " + line for line in text.splitlines()[-15:])
            raise CheckError(f"{name}: power run failed (exit {status}):\n{tail}")
        timed_period(text, period)
        results[name] = (parse_groups(text), text)
    return results


# Judge one period: coverage of activity and parasitics, the two windows, and the breakdown
def judge_period(folder, results, masters, period, limit):
    for name, (groups, text) in results.items():
        summary = re.search(r"^idle_power: activity set on (\d+) nets, (\d+) nets without a driver", text, re.M)
        parasitics = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        open_outputs = re.search(r"^idle_power: (\d+) outputs drive nothing", text, re.M)
        if not summary or not parasitics or not open_outputs:
            raise CheckError(f"{name}: the power log has no activity, parasitics or open output summary")
        annotated, missing = int(summary.group(1)), int(summary.group(2))
        unannotated = int(parasitics.group(1)) - int(open_outputs.group(1))
        print(f"  {name}: activity on {annotated} nets ({missing} without a driver), "
              f"{unannotated} drivers of a loaded net without parasitics, {open_outputs.group(1)} outputs open")
        if missing + unannotated > 0.01 * annotated:
            raise CheckError(f"{name}: more than 1% of the nets lack activity or parasitics")

    # Compare the two windows
    standard = {}
    leakage = {}
    for name, (groups, _) in results.items():
        standard[name] = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock"))
        leakage[name] = sum(groups[group][2] for group in ("Sequential", "Combinational", "Clock"))
        print(f"  {name}: standard cells {standard[name] * 1e3:.4f} mW (sequential "
              f"{groups['Sequential'][3] * 1e3:.4f}, combinational {groups['Combinational'][3] * 1e3:.4f}, "
              f"clock {groups['Clock'][3] * 1e3:.4f}, leakage {leakage[name] * 1e3:.4f}), "
              f"macros {groups['Macro'][3] * 1e3:.4f} mW")
    if standard["full"] <= 0:
        raise CheckError("the full window has no standard-cell power")

    # Break the power down by instance group and Vt
    for name in results:
        groups, vt_leakage = instance_groups(folder / f"{name}_instances.txt", masters)
        print(f"  {name} by instance group (mW): count, internal, switching, leakage, total")
        for group, (count, internal, switching, leak, total) in sorted(groups.items()):
            print(f"    {group:24s} {count:6d} {internal * 1e3:9.4f} {switching * 1e3:9.4f} "
                  f"{leak * 1e3:9.4f} {total * 1e3:9.4f}")
        print(f"  {name} leakage by Vt (mW): " + ", ".join(
            f"{vt} {count} cells {leak * 1e3:.4f}" for vt, (count, leak) in sorted(vt_leakage.items())))

    # State the leakage that the limit still allows, added alike to both windows
    ratio = 100 * standard["idle"] / standard["full"]
    share = limit / 100
    headroom = (share * standard["full"] - standard["idle"]) / (1 - share)
    report(f"at {period:g} ps: full load {standard['full'] * 1e3:.4f} mW, idle {standard['idle'] * 1e3:.4f} mW "
           f"(leakage {leakage['idle'] * 1e3:.4f}), ratio {ratio:.2f}% (limit {limit:g}%), "
           f"added leakage allowed {headroom * 1e3:.4f} mW")
    return ratio <= limit, f"{period:g} ps {ratio:.2f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/tme/final.v"), help="routed netlist")
    parser.add_argument("--spef", help="SS parasitics of that netlist")
    parser.add_argument("--checksum", metavar="SPEF", help="print the sha256 of a SPEF without its *DATE line, and stop")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/func.sdc"), help="functional constraints")
    parser.add_argument("--period-ps", dest="periods", type=period_ps, action="append",
                        help=f"core clock period to state power at, in ps, once for each (default {DEFAULT_PERIOD_PS})")
    parser.add_argument("--out", default=str(ROOT / "build/scripts/idle_power"), help="work folder")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle-to-full ratio in percent")
    args = parser.parse_args()
    if args.checksum:
        print(undated_sha256(args.checksum))
        return 0
    if not args.spef:
        parser.error("--spef is required")
    periods = args.periods or [DEFAULT_PERIOD_PS]
    if len(set(periods)) != len(periods):
        parser.error("a period is given twice")
    out = pathlib.Path(args.out).resolve()
    netlist = pathlib.Path(args.netlist).resolve()
    spef = pathlib.Path(args.spef).resolve()
    sdc = pathlib.Path(args.sdc).resolve()

    # Find the tools, the models and the inputs
    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        raise CheckError("SIMULATOR is not set (see tools/tools.mk)")
    for tool in (simulator[0], "openroad"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    cell_models = platform / "verilog/stdcell"
    libraries = [platform / "lib/NLDM" / name for name in LIBRARY_FILES]
    lefs = [platform / "lef" / name for name in LEF_FILES]
    for path in [netlist, spef, sdc, cell_models / "empty.v", *libraries, *lefs]:
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"{path} is missing or empty")
    out.mkdir(parents=True, exist_ok=True)

    # Name the parasitics by their content, which the views check against the database
    spef_digest = undated_sha256(spef)
    print(f"database {shown_name(args.spef)} sha256 {spef_digest} without its *DATE line", flush=True)

    # Simulate and find the windows
    vcd, idle_start, idle_end = simulate(netlist, simulator, cell_models, out)
    period, traffic_start = scan_ports(vcd)
    full_start = traffic_start + SATURATION_LEAD_CYCLES * period
    full_end = full_start + SATURATED_CYCLES * period
    if full_end > idle_start or idle_end <= idle_start:
        raise CheckError(f"the windows overlap or are empty: full {full_start:.0f} to {full_end:.0f} ns, "
                         f"idle {idle_start} to {idle_end} ns")
    windows = {"full": (full_start, full_end), "idle": (float(idle_start), float(idle_end))}
    for name, (start, end) in windows.items():
        report(f"{name} window {start:.1f} to {end:.1f} ns ({(end - start) / period:.0f} cycles of {period} ns)")
    activity, bit_names, timescale = window_activity(vcd, windows)
    valid_key = next(key for key, name in bit_names.items() if name == "arr_valid")
    duty = {name: high.get(valid_key, 0) / duration for name, (_, high, duration) in activity.items()}
    report(f"arr_valid high for {100 * duty['full']:.1f}% of the full window and "
           f"{100 * duty['idle']:.1f}% of the idle window")
    if duty["full"] < 0.9:
        raise CheckError("the full window is not saturated")
    text = netlist.read_text()
    inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M))
    masters = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master not in ("module", "assign"):
            masters[name.lstrip("\\")] = master
    netlist_digest = hashlib.sha256(text.encode()).hexdigest()

    # State power at each period from the one simulation
    # The bench runs the netlist without cell delays, so its activity per cycle does not depend on the period.
    # Each net keeps its transitions per cycle and its duty, its rate is scaled to the period asked for, and the
    # timer reads the constraints at that period.
    verdicts = []
    for target in periods:
        folder = out / f"period_{target:g}ps"
        folder.mkdir(parents=True, exist_ok=True)
        scale = period * 1000 / target
        report(f"at {target:g} ps: transition rates of the {period} ns simulation scaled by {scale:g}")
        files = {}
        for name, counts in activity.items():
            files[name] = folder / f"{name}_activity.txt"
            nets = write_activity(files[name], counts, bit_names, inputs, timescale / 1000, scale)
            report(f"{name}: activity of {nets} nets in {shown_name(files[name])}")
        (folder / "source.txt").write_text(
            f"netlist {netlist} sha256 {netlist_digest}\nspef {spef} sha256 {spef_digest}\n"
            f"period_ps {target:g}\nbench_period_ps {period * 1000:g}\n")
        results = power_runs(folder, files, netlist, spef, sdc, libraries, lefs, target)
        verdicts.append(judge_period(folder, results, masters, target, args.limit))

    if not all(passed for passed, _ in verdicts):
        report("FAIL at " + ", ".join(text for passed, text in verdicts if not passed))
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        report(f"FAIL {error}")
        sys.exit(2)
