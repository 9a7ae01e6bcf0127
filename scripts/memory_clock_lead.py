#!/usr/bin/env python3
"""Memory clock lead table"""

import argparse
import re
import sys

LANE = re.compile(r"^lane (\d) (SS|FF): register clock arrival ([-0-9.]+) ps on average$")
PIN = re.compile(r"^lead (SS|FF) (\S+): arrival ([-0-9.]+) lead ([-0-9.]+) setup_in (\S+) setup_out (\S+) "
                 r"hold_in (\S+) hold_out (\S+) unbuffered_hold_in (\S+)$")
WORST = re.compile(r"^lead: worst setup (\S+) ps, worst hold (\S+) ps at (SS|FF)$")
FIELDS = ("arrival", "lead", "setup_in", "setup_out", "hold_in", "hold_out", "unbuffered_hold_in")


def number(text):
    return None if text == "none" else float(text)


def read(path, corner):
    lanes, pins, worst = {}, {}, None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith(("lane ", "lead ", "lead:")):
                continue
            match = LANE.match(line)
            if match:
                lanes[int(match.group(1))] = float(match.group(3))
                continue
            match = PIN.match(line)
            if match:
                try:
                    pins[match.group(2)] = dict(zip(FIELDS, [number(value) for value in match.groups()[2:]]))
                except ValueError:
                    sys.exit(f"memory_clock_lead: FAIL, cannot read a number in '{line}' in {path}")
                continue
            match = WORST.match(line)
            if match:
                worst = (float(match.group(1)), float(match.group(2)))
                continue
            sys.exit(f"memory_clock_lead: FAIL, cannot read '{line}' in {path}")
    if sorted(lanes) != [0, 1] or len(pins) != 10 or worst is None:
        sys.exit(f"memory_clock_lead: FAIL, {path} holds {len(lanes)} lanes, {len(pins)} pins, "
                 f"{'a' if worst else 'no'} worst-slack line at {corner}")
    return lanes, pins, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow", help="timing query output at SS")
    parser.add_argument("fast", help="timing query output at FF")
    parser.add_argument("--hold-margin", type=float, default=15.0,
                        help="hold slack in ps that a memory input keeps at FF without hold buffers")
    args = parser.parse_args()

    # Read both corners
    slow_lanes, slow, slow_worst = read(args.slow, "SS")
    fast_lanes, fast, fast_worst = read(args.fast, "FF")
    if set(slow) != set(fast):
        sys.exit("memory_clock_lead: FAIL, the two corners list different pins")

    # Tabulate the slacks of each pin at both corners
    text = lambda value: "-" if value is None else f"{value:.1f}"
    print(f"{'pin':44} {'corner':>6} {'lead':>6} {'setup in':>9} {'setup out':>9} {'hold in':>8} {'hold out':>8}")
    for pin in sorted(slow):
        for corner, table in (("SS", slow), ("FF", fast)):
            row = table[pin]
            print(f"{pin:44} {corner:>6} {row['lead']:6.1f} {row['setup_in']:9.1f} {text(row['setup_out']):>9} "
                  f"{row['hold_in']:8.1f} {text(row['hold_out']):>8}")
    print()

    # Tabulate each pin and derive its lead
    # Taking d ps off the lead at SS gives the inputs d ps of setup and the outputs d ps less. At FF the lead shrinks
    # by the ratio of the lanes' clock arrivals, and the memory inputs lose that much hold, down to the margin.
    print(f"{'pin':44} {'lead SS':>8} {'lead FF':>8} {'in SS':>7} {'out SS':>7} {'hold in FF':>10} "
          f"{'unbuffered':>10} {'balanced':>9} {'hold limit':>10}")
    derived = {0: [], 1: []}
    for pin in sorted(slow):
        lane = int(re.match(r"u_bank(\d)", pin).group(1))
        ratio = fast_lanes[lane] / slow_lanes[lane]
        s, f = slow[pin], fast[pin]
        balanced = None
        if s["setup_out"] is not None:
            balanced = s["lead"] - (s["setup_out"] - s["setup_in"]) / 2
        hold_limit = (f["lead"] - f["unbuffered_hold_in"] + args.hold_margin) / ratio
        derived[lane].append(max(hold_limit, balanced if balanced is not None else hold_limit))
        print(f"{pin:44} {s['lead']:8.1f} {f['lead']:8.1f} {s['setup_in']:7.1f} {text(s['setup_out']):>7} "
              f"{f['hold_in']:10.1f} {f['unbuffered_hold_in']:10.1f} {text(balanced):>9} {hold_limit:10.1f}")

    # Report each lane's lead: the largest that any of its pins needs
    for lane in (0, 1):
        print(f"lane {lane}: derived lead {max(derived[lane]):.1f} ps at SS with a hold margin of "
              f"{args.hold_margin:.0f} ps, clock ratio FF/SS {fast_lanes[lane] / slow_lanes[lane]:.3f}")
    print(f"worst setup {slow_worst[0]:.1f} ps at SS, worst hold {fast_worst[1]:.1f} ps at FF")


if __name__ == "__main__":
    main()
