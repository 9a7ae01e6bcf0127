#!/usr/bin/env python3
# Output ports off a netlist copy

import argparse
import os
import re
import sys

HEADER = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", re.S)
DECLARATION = re.compile(r"^([ \t]*)(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]*);", re.M)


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


def main():
    parser = argparse.ArgumentParser(description="Copy a structural netlist with output ports of its top made wires.")
    parser.add_argument("netlist", help="netlist to read")
    parser.add_argument("output", help="copy to write")
    parser.add_argument("--port", action="append", required=True, help="output port to drop, a bus by its name")
    parser.add_argument("--top", help="module to change, if the netlist holds several")
    arguments = parser.parse_args()

    print(f"drop_ports: reading {arguments.netlist}", flush=True)
    try:
        with open(arguments.netlist) as stream:
            text = stream.read()
        result, name, found = drop(text, arguments.port, arguments.top)
    except (OSError, NetlistError) as error:
        print(f"drop_ports: ERROR {error}", file=sys.stderr)
        return 1
    for port, width in found.items():
        print(f"drop_ports: {name}.{port} {width} is now a wire".replace("  ", " "), flush=True)

    # Write beside the copy and rename, so that a failed write leaves no partial netlist
    temporary = arguments.output + ".tmp"
    with open(temporary, "w") as stream:
        stream.write(result)
    os.replace(temporary, arguments.output)
    print(f"drop_ports: wrote {arguments.output} without {', '.join(arguments.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
