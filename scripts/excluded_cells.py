#!/usr/bin/env python3
# Excluded cells of the ASAP7 libraries

import argparse
import concurrent.futures
import fnmatch
import gzip
import itertools
import os
import re
import sys
import zlib

RULES = {
    "complex_three_input": (
        "a complex AND-OR or OR-AND cell, inverting or not, with a term of three or more inputs: the function "
        "(or its complement) is positive unate and its prime implicants (AND-OR) or prime implicates (OR-AND) "
        "are at least two disjoint terms that use every input, one of them three inputs wide"
    ),
    "fractional_drive": (
        "an inverter or buffer (one output that equals one input or its complement) whose drive in the name "
        "is below one (xp33, xp67)"
    ),
    "slvt_flop": "a flip-flop (ff or ff_bank group, scan flip-flops included) in an SLVT library",
    "slvt_clock_gate": "an integrated clock gate (clock_gating_integrated_cell) in an SLVT library",
    "slvt_clock_buffer": "a clock buffer or inverter (buffer or inverter function, name starting with CK) in an SLVT library",
}

VT_OF_LIBRARY = re.compile(r"_(SLVT|LVT|RVT|SRAM)_(SS|TT|FF)_")
VT_OF_CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_SUFFIX = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
FAMILY_NAME = re.compile(r"^(AOI|AO|OAI|OA)(\d+)x")
DRIVE_NAME = re.compile(r"x(\d*)(?:p(\d+))?[A-Za-z]*$")

TOKEN = re.compile(
    r"(\w+)\s*\(([^(){}]*)\)\s*\{"
    r"|(\{)|(\})"
    r"|(?<![\w])(function|direction|clock_gating_integrated_cell)\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;"
)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
PIN_GROUPS = {"pin", "bus", "bundle"}
STATE_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}


class LibertyError(Exception):
    pass


# Parse one file
def read_library(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="ascii") as stream:
                text = stream.read()
        else:
            with open(path, "rt", encoding="ascii") as stream:
                text = stream.read()
    except (OSError, EOFError, UnicodeDecodeError, zlib.error) as error:
        return path, None, f"unreadable or truncated: {error}"

    text = COMMENT.sub(" ", text)
    stack = []
    library = None
    cells = []
    cell = None
    for match in TOKEN.finditer(text):
        kind, args, bare_open, close, attribute, value = match.groups()
        if kind or bare_open:
            kind = kind or "?"
            name = (args or "").strip().strip('"')
            if kind == "library":
                if stack or library is not None:
                    return path, None, "a second library group"
                library = name
            elif kind == "cell" and len(stack) == 1:
                cell = {"name": name, "state": set(), "icg": False, "pins": {}}
                cells.append(cell)
            elif cell is not None and kind in STATE_GROUPS and len(stack) == 2:
                cell["state"].add(kind)
            elif cell is not None and kind in PIN_GROUPS:
                for pin in name.split(","):
                    cell["pins"].setdefault(pin.strip(), {})
            stack.append((kind, name))
        elif close:
            if not stack:
                return path, None, f"unbalanced '}}' at offset {match.start()}"
            kind, _ = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
        elif attribute:
            value = value.strip().strip('"')
            if attribute == "clock_gating_integrated_cell" and cell is not None:
                cell["icg"] = True
            elif cell is not None and stack and stack[-1][0] in PIN_GROUPS:
                pin = cell["pins"].setdefault(stack[-1][1].split(",")[0].strip(), {})
                pin[attribute] = value
    if library is None:
        return path, None, "no library group"
    if stack:
        open_groups = " > ".join(f"{kind}({name})" for kind, name in stack)
        return path, None, f"truncated inside {open_groups}"
    for cell in cells:
        cell["state"] = sorted(cell["state"])
    return path, {"library": library, "cells": cells}, None


# Boolean functions
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]|\S", text)
        self.position = 0
        self.names = []
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise LibertyError(f"cannot parse function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() in ("*", "&"):
            self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.parse_not())
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise LibertyError("unbalanced parenthesis in function")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token and re.match(r"[A-Za-z_]", token):
            if token not in self.names:
                self.names.append(token)
            return ("var", token)
        raise LibertyError(f"unexpected '{token}' in function")

    def evaluate(self, node, values):
        kind, body = node
        if kind == "var":
            return values[body]
        if kind == "const":
            return body
        if kind == "not":
            return 1 - self.evaluate(body, values)
        results = [self.evaluate(child, values) for child in body]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) & 1

    def truth_table(self):
        table = {}
        for bits in itertools.product((0, 1), repeat=len(self.names)):
            table[bits] = self.evaluate(self.tree, dict(zip(self.names, bits)))
        return table


