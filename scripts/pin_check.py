#!/usr/bin/env python3
# Pin check of a LEF abstract against a pin table

import argparse
import decimal
import hashlib
import re
import sys

GENERATOR = "scripts/pin_check.py"
PIN_KEYS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
            "GROUNDSENSITIVITY", "PROPERTY"}
MACRO_KEYS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY",
              "FIXEDMASK"}
SUPPLY_USES = {"power", "ground"}
TCL_UNSAFE = re.compile(r'[\s{}\\"$;]')


class PinError(Exception):
    pass


def report(message):
    print(f"pin_check: {message}", flush=True)


def number(text, where):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise PinError(f"{where}: '{text}' is not a number")
    if not value.is_finite():
        raise PinError(f"{where}: '{text}' is not a number")
    return value


class Block:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "none"
        self.use = "signal"
        self.shapes = set()


# LEF reading

def lef_tokens(text):
    for number_, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in line.replace(";", " ; ").split():
            yield token, number_


class LefReader:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.tokens = list(lef_tokens(stream.read()))
        self.position = 0

    def where(self):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        return f"{self.path} line {line}"

    def next(self):
        if self.position >= len(self.tokens):
            raise PinError(f"{self.path}: the file ends inside a statement")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        values = []
        while True:
            token = self.next()
            if token == ";":
                return values
            values.append(token)

    def skip_block(self, end):
        while True:
            token = self.next()
            if token == "END":
                if end is None or self.next() == end:
                    return

    def read(self, macro=None):
        blocks = []
        while self.position < len(self.tokens):
            token = self.next()
            if token == "MACRO":
                blocks.append(self.read_macro(self.next()))
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
                self.skip_block(self.next() if token in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
                                else token)
            elif token == "END":
                if self.next() != "LIBRARY":
                    raise PinError(f"{self.where()}: END outside a block")
            elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                           "CLEARANCEMEASURE", "USEMINSPACING"):
                self.statement()
            else:
                raise PinError(f"{self.where()}: cannot parse '{token}'")
        if macro:
            blocks = [block for block in blocks if block.name == macro]
        if len(blocks) != 1:
            names = ", ".join(block.name for block in blocks) or "none"
            raise PinError(f"{self.path}: expected one macro{' ' + macro if macro else ''}, found {names}")
        if not blocks[0].pins:
            raise PinError(f"{self.path}: macro {blocks[0].name} has no pins")
        return blocks[0]

    def read_macro(self, name):
        block = Block()
        block.name = name
        while True:
            where = self.where()
            token = self.next()
            if token == "PIN":
                pin = self.read_pin(self.next())
                if pin.name in block.pins:
                    raise PinError(f"{where}: pin {pin.name} appears twice")
                block.pins[pin.name] = pin
            elif token == "OBS":
                self.skip_block(None)
            elif token == "END":
                if self.next() != name:
                    raise PinError(f"{where}: END of another block inside macro {name}")
                if block.size is None:
                    raise PinError(f"{where}: macro {name} has no SIZE")
                return block
            elif token in MACRO_KEYS:
                values = self.statement()
                if token == "SIZE":
                    if len(values) != 3 or values[1] != "BY":
                        raise PinError(f"{where}: cannot parse SIZE {' '.join(values)}")
                    block.size = (number(values[0], where), number(values[2], where))
                elif token == "ORIGIN" and any(number(value, where) != 0 for value in values):
                    # A shifted origin would move every rectangle away from die coordinates
                    raise PinError(f"{where}: macro {name} has ORIGIN {' '.join(values)}, only 0 0 is read")
            else:
                raise PinError(f"{where}: cannot parse '{token}' in macro {name}")

    def read_pin(self, name):
        pin = Pin(name)
        while True:
            where = self.where()
            token = self.next()
            if token == "PORT":
                self.read_port(pin)
            elif token == "END":
                if self.next() != name:
                    raise PinError(f"{where}: END of another block inside pin {name}")
                if not pin.shapes:
                    raise PinError(f"{where}: pin {name} has no rectangle")
                return pin
            elif token in PIN_KEYS or token.startswith("ANTENNA"):
                values = self.statement()
                if token == "DIRECTION":
                    pin.direction = values[0].lower() if values else None
                elif token == "USE":
                    pin.use = values[0].lower() if values else None
            else:
                raise PinError(f"{where}: cannot parse '{token}' in pin {name}")

    def read_port(self, pin):
        layer = None
        while True:
            where = self.where()
            token = self.next()
            if token == "END":
                return
            values = self.statement()
            if token == "LAYER":
                layer = values[0]
            elif token == "CLASS":
                continue
            elif token == "RECT":
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise PinError(f"{where}: cannot parse RECT {' '.join(values)} of pin {pin.name}")
                x1, y1, x2, y2 = (number(value, where) for value in values)
                pin.shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                raise PinError(f"{where}: pin {pin.name} has a {token} shape, only RECT is read")


