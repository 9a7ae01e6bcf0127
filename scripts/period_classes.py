#!/usr/bin/env python3
"""Endpoint classes of a period_timing report"""
import argparse
import fnmatch
import re
import sys

MEMORIES = ("fakeram_256x128", "fakeregfile_128x64")

# Classes in the order in which an endpoint is tested, each as (name, rule on the fields)
CLASSES = [
    ("memory read to the hit and commit registers", lambda f: f["start_master"] in MEMORIES),
    ("dispatch to memory address and write data", lambda f: f["end_master"] in MEMORIES),
    ("self-test checker compare", lambda f: re.match(r"u_bank\d\.u_\w+\.(mismatch|check)", f["end"]) is not None),
    ("wildcard two-hit pick", lambda f: f["end"].startswith("u_wildcard_list.")),
    ("reset inputs to the synchronizers", lambda f: f["start"] in ("rst_n", "axi_rst_n")),
    ("AXI request registers to the core", lambda f: f["launch"] == "axi_clk" and f["capture"] == "clk"),
    ("AXI clock and AXI ports", lambda f: "axi_clk" in (f["launch"], f["capture"]) or f["start"].startswith("s_axi_")
        or f["end"].startswith("s_axi_")),
    ("queue tail to the ready registers",
        lambda f: re.match(r"u_(arrival|post)_buffer\.in_ready", f["end"]) is not None),
    ("clock gate enables", lambda f: fnmatch.fnmatch(f["end_master"], "ICG*")),
    ("result queue", lambda f: f["end"].startswith("u_result_queue.")),
    ("other ports", lambda f: "port" in (f["start_master"], f["end_master"])),
    ("match and commit", lambda f: f["end"].startswith("u_match_commit.")),
    ("lane registers", lambda f: f["end"].startswith("u_bank")),
    ("ingress buffers", lambda f: re.match(r"u_(arrival|post)_buffer\.", f["end"]) is not None),
    ("other registers", lambda f: True),
]

FIELDS = ("side", "slack", "start", "start_master", "end", "end_master", "launch", "capture")


def read(path):
    """Return the endpoints and the summary lines of one report"""
    endpoints, corner, done, totals = [], None, False, {}
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("endpoint\t"):
                words = line.split("\t")[1:]
                if len(words) != len(FIELDS):
                    sys.exit(f"period_classes: FAIL unparsed line in {path}: {line}")
                fields = dict(zip(FIELDS, words))
                fields["slack"] = float(fields["slack"])
                endpoints.append(fields)
            elif re.match(r"period_timing: (setup|hold) worst ", line):
                words = line.split()
                totals[words[1]] = (float(words[3]), float(words[6]))
            elif line.startswith("period_timing: corner "):
                corner = line.split()[2]
            elif line == "period_timing: DONE":
                done = True
            elif "FAIL" in line or line.startswith("Error"):
                sys.exit(f"period_classes: FAIL {path} reports: {line}")
    if corner is None or not done or sorted(totals) != ["hold", "setup"]:
        sys.exit(f"period_classes: FAIL {path} is incomplete (no corner line, no worst slacks or no DONE)")
    return corner, totals, endpoints


def classify(fields):
    for name, rule in CLASSES:
        if rule(fields):
            return name
    raise AssertionError("the last class takes every endpoint")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--near", type=float, default=25.0, help="bound of the near endpoints, ps")
    parser.add_argument("--judge", action="store_true", help="fail where an endpoint outside the exempt classes fails")
    parser.add_argument("--exempt", action="append", default=[], help="a class that --judge leaves to its own check")
    arguments = parser.parse_args()
    names = [name for name, _ in CLASSES]
    for name in arguments.exempt:
        if name not in names:
            sys.exit(f"period_classes: FAIL no class named {name!r}")
    failed = 0

    for path in arguments.reports:
        corner, totals, endpoints = read(path)
        print(f"period_classes: {path} corner {corner}")
        for side in ("setup", "hold"):
            rows = {}
            for fields in endpoints:
                if fields["side"] != side:
                    continue
                row = rows.setdefault(classify(fields), {"failing": 0, "near": 0, "worst": None, "tns": 0.0,
                                                         "example": None})
                slack = fields["slack"]
                if slack < 0:
                    row["failing"] += 1
                    row["tns"] += slack
                    if classify(fields) not in arguments.exempt:
                        failed += 1
                elif slack < arguments.near:
                    row["near"] += 1
                if row["worst"] is None or slack < row["worst"]:
                    row["worst"] = slack
                    row["example"] = f'{fields["start"]} -> {fields["end"]}'
            failing = sum(row["failing"] for row in rows.values())
            worst, tns = totals[side]
            listed = sum(row["tns"] for row in rows.values())
            if abs(listed - tns) > 0.5 * max(1, failing):
                sys.exit(f"period_classes: FAIL {path} lists {listed:.1f} ps of {side} TNS against {tns:.1f} ps; "
                         "the bound leaves failing endpoints out")
            print(f"  {side}: WNS {worst:.1f} ps, TNS {tns:.1f} ps, "
                  f"{failing} failing, {sum(row['near'] for row in rows.values())} within {arguments.near:g} ps")
            for name, _ in CLASSES:
                if name in rows:
                    row = rows[name]
                    print(f"    {name:44s} worst {row['worst']:8.1f}  failing {row['failing']:5d}  "
                          f"TNS {row['tns']:10.1f}  near {row['near']:5d}  {row['example']}")
    if arguments.judge:
        exempt = f" outside {', '.join(arguments.exempt)}" if arguments.exempt else ""
        print(f"period_classes: {failed} failing endpoints{exempt}")
        print("period_classes: " + ("PASS" if failed == 0 else "FAIL"))
        return 1 if failed else 0
    print("period_classes: DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
