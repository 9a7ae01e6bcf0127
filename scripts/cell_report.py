#!/usr/bin/env python3
# Cell and Vt report

import argparse
import collections
import json
import re
import sys

from build_paths import shown_name

CELL_NAME = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>\w+)$")
FLAVOURS = ("R", "L", "SL", "SRAM")
MACROS = ("fakeram_256x128", "fakeregfile_128x64")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^CK")
SLVT_LIMIT_PCT = 25.0

VERILOG_TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\"[^\"]*\""
    r"|\S"
)
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "specify",
}


class ReadError(Exception):
    pass


# Verilog netlist
def read_verilog(path):
    try:
        with open(path, encoding="ascii", errors="strict") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")

    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = VERILOG_TOKEN.findall(text)

    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise ReadError(f"{path}: expected 'module', found '{tokens[position]}'")
        name = tokens[position + 1] if position + 1 < len(tokens) else None
        if name is None:
            raise ReadError(f"{path}: file ends after 'module'")
        position, instances = read_module_body(path, tokens, position + 2, name)
        modules[name] = instances
    if not modules:
        raise ReadError(f"{path}: no module")
    return modules


def skip_statement(path, tokens, position, module):
    depth = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == ";" and depth == 0:
            return position + 1
        position += 1
    raise ReadError(f"{path}: module {module} is cut off (no ';' or 'endmodule')")


def read_module_body(path, tokens, position, module):
    # Skip the port list
    position = skip_statement(path, tokens, position, module)

    instances = []
    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            return position + 1, instances
        if token == "module":
            raise ReadError(f"{path}: module {module} has no 'endmodule'")
        if token in DECLARATIONS:
            end = "endspecify" if token == "specify" else ";"
            while position < len(tokens) and tokens[position] != end:
                position += 1
            position += 1
            continue

        cell = token
        if not re.match(r"[A-Za-z_\\]", cell):
            raise ReadError(f"{path}: unexpected '{cell}' in module {module}")
        position += 1
        if position < len(tokens) and tokens[position] == "#":
            position = skip_group(path, tokens, position + 1, module)

        # One or more instances of this cell, separated by commas
        while True:
            if position + 1 >= len(tokens):
                raise ReadError(f"{path}: module {module} is cut off")
            instance = tokens[position]
            if tokens[position + 1] != "(":
                raise ReadError(f"{path}: cannot parse instance '{instance}' of {cell} in module {module}")
            position = skip_group(path, tokens, position + 1, module)
            instances.append((cell, instance.lstrip("\\")))
            if position < len(tokens) and tokens[position] == ",":
                position += 1
                continue
            if position < len(tokens) and tokens[position] == ";":
                position += 1
                break
            raise ReadError(f"{path}: missing ';' after instance '{instance}' in module {module}")
    raise ReadError(f"{path}: module {module} has no 'endmodule'")


def skip_group(path, tokens, position, module):
    if position >= len(tokens) or tokens[position] != "(":
        raise ReadError(f"{path}: expected '(' in module {module}")
    depth = 0
    while position < len(tokens):
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise ReadError(f"{path}: module {module} is cut off inside a parenthesis")


def flatten(modules, top):
    if top is None:
        used = {cell for instances in modules.values() for cell, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ReadError(f"cannot tell the top module among {sorted(tops)}: give --top")
        top = tops[0]
    if top not in modules:
        raise ReadError(f"top module {top} is not in the netlist")

    counts = collections.Counter()
    stack = [(top, (top,))]
    while stack:
        module, path = stack.pop()
        for cell, _ in modules[module]:
            if cell in modules:
                if cell in path:
                    raise ReadError(f"module {cell} instantiates itself")
                stack.append((cell, path + (cell,)))
            else:
                counts[cell] += 1
    return top, counts


# DEF
def read_def(path):
    try:
        with open(path, encoding="ascii", errors="strict") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")

    components = section(path, text, "COMPONENTS")
    counts = collections.Counter()
    master_of = {}
    for statement in components:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ReadError(f"{path}: cannot parse component '{statement[:80]}'")
        master_of[fields[1]] = fields[2]
        counts[fields[2]] += 1

    clock_nets = {}
    for statement in section(path, text, "NETS"):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            raise ReadError(f"{path}: cannot parse net '{statement[:80]}'")
        if not re.search(r"\+\s*USE\s+CLOCK\b", statement):
            continue
        members = set()
        for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0]):
            if instance == "PIN":
                continue
            if instance not in master_of:
                raise ReadError(f"{path}: clock net {fields[1]} names unknown instance {instance}")
            members.add(instance)
        clock_nets[fields[1]] = members
    return counts, master_of, clock_nets


