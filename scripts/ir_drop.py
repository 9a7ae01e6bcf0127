#!/usr/bin/env python3
"""Static IR drop of the routed layout at the workload's power."""

import argparse
import csv
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

from build_paths import shown_name
from idle_power import LEF_FILES, LIBRARY_FILES, CheckError, period_ps, timed_period

ROOT = pathlib.Path(__file__).resolve().parent.parent
# The limit is a share of the SS corner's 0.63 V, as sign-off takes it; the share of the nominal 0.7 V is shown beside
SUPPLY_V = 0.63
NOMINAL_V = 0.7
SOURCE_SIZE_UM = 0.1
TIMEOUT_S = 3600
RAILS = ("VDD", "VSS")


def report(message):
    print(f"ir_drop: {message}", flush=True)


# Feed points of each rail from the sign-off configuration, on the block's M9 pins
def read_sources(path):
    try:
        with open(path, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    sources = {}
    for rail in RAILS:
        points = power.get("sources", {}).get(rail)
        if not points:
            raise CheckError(f"{path} gives no feed points for {rail}")
        for point in points:
            if len(point) != 3 or point[0] != "M9":
                raise CheckError(f"{rail} feed point {point} is not on M9")
        sources[rail] = [(float(x), float(y)) for _, x, y in points]
    return sources


# Write one rail's feed points as the solver reads them: x and y in um, size in um, volts
def write_sources(path, points, volts):
    with open(path, "w") as handle:
        for x, y in points:
            handle.write(f"{x:.3f},{y:.3f},{SOURCE_SIZE_UM},{volts}\n")


# Find the activity of the saturated window at one period, made from the same netlist
def activity_file(folder, netlist_digest, period):
    source = folder / "source.txt"
    activity = folder / "full_activity.txt"
    if not source.is_file() or not activity.is_file() or activity.stat().st_size == 0:
        raise CheckError(f"no activity at {period:g} ps in {folder} (run the idle-power check at that period)")
    text = source.read_text()
    match = re.search(r"^netlist \S+ sha256 (\w+)$", text, re.M)
    if match is None or match.group(1) != netlist_digest:
        raise CheckError(f"the activity in {folder} was not made from this netlist")
    if not re.search(rf"^period_ps {period:g}$", text, re.M):
        raise CheckError(f"the activity in {folder} is not at {period:g} ps")
    return activity


# Worst drop of a rail from the solver's voltage at each instance pin
def worst_drop(path, rail):
    worst = None
    try:
        with open(path, newline="") as handle:
            rows = csv.DictReader(handle)
            for row in rows:
                volts = float(row["Voltage"])
                drop = SUPPLY_V - volts if rail == "VDD" else volts
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if worst is None:
        raise CheckError(f"{path} holds no voltage")
    return worst


# Current into each memory through the vias from its M4 supply pins to the M5 straps above
def memory_currents(path, memories):
    currents = dict.fromkeys(memories, 0.0)
    try:
        with open(path, newline="") as handle:
            for row in csv.reader(handle):
                if row[:1] == ["Node0 Layer"] or row[0] != "M4" or row[3] != "M5":
                    continue
                x, y, amperes = float(row[1]), float(row[2]), abs(float(row[6]))
                for name, (_, box) in memories.items():
                    if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                        currents[name] += amperes
    except (OSError, IndexError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    return currents


# The solver's own summary of a rail's worst drop, in the order solved
def solver_drops(log):
    drops = []
    for net, drop in re.findall(r"^Net\s*:\s*(\w+)\s*\n(?:.*\n){0,6}?Worstcase IR drop\s*:\s*([-+.\deE]+) V",
                                log, re.M):
        drops.append((net, float(drop)))
    return drops


# Solve one period and return its lines for each extra memory power
def solve_period(period, activity, args, sources, out, lefs, libraries):
    folder = out / f"period_{period:g}ps"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.csv"):
        stale.unlink()
    for rail in RAILS:
        write_sources(folder / f"{rail}_sources.csv", sources[rail], SUPPLY_V if rail == "VDD" else 0.0)
    environment = dict(os.environ, IR_LEFS=" ".join(map(str, lefs)), IR_LIBS=" ".join(map(str, libraries)),
                       IR_DEF=str(args.def_file), IR_SPEF=str(args.spef), IR_SDC=str(args.sdc),
                       IR_PERIOD_PS=f"{period:g}", IR_TOP_RC=str(args.top_rc), IR_ACTIVITY=str(activity),
                       IR_MACRO_MW=" ".join(f"{value:g}" for value in args.macro_mw), IR_OUT=str(folder),
                       IR_SOURCES_VDD=str(folder / "VDD_sources.csv"),
                       IR_SOURCES_VSS=str(folder / "VSS_sources.csv"),
                       IR_GRID_TCL=str(args.grid_tcl or ""), PLATFORM_DIR=str(args.platform))
    log_path = folder / "ir_drop.log"
    report(f"{period:g} ps: solving {len(args.macro_mw)} memory powers on both rails ({shown_name(log_path)})")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                     str(ROOT / "scripts/ir_drop.tcl")], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{period:g} ps: the IR run timed out after {TIMEOUT_S} s")
    text = log_path.read_text()
    if status != 0 or re.search(r"^\[?ERROR", text, re.M):
        tail = "\n".join("  " + line for line in text.splitlines()[-15:])
        raise CheckError(f"{period:g} ps: the IR run failed (exit {status}):\n{tail}")
    if args.grid_tcl and f"ir_drop: grid changed by {args.grid_tcl}" not in text:
        raise CheckError(f"{period:g} ps: the grid change was not applied")
    return judge_period(folder, text, period, args.macro_mw, args.limit)


# Judge one period's run from its log and the solver's voltage and current files
def judge_period(folder, text, period, macro_mw, limit):
    timed_period(text, period, "ir_drop")
    tail = "\n".join("  " + line for line in text.splitlines()[-15:])

    # Check the activity and read the timer's power
    summary = re.search(r"^ir_drop: activity set on (\d+) nets, (\d+) nets without a driver", text, re.M)
    total = re.search(r"^Total\s+[-+.\deE]+\s+[-+.\deE]+\s+[-+.\deE]+\s+([-+.\deE]+)", text, re.M)
    macro = re.search(r"^Macro\s+[-+.\deE]+\s+[-+.\deE]+\s+[-+.\deE]+\s+([-+.\deE]+)", text, re.M)
    if not summary or not total or not macro:
        raise CheckError(f"{period:g} ps: the IR log has no activity or power summary:\n{tail}")
    annotated, missing = int(summary.group(1)), int(summary.group(2))
    if missing > 0.01 * annotated:
        raise CheckError(f"{period:g} ps: {missing} of {annotated} nets lack activity")
    memories = {}
    for name, watts, *box in re.findall(r"^ir_drop: memory (\S+) (\S+) W box (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        memories[name] = (float(watts), [float(value) for value in box])
    if not memories:
        raise CheckError(f"{period:g} ps: the IR log lists no memory")
    standard = float(total.group(1)) - float(macro.group(1))
    memory_power = sum(watts for watts, _ in memories.values())
    report(f"{period:g} ps: activity on {annotated} nets ({missing} without a driver), standard cells "
           f"{standard * 1e3:.3f} mW, {len(memories)} memories {memory_power * 1e3:.3f} mW at the timer")

    # Judge each rail for each extra memory power
    solved = solver_drops(text)
    if len(solved) != len(macro_mw) * len(RAILS):
        raise CheckError(f"{period:g} ps: the log has {len(solved)} rail summaries for "
                         f"{len(macro_mw) * len(RAILS)} solves")
    lines = {}
    step = iter(solved)
    for milliwatts in macro_mw:
        lines[milliwatts] = [f"period {period:g} ps: standard cells {standard * 1e3:.3f} mW, memories "
                             f"{(memory_power + len(memories) * milliwatts * 1e-3) * 1e3:.3f} mW"]
        for rail in RAILS:
            net, summary_drop = next(step)
            stem = folder / f"{milliwatts:g}mW_{rail}"
            drop, instance, x, y = worst_drop(stem.with_name(stem.name + "_voltage.csv"), rail)
            if net != rail or abs(drop - summary_drop) > 0.006 * summary_drop + 5e-5:
                raise CheckError(f"{period:g} ps, {milliwatts:g} mW: {net} summary drop {summary_drop} V "
                                 f"disagrees with {drop:.6f} V from the voltages of {rail}")

            # Check that each memory drew its timer power and the extra
            currents = memory_currents(stem.with_name(stem.name + "_current.csv"), memories)
            for name, (watts, _) in memories.items():
                expected = (watts + milliwatts * 1e-3) / SUPPLY_V
                if abs(currents[name] - expected) > 0.02 * expected:
                    raise CheckError(f"{period:g} ps, {milliwatts:g} mW, {rail}: {name} draws "
                                     f"{currents[name] * 1e3:.3f} mA, not {expected * 1e3:.3f} mA")
            share = 100 * drop / SUPPLY_V
            verdict = "PASS" if share <= limit else "FAIL"
            lines[milliwatts].append(
                f"period {period:g} ps {rail}: worst {drop * 1e3:.3f} mV, {share:.3f}% of {SUPPLY_V} V "
                f"({100 * drop / NOMINAL_V:.3f}% of {NOMINAL_V} V) at {instance} ({x:.3f}, {y:.3f}), "
                f"limit {limit:g}%: {verdict}")
            report(lines[milliwatts][-1])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--netlist", required=True, help="routed netlist that the activity was simulated on")
    parser.add_argument("--spef", required=True, help="SS parasitics of the layout")
    parser.add_argument("--activity", required=True, help="work folder of the idle-power check")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/func.sdc"), help="functional constraints")
    parser.add_argument("--sources", default=str(ROOT / "signoff/tme.toml"), help="configuration with the feed points")
    parser.add_argument("--top-rc", default=str(ROOT / "flow/final_rc.tcl"), help="resistance of M8 and M9")
    parser.add_argument("--period-ps", dest="periods", type=period_ps, action="append", required=True,
                        help="core clock period in ps, once for each")
    parser.add_argument("--macro-mw", type=float, action="append", required=True,
                        help="power added to each memory in mW, once for each")
    parser.add_argument("--grid-tcl", help="script that changes the grid before the solve, for a study")
    parser.add_argument("--out", default=str(ROOT / "build/ir-drop"), help="report folder")
    parser.add_argument("--limit", type=float, default=2.0, help="largest drop in percent of the supply")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    for path_name in ("def_file", "netlist", "spef", "sdc", "sources", "top_rc", "grid_tcl", "activity"):
        value = getattr(args, path_name)
        if value is not None:
            setattr(args, path_name, pathlib.Path(value).resolve())
    if len(set(args.periods)) != len(args.periods) or len(set(args.macro_mw)) != len(args.macro_mw):
        parser.error("a period or a memory power is given twice")
    if any(value < 0 for value in args.macro_mw):
        parser.error("a memory power is negative")

    # Find the tool and the inputs
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    args.platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    libraries = [args.platform / "lib/NLDM" / name for name in LIBRARY_FILES]
    lefs = [args.platform / "lef" / name for name in LEF_FILES]
    inputs = [args.def_file, args.netlist, args.spef, args.sdc, args.sources, args.top_rc,
              args.platform / "setRC.tcl", *libraries, *lefs]
    for path in inputs + ([args.grid_tcl] if args.grid_tcl else []):
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"{path} is missing or empty")
    sources = read_sources(args.sources)
    netlist_digest = hashlib.sha256(args.netlist.read_bytes()).hexdigest()
    activities = {period: activity_file(args.activity / f"period_{period:g}ps", netlist_digest, period)
                  for period in args.periods}
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for milliwatts in args.macro_mw:
        (out / f"{milliwatts:g}mW.txt").unlink(missing_ok=True)
    report(f"feed points: {len(sources['VDD'])} on VDD and {len(sources['VSS'])} on VSS, from "
           f"{shown_name(args.sources)}")

    # Solve every period, then write one report for each memory power
    lines = {milliwatts: [] for milliwatts in args.macro_mw}
    for period in args.periods:
        for milliwatts, period_lines in solve_period(period, activities[period], args, sources, out, lefs,
                                                     libraries).items():
            lines[milliwatts] += period_lines
    failed = []
    for milliwatts, body in lines.items():
        verdict = "FAIL" if any(line.endswith("FAIL") for line in body) else "PASS"
        if verdict == "FAIL":
            failed.append(f"{milliwatts:g} mW")
        path = out / f"{milliwatts:g}mW.txt"
        header = [f"layout {shown_name(args.def_file)}", f"parasitics {shown_name(args.spef)}",
                  f"grid change {shown_name(args.grid_tcl)}" if args.grid_tcl else "grid as laid out",
                  f"static drop at SS ({SUPPLY_V} V) with the saturated workload's power, each memory at its timer "
                  f"power plus {milliwatts:g} mW (an estimate: the memory model is typical-only)"]
        path.write_text("\n".join(header + body + [f"ir_drop: {verdict}"]) + "\n")
        report(f"{milliwatts:g} mW: {verdict} ({shown_name(path)})")
    if failed:
        report(f"FAIL above {args.limit:g}% at {', '.join(failed)}")
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        report(f"FAIL {error}")
        sys.exit(2)
