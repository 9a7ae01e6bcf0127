#!/usr/bin/env python3
"""Run flow stages in order, restarting from the first stage whose inputs changed by content."""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def digest(previous, files):
    sha = hashlib.sha256(previous.encode())
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stages: input {name} is missing")
        sha.update(name.encode())
        sha.update(path.read_bytes())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of the stage results")
    parser.add_argument("--stamps", required=True, help="folder of the input digests")
    parser.add_argument("--stage", action="append", default=[],
                        help="NAME[:RESULT]=INPUT,INPUT..., in flow order")
    parser.add_argument("--until", help="last stage to run")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="command that runs do-NAME")
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]

    results = pathlib.Path(args.results)
    stamps = pathlib.Path(args.stamps)
    stamps.mkdir(parents=True, exist_ok=True)

    previous = ""
    rerun = False
    for spec in args.stage:
        head, _, inputs = spec.partition("=")
        name, _, result = head.partition(":")
        result = results / (result or f"{name}.odb")
        files = [item for item in inputs.split(",") if item]
        current = digest(previous, files)
        stamp = stamps / f"{name}.sha256"
        kept = stamp.is_file() and stamp.read_text().strip() == current
        if not rerun and kept and result.is_file():
            print(f"stages: {name} unchanged, kept")
        else:
            rerun = True
            stamp.unlink(missing_ok=True)
            print(f"stages: {name} runs", flush=True)
            status = subprocess.run(command + [f"do-{name}"]).returncode
            if status != 0 or not result.is_file():
                sys.exit(f"stages: {name} failed")
            stamp.write_text(current + "\n")
        previous = current
        if name == args.until:
            break


if __name__ == "__main__":
    main()
