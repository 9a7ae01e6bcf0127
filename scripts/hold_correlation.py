#!/usr/bin/env python3
"""Hold margin from the flow's views against sign-off"""

import argparse
import json
import math
import sys

KINDS = ("scan SI", "functional D", "flop SE", "memory input", "clock-gate enable", "output port")
FLOP_PINS = {"SI": "scan SI", "D": "functional D", "SE": "flop SE"}
MATCH_LEAST = 0.95
progress = sys.stdout


def fail(message):
    sys.exit(f"hold_correlation: FAIL, {message}")


def kind_of(pin, cell, macro):
    if cell == "port":
        return "output port"
    if macro == "1":
        return "memory input"
    name = pin.rsplit("/", 1)[-1]
    if cell.startswith("ICG") and name in ("ENA", "SE"):
        return "clock-gate enable"
    if cell.startswith(("SDF", "DFF")) and name in FLOP_PINS:
        return FLOP_PINS[name]
    fail(f"cannot tell the kind of endpoint {pin} (cell {cell})")


# Read one view written by hold_correlation.tcl
def read_view(path):
    ends, resets, count = {}, {}, None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot open view {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# view "):
                continue
            fields = line.split("\t")
            if fields[0] == "end" and len(fields) == 9:
                _, pin, slack, buffered, cell, macro, launch, capture, start = fields
                try:
                    slack = float(slack)
                except ValueError:
                    fail(f"{path}:{number}: slack '{slack}' is no number")
                if buffered not in ("0", "1") or macro not in ("0", "1"):
                    fail(f"{path}:{number}: cannot read '{line}'")
                ends[pin] = {"slack": slack, "buffered": buffered == "1", "kind": kind_of(pin, cell, macro),
                             "launch": launch, "capture": capture, "start": start}
                continue
            if fields[0] == "reset" and len(fields) == 4:
                if fields[3] == "none":
                    resets[fields[1]] = None
                    continue
                try:
                    resets[fields[1]] = {"pin": fields[2], "slack": float(fields[3])}
                except ValueError:
                    fail(f"{path}:{number}: slack '{fields[3]}' is no number")
                continue
            if line.startswith("count ") and count is None:
                try:
                    count = int(line.split()[1])
                except (ValueError, IndexError):
                    fail(f"{path}:{number}: cannot read '{line}'")
                continue
            fail(f"{path}:{number}: cannot read '{line}'")
    if not ends:
        fail(f"view {path} holds no endpoint")
    if count is None:
        fail(f"view {path} ends without its count line, so it may be cut short")
    if count != len(ends):
        fail(f"view {path} holds {len(ends)} endpoints against its count of {count}")
    return ends, resets


# Read sign-off's own hold slacks, in ns, from its timing facts
def read_reference(path):
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot open sign-off facts {path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"]:
                continue
            if len(fields) < 7:
                fail(f"{path}: cannot read '{line.strip()}'")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}: slack '{fields[4]}' is no number")
            slacks[fields[5]] = min(slack, slacks.get(fields[5], math.inf))
    if not slacks:
        fail(f"sign-off facts {path} hold no hold slack")
    return slacks


def named_paths(pairs, option):
    found = {}
    for pair in pairs:
        name, _, path = pair.partition("=")
        if not name or not path:
            fail(f"{option} takes NAME=PATH, not '{pair}'")
        found[name] = path
    return found


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


def summary(differences, slacks):
    return {"count": len(differences),
            "diff_mean": sum(differences) / len(differences), "diff_p99": percentile(differences, 0.99),
            "diff_max": max(differences), "diff_min": min(differences),
            "signoff_min": min(slacks), "signoff_mean": sum(slacks) / len(slacks)}


# Take the worse of the modes for each endpoint
def join_signoff(modes):
    joined = {}
    for mode, ends in modes.items():
        for pin, end in ends.items():
            if pin not in joined or end["slack"] < joined[pin]["slack"]:
                joined[pin] = dict(end, mode=mode)
    return joined


# Compare one flow view with sign-off, kind by kind, over the endpoints that the flow buffered
# Only the buffered endpoints whose flow slack is at most reach ps can have been the repair's aim, so only they set
# the margin; an endpoint far above it carries a buffer that another endpoint asked for.
def correlate(name, flow, signoff, reach):
    matched = [pin for pin in signoff if pin in flow]
    share = len(matched) / len(signoff)
    print(f"hold_correlation: {name}: {len(matched)} of {len(signoff)} sign-off endpoints found ({100 * share:.1f}%), "
          f"{len(flow) - len(matched)} endpoints timed by the flow only", file=progress)
    if share < MATCH_LEAST:
        fail(f"view {name} matches only {100 * share:.1f}% of sign-off's endpoints")
    for pin in matched:
        if flow[pin]["kind"] != signoff[pin]["kind"]:
            fail(f"endpoint {pin} is a {flow[pin]['kind']} in {name} and a {signoff[pin]['kind']} in sign-off")

    buffered = [pin for pin in matched if flow[pin]["buffered"]]
    carried = [pin for pin in buffered if flow[pin]["slack"] <= reach]
    beyond = [pin for pin in buffered if flow[pin]["slack"] > reach]
    if not carried:
        fail(f"no endpoint of {name} has a hold buffer on its worst path and a flow slack of at most {reach:.1f} ps")
    rows = {}
    for kind in KINDS + ("all",):
        pins = [pin for pin in carried if kind in ("all", flow[pin]["kind"])]
        if pins:
            rows[kind] = summary([flow[pin]["slack"] - signoff[pin]["slack"] for pin in pins],
                                 [signoff[pin]["slack"] for pin in pins])
    worst = max(carried, key=lambda pin: flow[pin]["slack"] - signoff[pin]["slack"])
    optimistic = sorted((pin for pin in carried if flow[pin]["slack"] > signoff[pin]["slack"]),
                        key=lambda pin: signoff[pin]["slack"] - flow[pin]["slack"])
    clocks = {}
    for pin in carried:
        clocks.setdefault(flow[pin]["capture"], []).append(flow[pin]["slack"] - signoff[pin]["slack"])
    flow_only = {}
    for pin in flow:
        if pin not in signoff:
            flow_only[flow[pin]["kind"]] = flow_only.get(flow[pin]["kind"], 0) + 1
    beyond_worst = max(beyond, key=lambda pin: flow[pin]["slack"] - signoff[pin]["slack"]) if beyond else None
    return {"matched": len(matched), "signoff_endpoints": len(signoff), "flow_only": flow_only,
            "buffered": len(carried), "reach": reach, "beyond_reach": len(beyond),
            "beyond_worst": None if beyond_worst is None else
            {"pin": beyond_worst, "flow": flow[beyond_worst]["slack"], "signoff": signoff[beyond_worst]["slack"]}, "buffered_in_signoff": sum(signoff[pin]["buffered"] for pin in carried),
            "kinds": rows, "margin": rows["all"]["diff_max"],
            "worst": {"pin": worst, "flow": flow[worst]["slack"], "signoff": signoff[worst]["slack"],
                      "mode": signoff[worst]["mode"]},
            "optimistic": [{"pin": pin, "flow": flow[pin]["slack"], "signoff": signoff[pin]["slack"]}
                           for pin in optimistic],
            "capture_clocks": {clock: {"count": len(values), "diff_mean": sum(values) / len(values),
                                       "diff_max": max(values)} for clock, values in sorted(clocks.items())}}


def reset_ends(resets):
    found = []
    for view, ports in resets.items():
        for port, end in sorted(ports.items()):
            found.append({"view": view, "port": port, "pin": end["pin"] if end else None,
                          "slack": end["slack"] if end else None})
    return found


def print_table(name, result):
    print(f"\n{name}: {result['buffered']} buffered endpoints matched with a flow slack of at most "
          f"{result['reach']:.1f} ps ({result['buffered_in_signoff']} with a hold buffer on sign-off's worst path too), ps")
    if result["beyond_worst"]:
        far = result["beyond_worst"]
        print(f"  {result['beyond_reach']} buffered endpoints lie beyond that and set no margin; the largest optimism "
              f"among them is {far['flow'] - far['signoff']:.1f} ps at {far['pin']} "
              f"(flow {far['flow']:.1f}, sign-off {far['signoff']:.1f})")
    print(f"{'kind':<18} {'count':>6} {'mean':>7} {'p99':>7} {'max':>7} {'min':>7} {'so min':>7} {'so mean':>8}")
    for kind, row in result["kinds"].items():
        print(f"{kind:<18} {row['count']:>6} {row['diff_mean']:>7.1f} {row['diff_p99']:>7.1f} {row['diff_max']:>7.1f} "
              f"{row['diff_min']:>7.1f} {row['signoff_min']:>7.1f} {row['signoff_mean']:>8.1f}")
    worst = result["worst"]
    print(f"M = {result['margin']:.1f} ps, set by {worst['pin']} (flow {worst['flow']:.1f}, "
          f"sign-off {worst['signoff']:.1f} in {worst['mode']})")
    for clock, row in result["capture_clocks"].items():
        print(f"  captured by {clock}: {row['count']} endpoints, difference mean {row['diff_mean']:.1f} "
              f"max {row['diff_max']:.1f}")
    print(f"  optimistic flow (flow above sign-off): {len(result['optimistic'])} endpoints")
    for entry in result["optimistic"][:5]:
        print(f"    {entry['pin']}: flow {entry['flow']:.1f}, sign-off {entry['signoff']:.1f}")
    if result["flow_only"]:
        print("  timed by the flow only: " + ", ".join(f"{count} {kind}" for kind, count in
                                                       sorted(result["flow_only"].items())))


# Compare the sign-off view with sign-off's own figures, kind by kind
def check_reference(signoff_modes, references):
    rows, own = {}, {}
    for mode, path in references.items():
        if mode not in signoff_modes:
            fail(f"sign-off facts given for mode {mode}, which has no view")
        reference = read_reference(path)
        own[mode] = {pin: dict(end, slack=reference[pin]) for pin, end in signoff_modes[mode].items()
                     if pin in reference}
        ends = signoff_modes[mode]
        common = [pin for pin in ends if pin in reference]
        if len(common) < MATCH_LEAST * max(len(ends), len(reference)):
            fail(f"the {mode} view shares only {len(common)} endpoints with sign-off's {len(reference)}")
        for kind in KINDS + ("all",):
            values = [ends[pin]["slack"] - reference[pin] for pin in common if kind in ("all", ends[pin]["kind"])]
            if values:
                rows[f"{mode} {kind}"] = {"count": len(values), "diff_mean": sum(values) / len(values),
                                          "diff_min": min(values), "diff_max": max(values)}
        print(f"hold_correlation: {mode} view against sign-off's own figures: {len(common)} endpoints, "
              f"{len(ends)} in the view, {len(reference)} in sign-off", file=progress)
    return rows, own


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", action="append", default=[], metavar="NAME=PATH",
                        help="a flow view, such as cts=cts.txt")
    parser.add_argument("--signoff", action="append", default=[], metavar="MODE=PATH",
                        help="a sign-off view, such as func=func.txt")
    parser.add_argument("--reference", action="append", default=[], metavar="MODE=PATH",
                        help="sign-off's own timing facts of a mode, to check the sign-off view against")
    parser.add_argument("--margin-view", default="grt",
                        help="the flow view of the repair that keeps the margin (default grt)")
    parser.add_argument("--guard", type=float, default=2.5,
                        help="ps added to that view's largest optimism (default 2.5)")
    parser.add_argument("--reach", type=float, default=40.0,
                        help="largest flow slack in ps of a buffered endpoint that sets the margin (default 40: the "
                             "repair's aim of at most 15 ps plus 25 ps, more than two buffer steps at FF)")
    parser.add_argument("--json", action="store_true", help="print the results as JSON")
    args = parser.parse_args()

    # Keep standard output for the JSON alone
    global progress
    if args.json:
        progress = sys.stderr
    flow_paths = named_paths(args.flow, "--flow")
    signoff_paths = named_paths(args.signoff, "--signoff")
    if not flow_paths or not signoff_paths:
        fail("give at least one --flow and one --signoff view")

    # Read the views
    views, resets = {}, {}
    for name, path in list(flow_paths.items()) + list(signoff_paths.items()):
        views[name], resets[name] = read_view(path)
        print(f"hold_correlation: read {len(views[name])} endpoints of {name} from {path}", file=progress)
    signoff_modes = {mode: views[mode] for mode in signoff_paths}
    signoff = join_signoff(signoff_modes)

    # Correlate each flow view
    results = {name: correlate(name, views[name], signoff, args.reach) for name in flow_paths}
    reference, own = check_reference(signoff_modes, named_paths(args.reference, "--reference"))

    # Correlate again with sign-off's own figures where every mode has them
    own_results = {}
    if own and sorted(own) == sorted(signoff_modes):
        own_results = {name: correlate(f"{name} against sign-off's figures", views[name], join_signoff(own), args.reach)
                       for name in flow_paths}

    # Take the margin from the view of the repair that keeps it, with the guard
    margins = [result["margin"] for result in results.values()]
    if args.margin_view not in results:
        fail(f"no flow view named {args.margin_view}")
    guard = args.guard
    proposal = math.ceil(results[args.margin_view]["margin"] + guard)
    resets = reset_ends(resets)

    if args.json:
        print(json.dumps({"views": results, "against_signoff_figures": own_results, "reference": reference, "margins": dict(zip(results, margins)),
                          "margin_view": args.margin_view, "guard": guard, "proposed_margin": proposal, "reset_ends": resets},
                         indent=2))
        return
    for name, result in results.items():
        print_table(name, result)
    for name, result in own_results.items():
        print_table(f"{name} against sign-off's own figures", result)
    if reference:
        print("\nsign-off view minus sign-off's own figures, ps")
        print(f"{'mode and kind':<24} {'count':>6} {'mean':>7} {'min':>7} {'max':>7}")
        for key, row in reference.items():
            print(f"{key:<24} {row['count']:>6} {row['diff_mean']:>7.1f} {row['diff_min']:>7.1f} {row['diff_max']:>7.1f}")
    print("\nworst hold from the reset ports")
    for entry in resets:
        if entry["pin"] is None:
            print(f"  {entry['view']}: {entry['port']} reaches no timed hold check")
        else:
            print(f"  {entry['view']}: {entry['port']} to {entry['pin']}, {entry['slack']:.1f} ps")
    print("\n" + ", ".join(f"M {name} {margin:.1f} ps" for name, margin in zip(results, margins)))
    print(f"margin from the {args.margin_view} view: M {results[args.margin_view]['margin']:.1f} ps plus a guard of "
          f"{guard:.1f} ps, rounded up, gives {proposal} ps beyond the uncertainty")


if __name__ == "__main__":
    main()
