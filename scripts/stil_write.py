#!/usr/bin/env python3
# STIL scan patterns from the pattern file

import argparse
import gzip
import hashlib
import io
import json
import os
import re
import sys
import time

from build_paths import source_name

CLOCK = "clk"
SCAN_ENABLE = "scan_en"
SCAN_MODE = "scan_mode"
SHIFT_HIGH = ("scan_en", "scan_mode", "rst_n", "axi_rst_n", "axi_phase")
TABLE = "_default_WFT_"
PERIOD_NS = 10
STROBE_NS = 4
CLOCK_RISE_NS = 5
CLOCK_FALL_NS = 9
NAMES_PER_LINE = 8


def report(message):
    print(f"stil_write: {message}", flush=True)


def read_json(path, label):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise ValueError(f"cannot read {label} {path}: {error}")
    try:
        return json.loads(data), hashlib.sha256(data).hexdigest()
    except (UnicodeDecodeError, json.JSONDecodeError) as error:
        raise ValueError(f"{label} {path} is not JSON: {error}")


def quoted(name):
    if '"' in name:
        raise ValueError(f"signal or cell name {name} holds a quote")
    return f'"{name}"'


def expression(names, indent):
    lines = []
    for start in range(0, len(names), NAMES_PER_LINE):
        lines.append(" + ".join(quoted(name) for name in names[start:start + NAMES_PER_LINE]))
    return "'" + (" +\n" + indent).join(lines) + "'"


def check_inputs(patterns, chains):
    inputs, outputs = patterns.get("inputs"), patterns.get("outputs")
    if not isinstance(inputs, list) or not isinstance(outputs, list) or not isinstance(patterns.get("patterns"), list):
        raise ValueError("the pattern file has no inputs, outputs or patterns list")
    if not patterns["patterns"]:
        raise ValueError("the pattern file holds no patterns")
    names = inputs + outputs
    if len(set(names)) != len(names):
        raise ValueError("a port is listed twice in the pattern file")
    if CLOCK in names:
        raise ValueError(f"{CLOCK} is listed among the pattern file's ports")
    for name in (SCAN_ENABLE, SCAN_MODE):
        if name not in inputs:
            raise ValueError(f"{name} is not among the pattern file's inputs")
    if patterns.get("netlist_sha256") != chains.get("netlist_sha256"):
        raise ValueError("the pattern file and the chain map were made from different netlists (netlist_sha256)")
    if not chains.get("chains"):
        raise ValueError("the chain map holds no chains")
    for chain in chains["chains"]:
        if chain["scan_in"] not in inputs or chain["scan_out"] not in outputs:
            raise ValueError(f"chain {chain['index']}: {chain['scan_in']} or {chain['scan_out']} is not a port "
                             f"of the pattern file")
        if chain["length"] != len(chain["cells"]) or not chain["cells"]:
            raise ValueError(f"chain {chain['index']}: length {chain['length']} and {len(chain['cells'])} cells")
    enable, mode = inputs.index(SCAN_ENABLE), inputs.index(SCAN_MODE)

    for pattern in patterns["patterns"]:
        where = f"pattern {pattern.get('index')}"
        for key, values in (("load", pattern.get("load")), ("unload", pattern.get("unload"))):
            if not isinstance(values, list) or len(values) != len(chains["chains"]):
                raise ValueError(f"{where}: {key} does not hold one string per chain")
            allowed = "01" if key == "load" else "01X"
            for chain, value in zip(chains["chains"], values):
                if len(value) != chain["length"] or not re.fullmatch(f"[{allowed}]*", value):
                    raise ValueError(f"{where}: {key} of chain {chain['index']} is not {chain['length']} "
                                     f"characters of {allowed}")
        if pattern.get("source") == "chain":
            if pattern.get("capture") is not False:
                raise ValueError(f"{where}: the chain test has a capture")
            continue
        if pattern.get("capture") is not True:
            raise ValueError(f"{where}: a {pattern.get('source')} pattern without a capture")
        if len(pattern.get("inputs", "")) != len(inputs) or not re.fullmatch("[01X]*", pattern["inputs"]):
            raise ValueError(f"{where}: inputs are not {len(inputs)} characters of 01X")
        if len(pattern.get("outputs", "")) != len(outputs) or not re.fullmatch("[01X]*", pattern["outputs"]):
            raise ValueError(f"{where}: outputs are not {len(outputs)} characters of 01X")
        if pattern["inputs"][enable] != "0" or pattern["inputs"][mode] != "1":
            raise ValueError(f"{where}: capture needs {SCAN_ENABLE} = 0 and {SCAN_MODE} = 1")


# Scan data, listed in shift order

def shift_order(values, mask):
    ordered = values[::-1]
    known = format(int(ordered.replace("X", "0"), 2) ^ mask, f"0{len(values)}b")
    pieces = []
    last = 0
    for run in re.finditer("X+", ordered):
        pieces += [known[last:run.start()], run.group()]
        last = run.end()
    return "".join(pieces) + known[last:]