def positive_unate(table, width):
    for bits, value in table.items():
        for index in range(width):
            if bits[index] == 0:
                raised = bits[:index] + (1,) + bits[index + 1:]
                if value > table[raised]:
                    return False
    return True


def minimal_sets(table, width, level):
    # Sets of inputs that decide the output alone: all at 1 with the rest at 0 gives 1 (level 1),
    # or all at 0 with the rest at 1 gives 0 (level 0).
    found = []
    for size in range(1, width + 1):
        for chosen in itertools.combinations(range(width), size):
            bits = tuple(level if index in chosen else 1 - level for index in range(width))
            if table[bits] == level and not any(set(known) <= set(chosen) for known in found):
                found.append(chosen)
    return found


def disjoint_cover(sets, width):
    used = [index for chosen in sets for index in chosen]
    return len(used) == len(set(used)) == width


# Classify one function: ("AO" | "AOI" | "OA" | "OAI", term widths) for a two-level read-once cell, else None
def two_level_form(function):
    expression = Expression(function)
    width = len(expression.names)
    if width < 2:
        return None
    table = expression.truth_table()
    complement = {bits: 1 - value for bits, value in table.items()}
    for candidate, inverting in ((table, False), (complement, True)):
        if not positive_unate(candidate, width):
            continue
        implicants = minimal_sets(candidate, width, 1)
        implicates = minimal_sets(candidate, width, 0)
        if len(implicants) >= 2 and max(map(len, implicants)) >= 2 and disjoint_cover(implicants, width):
            return ("AOI" if inverting else "AO"), sorted(map(len, implicants), reverse=True)
        if len(implicates) >= 2 and max(map(len, implicates)) >= 2 and disjoint_cover(implicates, width):
            return ("OAI" if inverting else "OA"), sorted(map(len, implicates), reverse=True)
    return None


def single_input_form(function):
    expression = Expression(function)
    if len(expression.names) != 1:
        return None
    table = expression.truth_table()
    if table == {(0,): 0, (1,): 1}:
        return "buffer"
    if table == {(0,): 1, (1,): 0}:
        return "inverter"
    return None


def drive_of(name):
    base = VT_OF_CELL.sub("", name)
    match = DRIVE_NAME.search(base)
    if not match:
        return None
    whole, fraction = match.groups()
    return int(whole or 0) + (float("0." + fraction) if fraction else 0.0)


# Classify one cell of a standard-cell library
def classify(cell, vt, forms):
    name = cell["name"]
    outputs = {pin: attributes for pin, attributes in cell["pins"].items() if attributes.get("direction") == "output"}
    sequential = bool(cell["state"]) or cell["icg"]
    classes = set()

    if vt == "SLVT" and {"ff", "ff_bank"} & set(cell["state"]):
        classes.add("slvt_flop")
    if vt == "SLVT" and cell["icg"]:
        classes.add("slvt_clock_gate")
    if sequential:
        return classes

    if not outputs:
        raise LibertyError(f"{name} has no output pin")
    for pin, attributes in outputs.items():
        if "function" not in attributes:
            raise LibertyError(f"{name} output {pin} has no function")

    family = FAMILY_NAME.match(name)
    for pin, attributes in outputs.items():
        function = attributes["function"]
        if function not in forms:
            forms[function] = (two_level_form(function), single_input_form(function))
        two_level, single = forms[function]
        if family:
            expected = (family.group(1), sorted(map(int, family.group(2)), reverse=True))
            if two_level != expected:
                raise LibertyError(f"{name}: the name says {expected}, the function '{function}' gives {two_level}")
        if two_level and max(two_level[1]) >= 3:
            classes.add("complex_three_input")
        if single and len(outputs) == 1:
            drive = drive_of(name)
            if drive is None:
                raise LibertyError(f"{name}: no drive strength in the name")
            if drive < 1:
                classes.add("fractional_drive")
            if vt == "SLVT" and name.startswith("CK"):
                classes.add("slvt_clock_buffer")
    return classes


