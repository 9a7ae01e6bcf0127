#!/usr/bin/env python3
# Ports off and registers held in a netlist copy

import argparse
import os
import re
import sys

HEADER = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", re.S)
DECLARATION = re.compile(r"^([ \t]*)(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]*);", re.M)
INSTANCE = re.compile(r"^([ \t]*)([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n?", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class NetlistError(Exception):
    pass


def find_module(text, top):
    modules = list(HEADER.finditer(text))
    if not modules:
        raise NetlistError("no module header")
    if top is None:
        if len(modules) > 1:
            raise NetlistError(f"{len(modules)} modules and no --top")
        return modules[0]
    for module in modules:
        if module.group(1) == top:
            return module
    raise NetlistError(f"no module {top}")


# Split a flip-flop's name, such as \u_x.count[3]$_DFFE_PP_, into register and bit
def register_bit(instance):
    name = instance.lstrip("\\").strip().split("$")[0]
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def hold(text, values, top=None):
    module = find_module(text, top)
    name = module.group(1)
    body_start = module.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        raise NetlistError(f"module {name} has no endmodule")
    body = text[body_start:body_end]

    # Replace each flip-flop of a held register by constants on its outputs
    held = {register: [] for register in values}
    pieces = []
    position = 0
    for instance in INSTANCE.finditer(body):
        indent, cell, label, connections = instance.groups()
        register, bit = register_bit(label)
        if register not in values:
            continue
        pins = dict(CONNECTION.findall(connections))
        outputs = {pin: net for pin, net in pins.items() if pin in ("Q", "QN") and net}
        if not outputs:
            raise NetlistError(f"{label.strip()} ({cell}) of {name} has no Q or QN pin, so it is no flip-flop to hold")
        value = (values[register] >> bit) & 1
        lines = []
        for pin, net in sorted(outputs.items()):
            level = value ^ (pin == "QN")
            lines.append(f"{indent}assign {net} = 1'b{level};")
        pieces.append(body[position:instance.start()])
        pieces.append("\n".join(lines) + "\n")
        position = instance.end()
        held[register].append(bit)
    pieces.append(body[position:])

    # Every register must be found, and its value must fit its bits
    for register, bits in held.items():
        if not bits:
            raise NetlistError(f"no flip-flop of register {register} in {name}")
        if values[register] >> (max(bits) + 1):
            raise NetlistError(f"value {values[register]} of {register} is wider than its {max(bits) + 1} bits")

    return text[:body_start] + "".join(pieces) + text[body_end:], name, held


def drop(text, ports, top=None):
    module = find_module(text, top)
    name = module.group(1)
    body_start = module.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        raise NetlistError(f"module {name} has no endmodule")

    # Take the ports out of the header
    header_ports = [port.strip() for port in module.group(2).split(",")]
    for port in ports:
        if port not in header_ports:
            raise NetlistError(f"{port} is no port of {name}")
    kept = [port for port in header_ports if port not in ports]
    header = f"module {name}({', '.join(kept)});"

    # Turn their output declarations into wires, so that their drivers stay connected
    body = text[body_start:body_end]
    found = {}
    pieces = []
    position = 0
    for declaration in DECLARATION.finditer(body):
        indent, direction, width, names = declaration.groups()
        names = [item.strip() for item in names.split(",")]
        dropped = [item for item in names if item in ports]
        if not dropped:
            continue
        if direction != "output":
            raise NetlistError(f"{', '.join(dropped)} of {name} is an {direction}, and only outputs are dropped")
        width = f"{width} " if width else ""
        lines = [f"{indent}wire {width}{', '.join(dropped)};"]
        others = [item for item in names if item not in ports]
        if others:
            lines.insert(0, f"{indent}output {width}{', '.join(others)};")
        pieces.append(body[position:declaration.start()])
        pieces.append("\n".join(lines))
        position = declaration.end()
        for item in dropped:
            found[item] = width.strip()
    pieces.append(body[position:])
    missing = [port for port in ports if port not in found]
    if missing:
        raise NetlistError(f"no output declaration of {', '.join(missing)} in {name}")

    return text[:module.start()] + header + "".join(pieces) + text[body_end:], name, found


def parse_hold(item):
    register, separator, value = item.partition("=")
    try:
        if not separator or not register:
            raise ValueError
        return register, int(value, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{item} is not REGISTER=VALUE") from None


def main():
    parser = argparse.ArgumentParser(
        description="Copy a structural netlist with output ports of its top made wires and registers held at constants.")
    parser.add_argument("netlist", help="netlist to read")
    parser.add_argument("output", help="copy to write")
    parser.add_argument("--port", action="append", default=[], help="output port to drop, a bus by its name")
    parser.add_argument("--hold", action="append", default=[], type=parse_hold, metavar="REGISTER=VALUE",
                        help="register whose flip-flops give way to constants, bit i of VALUE on bit i")
    parser.add_argument("--top", help="module to change, if the netlist holds several")
    arguments = parser.parse_args()
    if not arguments.port and not arguments.hold:
        parser.error("give at least one --port or --hold")
    values = dict(arguments.hold)

    print(f"drop_ports: reading {arguments.netlist}", flush=True)
    try:
        with open(arguments.netlist) as stream:
            text = stream.read()
        if arguments.port:
            text, name, found = drop(text, arguments.port, arguments.top)
            for port, width in found.items():
                print(f"drop_ports: {name}.{port} {width} is now a wire".replace("  ", " "), flush=True)
        if values:
            text, name, held = hold(text, values, arguments.top)
            for register, bits in held.items():
                print(f"drop_ports: {name}.{register} held at {values[register]} on {len(bits)} flip-flops", flush=True)
    except (OSError, NetlistError) as error:
        print(f"drop_ports: ERROR {error}", file=sys.stderr)
        return 1

    # Write beside the copy and rename, so that a failed write leaves no partial netlist
    temporary = arguments.output + ".tmp"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, arguments.output)
    changes = [f"without {', '.join(arguments.port)}"] if arguments.port else []
    changes += [f"with {', '.join(values)} held"] if values else []
    print(f"drop_ports: wrote {arguments.output} {' and '.join(changes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
