#!/usr/bin/env python3
"""Worst paths of a signed-off layout."""

import argparse
import concurrent.futures
import fnmatch
import math
import pathlib
import re
import subprocess
import sys

TOP = "tme"
TIMEOUT_S = 1800
TOLERANCE_PS = 0.05

# Each table is one check of one mode, at the corner where it is tightest
CHECKS = [
    ("func", "SS", "max", "Functional setup, SS"),
    ("func", "FF", "min", "Functional hold, FF"),
    ("shift", "SS", "max", "Scan shift setup, SS"),
    ("shift", "FF", "min", "Scan shift hold, FF"),
]

# Port groups as the port budgets arrange them
PORT_GROUPS = [
    ("func", "arr_* inputs", "input", ["arr_valid", "arr_data[*]"]),
    ("func", "arr_ready", "output", ["arr_ready"]),
    ("func", "post_* inputs", "input", ["post_valid", "post_data[*]"]),
    ("func", "post_ready", "output", ["post_ready"]),
    ("func", "res_ready", "input", ["res_ready"]),
    ("func", "res_* outputs", "output", ["res_valid", "res_data[*]"]),
    ("func", "s_axi_* inputs", "input", ["s_axi_*"]),
    ("func", "s_axi_* outputs", "output", ["s_axi_*"]),
    ("func", "resets", "input", ["rst_n", "axi_rst_n"]),
    ("func", "axi_phase", "input", ["axi_phase"]),
    ("func", "scan_en, scan_mode", "input", ["scan_en", "scan_mode"]),
    ("func", "scan_in", "input", ["scan_in[*]"]),
    ("func", "scan_out", "output", ["scan_out[*]"]),
    ("shift", "scan_in", "input", ["scan_in[*]"]),
    ("shift", "scan_out", "output", ["scan_out[*]"]),
    ("shift", "resets", "input", ["rst_n", "axi_rst_n"]),
]

# Pipeline stage of a path, by its endpoint and, where that is not enough, its startpoint.
# The first rule that matches wins. Rules are (start pattern, end pattern, stage).
STAGES = [
    (r"(rst_n|axi_rst_n)$", r"u_clock_reset\.u_\w+_reset_sync\.", "reset synchronizer"),
    (r"(rst_n|axi_rst_n)$", r"", "reset, test-mode bypass"),
    (r"scan_in\[\d+\]$", r"", "scan chain"),
    (r"", r"scan_out\[\d+\]$", "scan chain"),
    (r"", r".*/SI$", "scan chain"),
    (r"[^./]+$", r"", "port input"),
    (r"", r"[^./]+$", "port output"),
    (r"", r".*u_\w+_ram\d?\.(mismatch|check_valid|check_expect)", "self-test compare"),
    (r"", r"u_memory_bist\.", "self-test controller"),
    (r".*u_entry_ram\.u_macro/rd_out", r"", "RD, entry read"),
    (r".*u_key_ram[01]\.u_macro/rd_out", r"", "RD, key read"),
    (r".*u_meta_ram\.u_macro/rdata_out", r"", "RD, meta read"),
    (r".*u_bank\d\.(init_walking|release_walking|walk_row)", r".*u_meta_ram\.u_macro/", "meta walk"),
    (r"", r".*u_macro/(addr_in|raddr_in)", "DS, memory address"),
    (r"", r".*u_macro/(ce_in|ren_in)", "DS, memory enable"),
    (r"", r".*u_(key|entry)_ram\d?\.u_macro/(we_in|wd_in)", "write buffer to memory"),
    (r"", r".*u_meta_ram\.u_macro/w", "CM, meta write"),
    (r"", r"u_bank\d\.rd_", "DS, lane dispatch"),
    (r"", r"u_bank\d\.sl_", "RD, way compare"),
    (r"", r"u_bank\d\.cm_", "SL, bin pick and merge"),
    (r"", r"u_bank\d\.buffer_", "CM, write buffer push"),
    (r"", r"u_bank\d\.(init_walking|release_walking|walk_row)", "meta walk"),
    (r"", r"u_wildcard_list\.search_key", "RD, wildcard key"),
    (r"", r"u_wildcard_list\.(first|second)_", "SL, wildcard two-hit pick"),
    (r"", r"u_wildcard_list\.", "CM, wildcard list update"),
    (r"", r"u_match_commit\.early_", "SL, version window check"),
    (r"", r"u_match_commit\.(grow|shrink|bin_small|wild_small|bin_live|wild_live)", "CM, sequence-window counts"),
    (r"", r"u_match_commit\.window_", "CM, version window"),
    (r"", r"u_match_commit\.remove_last", "CM, removal correction"),
    (r"", r"u_match_commit\.(hold|returned|release)", "CM, return hold and release"),
    (r"", r"u_match_commit\.\w+_done", "CM, finished operations"),
    (r"", r"u_match_commit\.", "CM, commit"),
    (r"", r"u_result_queue\.entry", "CM, result write"),
    (r"", r"u_result_queue\.", "RS, result output"),
    (r"", r"u_op_queue\.(dispatch|head)", "DS, dispatch"),
    (r"", r"u_op_queue\.", "HS, queue write"),
    (r"", r"u_(arrival|post)_hash\.", "HS, key hash"),
    (r"", r"u_(arrival|post)_buffer\.", "accept, ingress buffer"),
    (r"", r"u_control_registers\.response_", "control register read"),
    (r"", r"u_control_registers\.\w+_count", "counter increment"),
    (r"", r"u_control_registers\.", "control register write"),
    (r"", r"u_axi_slave\.", "AXI slave"),
    (r"", r"(clockgate\$_\d+|u_clock_reset\.u_\w+\.u_cell)/ENA$", "clock gate enable"),
    (r"", r"u_clock_reset\.", "clock gate control"),
]
STAGES = [(re.compile(start), re.compile(end), stage) for start, end, stage in STAGES]