def section(path, text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, flags=re.S | re.M)
    if not match:
        raise ReadError(f"{path}: no complete {name} section")
    statements = [item.strip() for item in match.group(2).split(";") if item.strip()]
    if len(statements) != int(match.group(1)):
        raise ReadError(f"{path}: {name} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


# Cell classes
def classify(cell, macros):
    if cell in macros:
        return None, "macro"
    match = CELL_NAME.match(cell)
    if not match or match.group("flavour") not in FLAVOURS:
        raise ReadError(f"unknown cell {cell}: no known flavour suffix and not a listed macro")
    base = match.group("base")
    if PHYSICAL.match(base):
        return match.group("flavour"), "physical"
    return match.group("flavour"), "logic"


def read_excluded(path):
    try:
        with open(path, encoding="ascii") as stream:
            cells = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read excluded-cell list {path}: {error}")
    if not cells:
        raise ReadError(f"excluded-cell list {path} is empty")
    for cell in cells:
        if not CELL_NAME.match(cell):
            raise ReadError(f"excluded-cell list {path}: '{cell}' is not a cell name")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count excluded cells and the Vt mix of a netlist or DEF.")
    parser.add_argument("design", help="gate-level Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--excluded", required=True, help="excluded-cell list, one cell a line")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--macro", action="append", default=list(MACROS), help="cell to count as a macro")
    parser.add_argument("--no-clock-nets", action="store_true",
                        help="accept a DEF without USE CLOCK nets (placement before the clock tree)")
    parser.add_argument("--json", help="write a summary here")
    arguments = parser.parse_args()

    failures = []

    def verdict(name, passed, detail):
        print(f"  {name:<24} {detail}  {'ok' if passed else 'FAIL'}", flush=True)
        if not passed:
            failures.append(name)

    try:
        excluded = read_excluded(arguments.excluded)
        print(f"cell_report: {len(excluded)} excluded cells listed in {shown_name(arguments.excluded)}", flush=True)

        # Read the design
        print(f"cell_report: reading {shown_name(arguments.design)}", flush=True)
        clock_nets = None
        master_of = {}
        if arguments.design.endswith(".def"):
            counts, master_of, clock_nets = read_def(arguments.design)
            kind = "DEF"
        else:
            top, counts = flatten(read_verilog(arguments.design), arguments.top)
            kind = f"netlist, top {top}"
        total = sum(counts.values())
        if total == 0:
            raise ReadError(f"{arguments.design} holds no instance")
        print(f"cell_report: {total} instances of {len(counts)} cells ({kind})", flush=True)

        classes = {cell: classify(cell, set(arguments.macro)) for cell in counts}
    except ReadError as error:
        print(f"cell_report: ERROR {error}", flush=True)
        print("cell_report: FAIL", flush=True)
        return 2

    # Excluded instances
    excluded_found = {cell: counts[cell] for cell in counts if cell in excluded}
    excluded_count = sum(excluded_found.values())
    for cell, count in sorted(excluded_found.items(), key=lambda item: -item[1]):
        print(f"  excluded {cell}: {count}", flush=True)
    verdict("excluded instances", excluded_count == 0, f"{excluded_count} (must be 0)")

    # Vt mix of the standard cells
    # Fill, tap and decap cells are left out of the shares and printed apart,
    # because they carry no logic and, all being RVT, would dilute the SLVT share.
    mix = collections.Counter()
    physical = collections.Counter()
    macros = 0
    for cell, count in counts.items():
        flavour, group = classes[cell]
        if group == "macro":
            macros += count
        elif group == "physical":
            physical[flavour] += count
        else:
            mix[flavour] += count
    logic = sum(mix.values())
    if logic == 0:
        print("cell_report: ERROR no standard-cell instance", flush=True)
        print("cell_report: FAIL", flush=True)
        return 2
    for flavour in FLAVOURS:
        print(f"  Vt {flavour:<4} {mix[flavour]:>8}  {100.0 * mix[flavour] / logic:6.2f} %", flush=True)
    print(f"  standard cells {logic}, macros {macros}, fill/tap/decap {sum(physical.values())} (not in the shares)",
          flush=True)
    slvt_pct = 100.0 * mix["SL"] / logic
    verdict("SLVT share", slvt_pct <= SLVT_LIMIT_PCT, f"{slvt_pct:.2f} % (at most {SLVT_LIMIT_PCT:.0f} %)")

    # SLVT sequential and clock cells by name
    named = collections.Counter()
    for cell, count in counts.items():
        flavour, group = classes[cell]
        if flavour != "SL" or group != "logic":
            continue
        base = CELL_NAME.match(cell).group("base")
        if FLOP.match(base) or CLOCK_GATE.match(base) or CLOCK_BUFFER.match(base):
            named[cell] += count
    for cell, count in sorted(named.items()):
        print(f"  SLVT sequential or clock cell {cell}: {count}", flush=True)
    verdict("SLVT flops and clock cells", not named, f"{sum(named.values())} (must be 0)")

    # SLVT cells on clock nets
    clock_cells = None
    if clock_nets is not None:
        if not clock_nets and not arguments.no_clock_nets:
            print("cell_report: ERROR the DEF marks no net USE CLOCK (give --no-clock-nets for a layout "
                  "before the clock tree)", flush=True)
            failures.append("clock nets")
        else:
            members = set().union(*clock_nets.values()) if clock_nets else set()
            on_clock = sorted(name for name in members if classes[master_of[name]][0] == "SL")
            clock_cells = len(on_clock)
            for name in on_clock[:20]:
                print(f"  SLVT on a clock net: {name} ({master_of[name]})", flush=True)
            detail = f"{clock_cells} of {len(members)} cells on {len(clock_nets)} clock nets (must be 0)"
            if not clock_nets:
                detail = "no clock nets marked, checked by cell name only"
            verdict("SLVT on clock nets", clock_cells == 0, detail)

    # Summary
    if arguments.json:
        summary = {
            "design": arguments.design,
            "instances": total,
            "standard_cells": logic,
            "macros": macros,
            "physical_cells": sum(physical.values()),
            "excluded_instances": excluded_count,
            "excluded_by_cell": excluded_found,
            "vt_instances": {flavour: mix[flavour] for flavour in FLAVOURS},
            "slvt_pct": round(slvt_pct, 3),
            "slvt_sequential_or_clock_cells": sum(named.values()),
            "slvt_cells_on_clock_nets": clock_cells,
            "failures": failures,
            "pass": not failures,
        }
        with open(arguments.json, "w", encoding="ascii") as stream:
            json.dump(summary, stream, indent=2, sort_keys=True)
            stream.write("\n")
        print(f"cell_report: summary written to {arguments.json}", flush=True)

    print(f"cell_report: {'PASS' if not failures else 'FAIL ' + ', '.join(failures)}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
