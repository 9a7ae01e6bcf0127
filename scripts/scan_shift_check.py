#!/usr/bin/env python3
"""Scan shift check of a netlist."""

import argparse
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHAIN_COUNT = 8
TESTBENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
TIMEOUT_S = 1800

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def report(message):
    print(f"scan_shift_check: {message}", flush=True)


class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.loads = {}
        self.outputs = {}
        self.drivers = {}
        body = text[text.index(");") + 2:]
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.strip()
            connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.outputs[(name, pin)] = net
                    self.drivers[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # Treat an assign as a buffer from its right side to its left
        self.aliases = {}
        self.alias_sources = {}
        for target, source in ASSIGN.findall(body):
            self.aliases.setdefault(source.strip(), []).append(target.strip())
            self.alias_sources[target.strip()] = source.strip()

    # Whether a net carries scan_mode, uninverted, through buffers and inverters that layout repair may add
    def is_scan_mode(self, net):
        inverted = False
        for _ in range(64):
            if net == "scan_mode":
                return not inverted
            if net in self.alias_sources:
                net = self.alias_sources[net]
                continue
            name = self.drivers.get(net)
            if name is None:
                return False
            master, connections = self.cells[name]
            if re.match(r"(BUF|HB)", master):
                net = connections["A"]
            elif master.startswith("INV"):
                net = connections["A"]
                inverted = not inverted
            else:
                return False
        return False

    # Follow a net through buffers and inverters, collecting scan inputs, gates and ports
    def fanout(self, net, inverted=False, depth=0):
        reached = []
        if depth > 64:
            return reached
        reached.append(("NET", net, inverted))
        for target in self.aliases.get(net, []):
            reached += self.fanout(target, inverted, depth + 1)
        for name, pin in self.loads.get(net, []):
            master = self.cells[name][0]
            if pin == "A" and re.match(r"(BUF|HB)", master):
                reached += self.fanout(self.cells[name][1]["Y"], inverted, depth + 1)
            elif pin == "A" and master.startswith("INV"):
                reached += self.fanout(self.cells[name][1]["Y"], not inverted, depth + 1)
            else:
                reached.append((name, pin, inverted))
        return reached

    # Trace one chain from its scan input to its scan output
    def trace(self, chain):
        net = f"scan_in[{chain}]"
        inversions = 0
        members = []
        while True:
            reached = self.fanout(net)
            scan_inputs = [(name, inverted) for name, pin, inverted in reached
                           if pin == "SI" and self.cells[name][0].startswith("SDF")]
            gates = [(name, pin, inverted) for name, pin, inverted in reached
                     if name != "NET" and self.cells[name][0].startswith("AND2")
                     and self.is_scan_mode(self.cells[name][1].get("B" if pin == "A" else "A"))]
            if len(scan_inputs) + len(gates) != 1:
                raise ValueError(f"chain {chain} forks or breaks after {len(members)} flops "
                                 f"({len(scan_inputs)} scan inputs, {len(gates)} scan_mode gates on net {net})")
            if gates:
                break
            name, inverted = scan_inputs[0]
            if name in members:
                raise ValueError(f"chain {chain} loops at {name}")
            members.append(name)
            inversions += int(inverted)
            if "QN" in self.cells[name][1]:
                inversions += 1
                net = self.cells[name][1]["QN"]
            elif "Q" in self.cells[name][1]:
                net = self.cells[name][1]["Q"]
            else:
                raise ValueError(f"chain {chain}: flop {name} drives nothing")

        # Check that the gate reaches this chain's own port
        name, pin, inverted = gates[0]
        inversions += int(inverted)
        port = f"scan_out[{chain}]"
        ends = [item for item in self.fanout(self.cells[name][1]["Y"]) if item[0] == "NET" and item[1] == port]
        if not ends:
            raise ValueError(f"chain {chain}: gate {name} does not reach {port}")
        inversions += int(ends[0][2])
        return members, inversions % 2 == 1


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


def simulate(name, netlist, chains, simulator, cells, out):
    arguments = ["+nospecify", str(netlist), *cells]
    for model in sorted((ROOT / "tb" / "models").glob("*.sv")):
        arguments += ["-v", str(model)]
    arguments.append(str(TESTBENCH))
    for chain, (members, inverting) in enumerate(chains):
        arguments += [f"+length{chain}={len(members)}", f"+invert{chain}={int(inverting)}"]
    file_list = out / f"{name}.f"
    file_list.write_text("\n".join(arguments) + "\n")
    log = out / f"{name}.log"
    report(f"{name}: simulating {netlist.name} ({log})")

    command = simulator + ["-f", str(file_list)]
    status = None
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                handle.write(line)
                if line.startswith("scan_shift_tb:"):
                    print("  " + line.rstrip(), flush=True)
            status = process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            report(f"{name}: FAIL simulation timed out after {TIMEOUT_S} s")
            return False

    text = log.read_text()
    if "scan_shift_tb: start" not in text:
        report(f"{name}: FAIL the testbench did not start (exit {status}), last lines of the log:")
        for line in text.splitlines()[-15:]:
            print("  " + line)
        return False
    if status != 0 or "scan_shift_tb: PASS" not in text:
        report(f"{name}: FAIL (exit {status})")
        return False
    report(f"{name}: PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist, for example build/tme/final.v")
    parser.add_argument("--out", default=str(ROOT / "build" / "scripts" / "scan_shift"), help="work folder")
    parser.add_argument("--self-test", action="store_true",
                        help="cut one scan connection in a copy of the netlist and expect the check to fail")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    netlist = pathlib.Path(args.netlist).resolve()

    # Find the simulator, the models and the netlist
    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        report("FAIL SIMULATOR is not set (see tools/tools.mk)")
        return 2
    if shutil.which(simulator[0]) is None:
        report(f"FAIL simulator '{simulator[0]}' not found")
        return 2
    cell_models = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    if not (cell_models / "asap7sc7p5t_SEQ_RVT_TT_220101.v").is_file():
        report(f"FAIL cell models not found in {cell_models}")
        return 2
    if not TESTBENCH.is_file():
        report(f"FAIL testbench {TESTBENCH} not found")
        return 2
    if not netlist.is_file() or netlist.stat().st_size == 0:
        report(f"FAIL netlist {netlist} is missing or empty")
        return 2
    out.mkdir(parents=True, exist_ok=True)

    # Trace the chains
    text = netlist.read_text()
    design = Netlist(text)
    scan_flops = {name for name, (master, _) in design.cells.items() if master.startswith("SDF")}
    chains = []
    try:
        for chain in range(CHAIN_COUNT):
            members, inverting = design.trace(chain)
            chains.append((members, inverting))
            report(f"chain {chain}: {len(members)} flops, {'inverting' if inverting else 'non-inverting'}, "
                   f"first {members[0]}, last {members[-1]}")
    except ValueError as error:
        report(f"FAIL {error}")
        return 1
    stitched = sum(len(members) for members, _ in chains)
    report(f"{stitched} of {len(scan_flops)} scan flops on the chains")
    if stitched != len(scan_flops):
        report("FAIL some scan flops are on no chain")
        return 1
    cells = cell_options(cell_models, out)

    # Cut the scan input of a flop in the middle of chain 5, keeping the chain list of the good netlist
    if args.self_test:
        chain = 5
        members = chains[chain][0]
        victim = members[len(members) // 2]
        net = design.cells[victim][1]["SI"]
        pattern = re.compile(r"(\s" + re.escape(victim) + r"\s*\(.*?\.SI\()" + re.escape(net) + r"(\s*\))", re.S)
        cut, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(2), text, count=1)
        if count != 1:
            report(f"FAIL cannot cut the scan input of {victim}")
            return 2
        copy = out / "self_test" / "cut.v"
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(cut)
        report(f"self-test: tied SI of {victim} (flop {len(members) // 2} of chain {chain}) to 0 in {copy}")
        if simulate("self_test", copy, chains, simulator, cells, out):
            report("self-test: FAIL the check passed with a cut chain")
            return 1
        log = (out / "self_test.log").read_text()
        failed = set(re.findall(r"^scan_shift_tb: chain (\d) FAIL", log, re.M))
        if failed != {str(chain)}:
            report(f"self-test: FAIL expected chain {chain} alone to fail, failed: {sorted(failed) or 'none'}")
            return 1
        report(f"self-test: PASS the check failed on chain {chain} alone")
        return 0

    if not simulate(f"gate_{netlist.stem}", netlist, chains, simulator, cells, out):
        report("FAIL")
        return 1
    report(f"PASS {CHAIN_COUNT} chains, {stitched} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
