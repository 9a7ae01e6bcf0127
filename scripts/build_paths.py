#!/usr/bin/env python3
# Build paths and dates in hand-off files

import argparse
import gzip
import os
import re
import sys

import gds_timestamps

CHECKOUT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SHOWN = 5

MONTH = rb"(?:Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)[a-z]*\.? +\d{1,2}"
DATES = re.compile(
    rb"\b(?:19|20)\d\d[-/.](?:0[1-9]|1[0-2])[-/.](?:0[1-9]|[12]\d|3[01])\b"
    rb"|\b(?:Mon|Tue|Wed|Thu|Fri|Sat|Sun)[a-z]*,? +" + MONTH + rb"(?:,? +(?:19|20)\d\d)?"
    rb"|\b" + MONTH + rb",? +(?:19|20)\d\d\b"
    rb"|\b[0-2]\d:[0-5]\d:[0-5]\d\b")


def report(message):
    print(f"build_paths: {message}", flush=True)


# Name a file by its path in the checkout, with the build folder seen through its link
def checkout_name(path):
    absolute = os.path.abspath(path)
    real = os.path.realpath(path)
    build = os.path.join(CHECKOUT, "build")
    for file, root, prefix in ((real, os.path.realpath(build), "build"), (absolute, CHECKOUT, ""),
                               (real, os.path.realpath(CHECKOUT), "")):
        if file == root or file.startswith(root + os.sep):
            return os.path.normpath(os.path.join(prefix, os.path.relpath(file, root)))
    return None


# Name a source file in a hand-off file: its checkout path, or its file name when it lies elsewhere
def source_name(path):
    if path is None:
        return None
    return checkout_name(path) or os.path.basename(path)


# Name a file in a report: its checkout path, or the path as given
def shown_name(path):
    return checkout_name(path) or str(path)


def default_roots():
    roots = {CHECKOUT, os.path.realpath(CHECKOUT)}
    build = os.path.join(CHECKOUT, "build")
    if os.path.exists(build):
        roots.add(os.path.realpath(build))
    return sorted(roots)


def read(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return data


def line_of(data, position):
    return data.count(b"\n", 0, position) + 1


def gds_dates(data):
    found = []
    position = 0
    while position + 4 <= len(data):
        length, record = data[position] << 8 | data[position + 1], data[position + 2]
        if length < 4:
            raise ValueError(f"GDS record of {length} bytes at byte {position}")
        if record in (gds_timestamps.BGNLIB, gds_timestamps.BGNSTR):
            if any(data[position + 4:position + 4 + gds_timestamps.DATE_BYTES]):
                found.append(f"date record at byte {position}")
        if record == gds_timestamps.ENDLIB:
            return found
        position += length
    raise ValueError("no ENDLIB record")


def findings(path, roots):
    data = read(path)
    found = []
    for root in roots:
        start = data.find(root.encode())
        while start >= 0 and len(found) < SHOWN:
            found.append(f"path {root} at line {line_of(data, start)}")
            start = data.find(root.encode(), start + 1)
    if path.endswith(".gds"):
        found += gds_dates(data)
    else:
        for match in DATES.finditer(data):
            found.append(f"date '{match.group().decode(errors='replace')}' at line {line_of(data, match.start())}")
            if len(found) >= SHOWN * 2:
                break
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description="Fail where a hand-off file names a build path or a date.")
    parser.add_argument("files", nargs="+", help="files or folders to search (.gz files are read uncompressed)")
    parser.add_argument("--root", action="append",
                        help="path that must not appear (default: the checkout and its build folder, each as "
                             "given and resolved)")
    args = parser.parse_args(argv)
    roots = sorted(set(root.rstrip("/") for root in args.root)) if args.root else default_roots()
    report(f"searching for {', '.join(roots)} and dates")

    files = []
    for name in args.files:
        if os.path.isdir(name):
            files += sorted(os.path.join(name, entry) for entry in os.listdir(name)
                            if os.path.isfile(os.path.join(name, entry)))
        else:
            files.append(name)
    if not files:
        report("FAIL no files to search")
        return 1

    failed = 0
    for path in files:
        try:
            found = findings(path, roots)
        except (OSError, ValueError, EOFError) as error:
            report(f"FAIL {path}: {error}")
            failed += 1
            continue
        if found:
            failed += 1
            report(f"{path}: {len(found)} finding{'s' if len(found) > 1 else ''}")
            for finding in found[:SHOWN]:
                report(f"  {finding}")
        else:
            report(f"{path}: clean")
    if failed:
        report(f"FAIL {failed} of {len(files)} files")
        return 1
    report(f"PASS {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