def compress(excluded, known):
    variants = {}
    for name in known:
        variants.setdefault(VT_OF_CELL.sub("", name), set()).add(name)
    patterns = []
    for base in sorted(variants):
        chosen = variants[base] & excluded
        if not chosen:
            continue
        if chosen == variants[base] and len(chosen) > 1:
            patterns.append(f"{base}_ASAP7_75t_*")
        else:
            patterns.extend(sorted(chosen))
    matched = {name for name in known if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
    if matched != excluded:
        raise LibertyError(f"patterns match {len(matched)} cells, the list has {len(excluded)}")
    return patterns


def main():
    parser = argparse.ArgumentParser(description="List the ASAP7 cells that the design must not use.")
    default_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    parser.add_argument("--lib-dir", default=default_dir, help="folder of Liberty files (*.lib, *.lib.gz)")
    parser.add_argument("--list", help="output: one excluded cell a line")
    parser.add_argument("--patterns", help="output: space-separated patterns for don't-use settings")
    parser.add_argument("--check", action="store_true", help="read and classify only, write nothing")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    if not options.check and not (options.list and options.patterns):
        parser.error("give --list and --patterns, or --check")

    print("rules:")
    for label, rule in RULES.items():
        print(f"  {label}: {rule}")

    # Find the libraries
    if not os.path.isdir(options.lib_dir):
        sys.exit(f"error: no such folder {options.lib_dir}")
    paths = sorted(
        os.path.join(options.lib_dir, entry)
        for entry in os.listdir(options.lib_dir)
        if entry.endswith(".lib") or entry.endswith(".lib.gz")
    )
    if not paths:
        sys.exit(f"error: no Liberty file in {options.lib_dir}")
    print(f"reading {len(paths)} Liberty files from {options.lib_dir}")

    # Read them in parallel
    errors = []
    libraries = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, min(options.jobs, 4))) as pool:
        for path, library, error in pool.map(read_library, paths):
            if error:
                errors.append(f"{os.path.basename(path)}: {error}")
                print(f"  {os.path.basename(path)}: FAILED, {error}")
                continue
            libraries.append((path, library))
            print(f"  {os.path.basename(path)}: {len(library['cells'])} cells")

    # Classify every standard cell
    forms = {}
    classes_of = {}
    known = set()
    flavours = set()
    macros = []
    for path, library in libraries:
        match = VT_OF_LIBRARY.search(library["library"])
        if not match:
            macros.append(library["library"])
            continue
        vt, corner = match.groups()
        flavours.add((vt, corner))
        for cell in library["cells"]:
            name = cell["name"]
            suffix = VT_OF_CELL.search(name)
            if not suffix or VT_SUFFIX[suffix.group(1)] != vt:
                errors.append(f"{os.path.basename(path)}: {name} does not carry the library's flavour {vt}")
                continue
            try:
                classes = classify(cell, vt, forms)
            except LibertyError as error:
                errors.append(f"{os.path.basename(path)}: {error}")
                continue
            if name in classes_of and classes_of[name] != classes:
                errors.append(f"{name} is classed differently across corners")
            classes_of[name] = classes
            known.add(name)
    print(f"macro libraries, not classified: {', '.join(sorted(macros)) or 'none'}")
    for vt in sorted({vt for vt, _ in flavours}):
        print(f"flavour {vt}: corners {' '.join(sorted(corner for other, corner in flavours if other == vt))}")

    # Count each class
    excluded = {name for name, classes in classes_of.items() if classes}
    for label in RULES:
        count = sum(1 for classes in classes_of.values() if label in classes)
        print(f"class {label}: {count} cells")
        if count == 0:
            errors.append(f"class {label} is empty")
    if not any(vt == "SLVT" for vt, _ in flavours):
        errors.append("no SLVT library was read")
    print(f"excluded: {len(excluded)} of {len(known)} standard cells")

    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        sys.exit(f"excluded_cells: {len(errors)} errors, nothing written")

    # Write the list and the patterns
    try:
        patterns = compress(excluded, known)
    except LibertyError as error:
        sys.exit(f"error: {error}")
    print(f"patterns: {len(patterns)}")
    if options.check:
        print("check passed, nothing written")
        return
    with open(options.list, "w") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(excluded)))
    with open(options.patterns, "w") as stream:
        stream.write(" ".join(patterns) + "\n")
    print(f"wrote {options.list} and {options.patterns}")


if __name__ == "__main__":
    main()