def inversion_mask(chain, key):
    return int("".join("1" if cell[key] else "0" for cell in reversed(chain["cells"])), 2)


def write_stil(stream, patterns, chains, sources):
    inputs, outputs = patterns["inputs"], patterns["outputs"]
    chain_list = chains["chains"]
    scan_ins = [chain["scan_in"] for chain in chain_list]
    scan_outs = [chain["scan_out"] for chain in chain_list]
    out = stream.write
    load_masks = [inversion_mask(chain, "invert_from_scan_in") for chain in chain_list]
    unload_masks = [inversion_mask(chain, "invert_to_scan_out") for chain in chain_list]

    out("STIL 1.0;\n\n")
    out("Header {\n")
    out('    Title "tme scan patterns";\n')
    out('    Source "scripts/stil_write.py";\n')
    out("    History {\n")
    for label, path, digest in sources:
        out(f"        Ann {{* {label} {path} sha256 {digest} *}}\n")
    out("    }\n}\n\n")

    out("Signals {\n")
    for name in inputs + [CLOCK]:
        out(f"    {quoted(name)} In{' { ScanIn; }' if name in scan_ins else ';'}\n")
    for name in outputs:
        out(f"    {quoted(name)} Out{' { ScanOut; }' if name in scan_outs else ';'}\n")
    out("}\n\n")

    # Keep clk out of _in, so that capture and test_setup can drive the clock on its own
    indent = " " * 8
    out("SignalGroups {\n")
    out(f'    "_in" = {expression(inputs, indent)};\n')
    out(f'    "_pi" = {expression(inputs + [CLOCK], indent)};\n')
    out(f'    "_po" = {expression(outputs, indent)};\n')
    out(f'    "_si" = {expression(scan_ins, indent)} {{ ScanIn; }}\n')
    out(f'    "_so" = {expression(scan_outs, indent)} {{ ScanOut; }}\n')
    out("}\n\n")

    out("// '!' marks a cell that holds the inverse of the bit applied at its chain's scan input\n")
    out("ScanStructures {\n")
    for chain in chain_list:
        out(f'    ScanChain "chain{chain["index"]}" {{\n')
        out(f"        ScanLength {chain['length']};\n")
        out(f"        ScanIn {quoted(chain['scan_in'])};\n")
        out(f"        ScanOut {quoted(chain['scan_out'])};\n")
        first = chain["cells"][0]
        out(f"        ScanInversion {int(first['invert_from_scan_in'] != first['invert_to_scan_out'])};\n")
        out(f"        ScanMasterClock {quoted(CLOCK)};\n")
        out("        ScanCells\n")
        for cell in chain["cells"]:
            out(f"            {'!' if cell['invert_from_scan_in'] else ''}{quoted(cell['name'])}\n")
        out("        ;\n    }\n")
    out("}\n\n")

    out("Timing {\n")
    out(f'    WaveformTable "{TABLE}" {{\n')
    out(f"        Period '{PERIOD_NS}ns';\n")
    out("        Waveforms {\n")
    out("            \"_in\" { 01N { '0ns' D/U/N; } }\n")
    out(f"            \"{CLOCK}\" {{ 0P {{ '0ns' D/D; '{CLOCK_RISE_NS}ns' D/U; '{CLOCK_FALL_NS}ns' D/D; }} }}\n")
    out(f"            \"_po\" {{ 01X {{ '0ns' X/X/X; '{STROBE_NS}ns' L/H/X; }} }}\n")
    out("        }\n    }\n}\n\n")

    out('PatternBurst "_burst_" {\n    PatList { "_pattern_"; }\n}\n\n')
    out('PatternExec {\n    PatternBurst "_burst_";\n}\n\n')

    width_in, width_out, width_chains = len(inputs), len(outputs), len(chain_list)

    # While shifting, the resets and the AXI phase stay high and the data inputs low (unknown where held)
    held = patterns.get("case") == "held"
    shift = "".join("1" if name in SHIFT_HIGH else "0" if name.startswith("scan_in") or not held else "N"
                    for name in inputs)
    out("Procedures {\n")
    out('    "load_unload" {\n')
    out(f'        W "{TABLE}";\n')
    out(f'        C {{ "_in" = {shift}; "{CLOCK}" = 0; "_po" = \\r{width_out} X; }}\n')
    out(f'        Shift {{ V {{ "_si" = \\r{width_chains} #; "_so" = \\r{width_chains} #; "{CLOCK}" = P; }} }}\n')
    out("    }\n")
    out('    "capture" {\n')
    out(f'        W "{TABLE}";\n')
    out(f'        V {{ "_in" = \\r{width_in} #; "_po" = \\r{width_out} #; "{CLOCK}" = P; }}\n')
    out("    }\n}\n\n")

    setup = shift
    out("MacroDefs {\n")
    out('    "test_setup" {\n')
    out(f'        W "{TABLE}";\n')
    out(f'        V {{ "_in" = {setup}; "{CLOCK}" = 0; "_po" = \\r{width_out} X; }}\n')
    out("    }\n}\n\n")

    # Each call unloads the previous pattern while it loads the next one
    out("// Scan data is listed in shift order, first character first. With L cells in a chain and S in the\n")
    out("// longest chain, the load data takes the last L of the S shift cycles, after S - L cycles of 0, and the\n")
    out("// unload data is expected in the first L cycles. The scan output is not compared after that.\n")
    out('Pattern "_pattern_" {\n')
    out(f'    W "{TABLE}";\n')
    out('    "setup": Macro "test_setup";\n')
    previous = None
    for pattern in patterns["patterns"]:
        index = pattern["index"]
        out(f"    Ann {{* pattern {index} {pattern['source']} *}}\n")
        out(f'    "pattern {index}": Call "load_unload" {{\n')
        for chain, values, mask in zip(chain_list, pattern["load"], load_masks):
            out(f"        {quoted(chain['scan_in'])} = {shift_order(values, mask)};\n")
        for number, chain in enumerate(chain_list):
            data = shift_order(previous[number], unload_masks[number]) if previous else "X" * chain["length"]
            out(f"        {quoted(chain['scan_out'])} = {data};\n")
        out("    }\n")
        # Drive the inputs that the grader left open as N (unknown)
        if pattern["capture"]:
            out('    Call "capture" {\n')
            out(f'        "_in" = {pattern["inputs"].replace("X", "N")};\n')
            out(f'        "_po" = {pattern["outputs"]};\n')
            out("    }\n")
        previous = pattern["unload"]
    out('    "unload": Call "load_unload" {\n')
    for chain in chain_list:
        out(f"        {quoted(chain['scan_in'])} = {'0' * chain['length']};\n")
    for number, chain in enumerate(chain_list):
        out(f"        {quoted(chain['scan_out'])} = {shift_order(previous[number], unload_masks[number])};\n")
    out("    }\n}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the scan patterns as STIL.")
    parser.add_argument("--patterns", required=True, help="pattern file of the fault grader")
    parser.add_argument("--chains", required=True, help="chain map of the same netlist")
    parser.add_argument("--out", required=True, help="STIL file, compressed when the name ends in .gz")
    args = parser.parse_args(argv)
    start = time.monotonic()

    try:
        patterns, patterns_hash = read_json(args.patterns, "pattern file")
        chains, chains_hash = read_json(args.chains, "chain map")
        report(f"read {args.patterns}: {len(patterns.get('patterns', []))} patterns, "
               f"{len(patterns.get('inputs', []))} inputs, {len(patterns.get('outputs', []))} outputs")
        report(f"read {args.chains}: {len(chains.get('chains', []))} chains, shift length {chains.get('shift_length')}")
        check_inputs(patterns, chains)
    except ValueError as error:
        report(f"FAIL {error}")
        return 1
    except (KeyError, TypeError, AttributeError) as error:
        report(f"FAIL malformed pattern file or chain map: {error!r}")
        return 1

    # Name the sources by their place in the checkout, so that the file does not depend on where it was built.
    # The chain map names its own sources already, unless an older writer gave them in full.
    def recorded(name):
        return source_name(name) if name and os.path.isabs(name) else name

    sources = [("patterns", source_name(args.patterns), patterns_hash),
               ("chains", source_name(args.chains), chains_hash),
               ("netlist", recorded(chains.get("netlist")), chains.get("netlist_sha256")),
               ("def", recorded(chains.get("def")), chains.get("def_sha256"))]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    temporary = args.out + ".partial"
    try:
        with open(temporary, "wb") as raw:
            # Clear the name and time in the gzip header so that the same patterns give the same bytes
            if args.out.endswith(".gz"):
                binary = gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=6)
            else:
                binary = raw
            with io.TextIOWrapper(binary, encoding="ascii", newline="\n") as stream:
                write_stil(stream, patterns, chains, sources)
            if binary is not raw:
                binary.close()
        os.replace(temporary, args.out)
    except (OSError, ValueError, UnicodeEncodeError) as error:
        if os.path.exists(temporary):
            os.remove(temporary)
        report(f"FAIL cannot write {args.out}: {error}")
        return 1

    captures = sum(1 for pattern in patterns["patterns"] if pattern["capture"])
    report(f"wrote {args.out}: {os.path.getsize(args.out)} bytes, {len(patterns['patterns'])} patterns "
           f"({captures} with a capture), {time.monotonic() - start:.1f} s")
    report(f"PASS {len(patterns['patterns'])} patterns, {len(chains['chains'])} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