# Pin table

# Order pins by bus and bit
def pin_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def places(block):
    values = [value for pin in block.pins.values() for shape in pin.shapes for value in shape[1:]]
    values += list(block.size)
    return max(3, max(-value.normalize().as_tuple().exponent for value in values))


def fixed(value, digits):
    return f"{value:.{digits}f}"


def write_table(block, path, source, digest):
    digits = places(block)
    lines = [f"# Pins of {source}",
             f"# Generated by {GENERATOR} --write from {source}, do not edit",
             f"# Abstract sha256 {digest}",
             "# Rectangles in microns from the die origin",
             "# size width height",
             "# pin name direction use layer x1 y1 x2 y2",
             f"size {fixed(block.size[0], digits)} {fixed(block.size[1], digits)}"]
    for name in sorted(block.pins, key=pin_order):
        pin = block.pins[name]
        for layer, *corners in sorted(pin.shapes):
            lines.append(f"pin {name} {pin.direction} {pin.use} {layer} "
                         + " ".join(fixed(value, digits) for value in corners))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_tcl(block, path, source, variable):
    digits = places(block)
    lines = [f"# Pin shapes of {source}",
             f"# Generated by {GENERATOR} --write from {source}, do not edit",
             "# Each entry is a signal pin's name, layer and rectangle (x1 y1 x2 y2) in microns from the die",
             "# origin. The supply pins are left to the power grid.",
             f"set {variable} {{"]
    for name in sorted(block.pins, key=pin_order):
        pin = block.pins[name]
        if pin.use in SUPPLY_USES:
            continue
        if TCL_UNSAFE.search(name):
            raise PinError(f"pin {name} cannot stand in a Tcl list as it is")
        if len(pin.shapes) != 1:
            raise PinError(f"signal pin {name} has {len(pin.shapes)} rectangles, the Tcl table holds one")
        layer, *corners = next(iter(pin.shapes))
        lines.append(f"  {{{name} {layer} {' '.join(fixed(value, digits) for value in corners)}}}")
    lines.append("}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_table(path):
    block = Block()
    with open(path) as stream:
        text = stream.read()
    for line_number, line in enumerate(text.splitlines(), 1):
        where = f"{path} line {line_number}"
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "size" and len(fields) == 3 and block.size is None:
            block.size = (number(fields[1], where), number(fields[2], where))
        elif fields[0] == "pin" and len(fields) == 9:
            _, name, direction, use, layer, *corners = fields
            pin = block.pins.setdefault(name, Pin(name))
            if pin.shapes and (pin.direction, pin.use) != (direction, use):
                raise PinError(f"{where}: pin {name} changes its direction or use")
            pin.direction, pin.use = direction, use
            shape = (layer, *(number(value, where) for value in corners))
            if shape in pin.shapes:
                raise PinError(f"{where}: pin {name} lists a rectangle twice")
            pin.shapes.add(shape)
        else:
            raise PinError(f"{where}: cannot parse '{line.strip()}'")
    if block.size is None or not block.pins:
        raise PinError(f"{path}: no size line or no pins")
    return block


# Comparison

def shown(value):
    return f"{value.normalize():f}"


def describe(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({shown(x1)} {shown(y1)}) ({shown(x2)} {shown(y2)})"


def shape_change(old, new):
    changes = []
    if old[0] != new[0]:
        changes.append(f"relayered from {old[0]} to {new[0]}")
    old_size, new_size = (old[3] - old[1], old[4] - old[2]), (new[3] - new[1], new[4] - new[2])
    if old_size != new_size:
        changes.append(f"resized from {shown(old_size[0])} x {shown(old_size[1])} "
                       f"to {shown(new_size[0])} x {shown(new_size[1])}")
    if (old[1], old[2]) != (new[1], new[2]):
        changes.append(f"moved from ({shown(old[1])} {shown(old[2])}) to ({shown(new[1])} {shown(new[2])})")
    return changes


def compare(table, block):
    differences = []
    if table.size != block.size:
        differences.append(f"block size {shown(table.size[0])} x {shown(table.size[1])} in the table, "
                           f"{shown(block.size[0])} x {shown(block.size[1])} in the LEF")
    for name in sorted(set(table.pins) | set(block.pins)):
        want, have = table.pins.get(name), block.pins.get(name)
        if have is None:
            differences.append(f"missing pin {name}: " + ", ".join(describe(shape) for shape in sorted(want.shapes)))
            continue
        if want is None:
            differences.append(f"extra pin {name}: " + ", ".join(describe(shape) for shape in sorted(have.shapes)))
            continue
        changes = []
        if want.direction != have.direction:
            changes.append(f"direction {want.direction} to {have.direction}")
        if want.use != have.use:
            changes.append(f"use {want.use} to {have.use}")
        if want.shapes != have.shapes:
            if len(want.shapes) == 1 and len(have.shapes) == 1:
                changes += shape_change(next(iter(want.shapes)), next(iter(have.shapes)))
            else:
                changes += [f"lost {describe(shape)}" for shape in sorted(want.shapes - have.shapes)]
                changes += [f"gained {describe(shape)}" for shape in sorted(have.shapes - want.shapes)]
        if changes:
            differences.append(f"pin {name}: " + ", ".join(changes))
    return differences


def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare the pins of a LEF abstract with a pin table, or write "
                                                 "the table from a LEF.")
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--macro", help="macro to read when the LEF holds several")
    parser.add_argument("--table", help="pin table to check the LEF against")
    parser.add_argument("--write", help="pin table to write from the LEF")
    parser.add_argument("--tcl", help="Tcl pin list to write beside the table")
    parser.add_argument("--tcl-variable", default="pin_shapes", help="variable that the Tcl pin list sets")
    parser.add_argument("--source", help="what the LEF is, for the header of the written files")
    args = parser.parse_args(argv)
    if bool(args.table) == bool(args.write) or (args.write and not args.source) or (args.tcl and not args.write):
        parser.error("give --table, or --write with --source (and --tcl if wanted)")

    try:
        report(f"reading {args.lef}")
        block = LefReader(args.lef).read(args.macro)
        shapes = sum(len(pin.shapes) for pin in block.pins.values())
        report(f"macro {block.name}, {block.size[0]} x {block.size[1]} um, {len(block.pins)} pins, {shapes} rectangles")
        if args.write:
            digest = sha256(args.lef)
            write_table(block, args.write, args.source, digest)
            report(f"wrote {args.write}")
            if args.tcl:
                write_tcl(block, args.tcl, args.source, args.tcl_variable)
                report(f"wrote {args.tcl}")
            report(f"PASS table of {len(block.pins)} pins written")
            return 0
        report(f"reading {args.table}")
        table = read_table(args.table)
    except (OSError, UnicodeDecodeError, PinError) as error:
        report(f"FAIL {error}")
        return 1

    differences = compare(table, block)
    for difference in differences:
        report(f"  {difference}")
    if differences:
        report(f"FAIL {len(differences)} difference{'s' if len(differences) > 1 else ''} from {args.table}")
        return 1
    report(f"PASS {len(block.pins)} pins and {shapes} rectangles as in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