REGISTER_PIN = re.compile(r"^(.*)\$_[A-Za-z0-9_]+_/[A-Za-z0-9_]+$")


class Failure(Exception):
    pass


def report(message):
    print(f"worst_paths: {message}", flush=True)


def need(path, what):
    if not path.is_file():
        raise Failure(f"missing {what}: {path}")
    return path


def ps(value_ns):
    return value_ns * 1000.0


def short(pin, keep_pin=False):
    if not pin:
        return "(none)"
    match = REGISTER_PIN.match(pin)
    if not match:
        return pin
    if keep_pin and not pin.endswith("/D"):
        return match.group(1) + pin[pin.rindex("/"):]
    return match.group(1)


def stage(start, end):
    for start_rule, end_rule, name in STAGES:
        if start_rule.match(start or "") and end_rule.match(end):
            return name
    raise Failure(f"no pipeline stage for the path {start} -> {end}; extend STAGES")


def port_match(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


# Sign-off's per-endpoint records

class Facts:
    def __init__(self, path):
        self.path = path
        self.ends = {"max": {}, "min": {}}
        self.worst = {}
        self.ports = {}
        self.delays = {}
        self.clocks = set()
        self.case = set()
        lines = need(path, "sign-off timing records").read_text().split("\n")
        if lines and lines[-1] == "":
            lines.pop()
        if not lines or lines[-1] != "end":
            raise Failure(f"{path}: no closing 'end' record, the file is cut short")
        for number, line in enumerate(lines[:-1], 1):
            try:
                self.read(line.split("\t"))
            except (ValueError, IndexError) as error:
                raise Failure(f"{path}:{number}: unreadable record ({error}): {line[:120]}")
        for side in ("max", "min"):
            if side not in self.worst:
                raise Failure(f"{path}: no 'worst {side}' record")
            if not self.ends[side]:
                raise Failure(f"{path}: no {side} slack records")
        if not self.ports:
            raise Failure(f"{path}: no port records")

    def read(self, fields):
        kind = fields[0]
        if not kind:
            raise ValueError("empty record kind")
        if kind == "slack":
            if len(fields) != 7:
                raise ValueError(f"{len(fields)} fields where 7 are expected")
            _, side, role, on_port, slack, end, start = fields
            if side not in self.ends or on_port not in ("0", "1") or not end:
                raise ValueError("bad side, port flag or endpoint")
            value = float(slack)
            if not math.isfinite(value):
                raise ValueError("slack is not a number")
            known = self.ends[side].get(end)
            if known is None or value < known[0]:
                self.ends[side][end] = (value, start, role)
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise ValueError("bad worst record")
            self.worst[fields[1]] = float(fields[2])
        elif kind == "port":
            if len(fields) < 6 or fields[2] not in ("input", "output", "inout", "tristate", "bidirect", "power", "ground"):
                raise ValueError("bad port record")
            self.ports[fields[1]] = fields[2]
        elif kind == "clock":
            if len(fields) < 5:
                raise ValueError("bad clock record")
            if fields[4]:
                self.clocks.add(fields[4])
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            value = float(fields[2])
            side = "max" if "-max" in fields else "min" if "-min" in fields else None
            port = fields[-1]
            if side is None or not port.startswith("ports:"):
                raise ValueError("delay without -min/-max or port")
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            self.delays.setdefault(port[6:], {})[side] = (value, clock)
        elif kind == "sdc" and fields[1] == "set_case_analysis":
            self.case.update(item.removeprefix("ports:") for item in fields[3].split(" "))

    def top(self, side, count):
        ranked = sorted(self.ends[side].items(), key=lambda item: (item[1][0], item[0]))
        return [(value, start, end, role) for end, (value, start, role) in ranked[:count]]


# Sign-off's path report

def path_blocks(path):
    blocks, current = [], None
    for line in need(path, "sign-off path report").read_text().split("\n"):
        if line.startswith("Startpoint:"):
            current = [line]
            blocks.append(current)
        elif current is not None:
            current.append(line)
    parsed = []
    for block in blocks:
        slack = [line for line in block if re.search(r"\sslack \((MET|VIOLATED)\)", line)]
        if len(slack) != 1:
            raise Failure(f"{path}: a path from '{block[0]}' has {len(slack)} slack lines")
        end = block.index(slack[0])
        parsed.append((float(slack[0].split()[0]), block[:end + 1]))
    if not parsed:
        raise Failure(f"{path}: no paths found")
    return parsed


# Inputs of the timer, as sign-off used them

def recorded(script, name):
    match = re.search(rf'^set ::so::{name} (.*)$', script, re.M)
    if not match:
        raise Failure(f"sign-off script has no '{name}' setting")
    return re.findall(r'"([^"]*)"', match.group(1))


NOTED = set()


def rebase(path, old_root, new_root, fallback):
    candidate = pathlib.Path(path)
    try:
        relative = candidate.relative_to(old_root)
    except ValueError:
        return need(candidate, "timer input")
    moved = new_root / relative
    if moved.is_file():
        return moved
    if fallback and candidate.is_file():
        # Only sign-off's library copies may come from where sign-off wrote them, never the layout or its parasitics.
        if candidate not in NOTED:
            report(f"note: {relative} is not in {new_root}, taken from {candidate}")
            NOTED.add(candidate)
        return candidate
    raise Failure(f"missing timer input: {moved}")


def timer_script(folder, mode, corner, side, netlist, count, work):
    here = folder / "timing" / mode / corner
    script = need(here / "sta.tcl", "sign-off timer script").read_text()
    old_root = pathlib.Path(recorded(script, "here")[0]).parent.parent.parent
    libraries = [rebase(path, old_root, folder, True) for path in recorded(script, "libs")]
    spef = rebase(recorded(script, "spef")[0], old_root, folder, False)
    constraints = need(here / "effective.sdc", "constraints as read by sign-off")
    with open(spef) as stream:
        divider = next((line.split()[1] for line in stream if line.startswith("*DIVIDER")), None)
    if divider is None:
        raise Failure(f"{spef}: no *DIVIDER line")

    lines = ["if {[catch {"]
    lines += [f"read_liberty {{{path}}}" for path in libraries]
    lines += [
        f"read_verilog {{{netlist}}}",
        f"link_design {TOP}",
        f"sta::set_path_divider {{{divider}}}",
        f"read_spef {{{spef}}}",
        "sta::set_path_divider /",
        "set_cmd_units -time ns -capacitance fF -resistance kohm",
        f"read_sdc {{{constraints}}}",
        "",
        f"set out [open {{{work / f'{mode}_{corner}.tsv'}}} w]",
        "proc name {object} { if {$object in {NULL {}}} { return {} }; sta::get_full_name $object }",
        "proc emit {args} { puts $::out [join $args \\t] }",
        "proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }",
        "",
        "# Record the worst slacks to compare with sign-off",
        "foreach side {max min} { emit worst $side [ns [sta::worst_slack_cmd $side]] }",
        "",
        "# Find the worst endpoints",
        f"set seen {{}}",
        f"foreach end [find_timing_paths -path_delay {side} -group_path_count {count} -endpoint_path_count 1 -sort_by_slack] {{",
        "    set pin [name [$end pin]]",
        "    if {$pin in $seen} continue",
        "    lappend seen $pin",
        f"    emit top {side} [ns [$end slack]] $pin [name [get_property $end startpoint]]",
        "}",
        "",
        "# Find the worst path of each port group",
    ]
    for group_mode, label, direction, patterns in PORT_GROUPS:
        if group_mode != mode:
            continue
        option = "-from" if direction == "input" else "-to"
        names = " ".join("{" + pattern + "}" for pattern in patterns)
        lines += [
            f"set ports [get_ports -quiet [list {names}]]",
            f"if {{![llength $ports]}} {{ error {{no port matches {' '.join(patterns)}}} }}",
            f"set ends [find_timing_paths -path_delay {side} {option} $ports -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]",
            "if {[llength $ends]} {",
            "    set end [lindex $ends 0]",
            f"    emit port {{{label}}} {side} [ns [$end slack]] [name [get_property $end startpoint]] [name [$end pin]]",
            "} else {",
            f"    emit port {{{label}}} {side} none",
            "}",
        ]
    lines += [
        "emit end",
        "close $out",
        "} message]} { puts \"Error: $message\"; exit 1 }",
        "puts {TIMER FINISHED}",
        "",
    ]
    path = work / f"{mode}_{corner}.tcl"
    path.write_text("\n".join(lines))
    return path


def run_timer(script, log):
    command = ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Failure(f"timer ran out of time after {TIMEOUT_S} s: {log}")
    except FileNotFoundError:
        raise Failure("the timer 'sta' is not on PATH")
    text = log.read_text()
    if result.returncode != 0 or "TIMER FINISHED" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        raise Failure(f"timer failed (exit {result.returncode}) {errors[:3]}, see {log}")


def read_timer(path):
    records = {"worst": {}, "top": [], "port": {}}
    lines = need(path, "timer records").read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise Failure(f"{path}: the timer records are cut short")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst":
                records["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "top":
                records["top"].append((float(fields[2]), fields[4], fields[3]))
            elif fields[0] == "port" and fields[3] == "none":
                records["port"][fields[1]] = None
            elif fields[0] == "port":
                records["port"][fields[1]] = (float(fields[3]), fields[4], fields[5])
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError) as error:
            raise Failure(f"{path}:{number}: unreadable record ({error}): {line[:120]}")
    return records


# Tables

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def literal(name):
    return f"``{name}``" if name and name != "(none)" else "(none)"


def group_name(label, mode):
    return re.sub(r"[\w*]*[_*][\w*]*", lambda match: literal(match.group(0)), label) + f" ({mode})"


def budget(facts, group_patterns, direction):
    names = [port for port, kind in facts.ports.items() if kind == direction and port_match(port, group_patterns)]
    if not names:
        raise Failure(f"{facts.path}: no {direction} port matches {' '.join(group_patterns)}")
    values = {"max": set(), "min": set()}
    clocks = set()
    for port in names:
        delays = facts.delays.get(port, {})
        for side in values:
            if side in delays:
                values[side].add(round(ps(delays[side][0]), 1))
                clocks.add(delays[side][1])
    text = []
    for side in ("max", "min"):
        found = sorted(values[side])
        if not found:
            text.append("none")
        elif len(found) == 1:
            text.append(f"{found[0]:g}")
        else:
            text.append(f"{found[0]:g} to {found[-1]:g}")
    return " / ".join(text), ", ".join(sorted(clocks)) or "none"


def check_coverage(facts):
    groups = [patterns for mode, _, direction, patterns in PORT_GROUPS if mode == "func"]
    for port, direction in sorted(facts.ports.items()):
        if direction not in ("input", "output") or port in facts.clocks or port not in facts.delays:
            continue
        if not any(port_match(port, patterns) for patterns in groups):
            raise Failure(f"{facts.path}: port {port} belongs to no port group; extend PORT_GROUPS")


def main():
    parser = argparse.ArgumentParser(description="Worst endpoints and port paths of a sign-off timing run.")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off output folder (holds timing/ and parasitics/)")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the tables and timer files")
    parser.add_argument("--netlist", type=pathlib.Path, help="routed netlist (default: layout/final.v or final.v in the sign-off folder)")
    parser.add_argument("--excerpt", type=pathlib.Path, help="where to write the report excerpt of the worst functional setup path")
    parser.add_argument("--run", help="name of the run for the excerpt's title (default: the sign-off folder's name)")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    folder = args.signoff.resolve()
    out = args.out.resolve()
    work = out / "timer"
    work.mkdir(parents=True, exist_ok=True)

    # Read sign-off's records
    facts = {}
    for mode, corner, _, _ in CHECKS:
        path = folder / "timing" / mode / corner / "sta.tsv"
        facts[mode, corner] = Facts(path)
        report(f"read {path.relative_to(folder)}: {len(facts[mode, corner].ends['max'])} setup and "
               f"{len(facts[mode, corner].ends['min'])} hold endpoints")
    check_coverage(facts["func", "SS"])

    # Find the worst functional setup path in sign-off's report
    worst = facts["func", "SS"].worst["max"]
    worst_end = facts["func", "SS"].top("max", 1)[0][2]
    slack, block = min(path_blocks(folder / "timing" / "func" / "SS" / "setup.rpt"), key=lambda item: item[0])
    if abs(ps(slack - worst)) > 0.05 + TOLERANCE_PS:
        raise Failure(f"setup.rpt's worst path ({ps(slack):.1f} ps) is not sign-off's worst ({ps(worst):.1f} ps)")
    endpoint = next((line.split()[1] for line in block if line.startswith("Endpoint:")), "")
    if not worst_end.startswith(endpoint):
        raise Failure(f"setup.rpt's worst path ends at {endpoint}, sign-off's worst endpoint is {worst_end}")

    # Time the port groups and the worst endpoints again
    if args.netlist:
        netlist = need(args.netlist.resolve(), "netlist")
    else:
        netlist = next((path for path in (folder / "layout" / "final.v", folder / "final.v") if path.is_file()), None)
        if netlist is None:
            raise Failure(f"no routed netlist in {folder} (layout/final.v or final.v)")
    report(f"netlist {netlist}")
    scripts = {(mode, corner): timer_script(folder, mode, corner, side, netlist, args.count, work)
               for mode, corner, side, _ in CHECKS}
    report(f"timing {len(scripts)} sessions in the timer, one thread each")
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        jobs = {key: pool.submit(run_timer, script, work / f"{key[0]}_{key[1]}.log") for key, script in scripts.items()}
        for key, job in jobs.items():
            job.result()
            report(f"timer {key[0]} {key[1]} finished")
    timer = {key: read_timer(work / f"{key[0]}_{key[1]}.tsv") for key in scripts}

    # Compare the timer with sign-off
    for mode, corner, side, _ in CHECKS:
        mine, theirs = timer[mode, corner], facts[mode, corner]
        for check_side in ("max", "min"):
            gap = ps(abs(mine["worst"][check_side] - theirs.worst[check_side]))
            if gap > TOLERANCE_PS:
                raise Failure(f"{mode} {corner} {check_side}: timer worst slack {ps(mine['worst'][check_side]):.2f} ps "
                              f"differs from sign-off's {ps(theirs.worst[check_side]):.2f} ps")
        listed = [value for value, _, _, _ in theirs.top(side, args.count)]
        timed = sorted(value for value, _, _ in mine["top"])[:args.count]
        if len(timed) != len(listed) or any(ps(abs(a - b)) > TOLERANCE_PS for a, b in zip(listed, timed)):
            raise Failure(f"{mode} {corner} {side}: timer's worst endpoints {timed} differ from sign-off's {listed}")
        report(f"{mode} {corner} {side}: timer matches sign-off, worst {ps(theirs.worst[side]):.1f} ps")

    # Endpoint tables
    text, rows_out = [], []
    for mode, corner, side, title in CHECKS:
        rows = []
        ranked = facts[mode, corner].top(side, args.count)
        if len(ranked) < args.count:
            raise Failure(f"{mode} {corner} {side}: only {len(ranked)} endpoints in sign-off's records")
        for value, start, end, role in ranked:
            name = stage(start, end)
            rows.append([f"{ps(value):.1f}", literal(short(start)), literal(short(end, True)), name])
            rows_out.append([mode, corner, side, f"{ps(value):.1f}", short(start), short(end, True), name, role])
        source = "From sign-off's endpoint records, which the timer reproduced."
        text += [title, "^" * len(title), "", source, "", rst_table(["Slack", "Start", "End", "Stage"], rows), ""]

    # Port tables
    for side, corner, title in (("max", "SS", "Port setup, SS"), ("min", "FF", "Port hold, FF")):
        rows = []
        for mode, label, direction, patterns in PORT_GROUPS:
            found = timer[mode, corner]["port"].get(label, "missing")
            if found == "missing":
                raise Failure(f"{mode} {corner}: the timer gave no record for port group {label}")
            limits, clock = budget(facts[mode, corner], patterns, direction)
            if direction == "output":
                theirs = [item for port, item in facts[mode, corner].ends[side].items()
                          if port in facts[mode, corner].ports and port_match(port, patterns)]
                listed = min((item[0] for item in theirs), default=None)
                if (listed is None) != (found is None) or (found and ps(abs(found[0] - listed)) > TOLERANCE_PS):
                    raise Failure(f"{mode} {corner} {label}: timer and sign-off disagree on the worst output path")
            if found is None:
                rows.append([group_name(label, mode), limits, clock, "no path", "", ""])
                continue
            value, start, end = found
            rows.append([group_name(label, mode), limits, clock, f"{ps(value):.1f}", literal(short(start)), literal(short(end, True))])
            rows_out.append([mode, corner, side, f"{ps(value):.1f}", short(start), short(end, True), f"port {label}", "port"])
        source = "From the timer on sign-off's inputs. The output paths agree with sign-off's records."
        text += [title, "^" * len(title), "", source, "",
                 rst_table(["Port group", "Budget, max / min (ps)", "Clock", "Slack", "Start", "End"], rows), ""]

    (out / "worst_paths.rst").write_text("\n".join(text))
    (out / "worst_paths.tsv").write_text("".join("\t".join(row) + "\n" for row in rows_out))
    report(f"wrote {out / 'worst_paths.rst'} and {out / 'worst_paths.tsv'}")

    # Write the excerpt
    excerpt = args.excerpt.resolve() if args.excerpt else out / "worst_setup_excerpt.txt"
    excerpt.parent.mkdir(parents=True, exist_ok=True)
    header = [f"Worst functional setup path at SS of {args.run or folder.name}, from sign-off's setup report.",
              "Written by scripts/worst_paths.py.",
              ""]
    excerpt.write_text("\n".join(header + [line.rstrip() for line in block]) + "\n")
    report(f"wrote {excerpt} ({len(block)} report lines, slack {ps(slack):.1f} ps)")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        report(f"FAIL: {error}")
        sys.exit(1)
