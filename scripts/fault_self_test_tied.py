#!/usr/bin/env python3
"""DB on a copy of the netlist with one checker flip-flop's input tied, against the netlist as it is."""

import argparse
import pathlib
import re
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fault_self_test as st  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent


def report(message):
    print(f"fault_self_test_tied: {message}", flush=True)


def tie(text, instance, pin, value):
    """The netlist text with one pin of one instance connected to a constant."""
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", instance) else instance
    start = text.find(f" {escaped} (")
    if start < 0:
        raise st.Failure(f"instance {instance} is not in the netlist")
    end = text.index(";", start)
    statement = text[start:end]
    tied, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b{value})", statement)
    if count != 1:
        raise st.Failure(f"{instance} has no single pin {pin}")
    return text[:start] + tied + text[end:]


def site_faults(model, clock_nodes, prefixes):
    """Both stuck values of every site under the prefixes; a stuck clock stops the pulse either way."""
    names, nodes, stuck = [], [], []
    for name, node, _ in model.sites:
        if not any(name.startswith(prefix) for prefix in prefixes):
            continue
        for value in (0, 1):
            names.append(f"{name}/{value}")
            nodes.append(node)
            stuck.append(0 if node in clock_nodes else value)
    return names, np.array(nodes, dtype=np.int32), np.array(stuck, dtype=np.int8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True,
                        help="checker flip-flop, for example u_bank0.u_key_ram0.mismatch$_DFF_P_")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--value", choices=("0", "1"), required=True)
    parser.add_argument("--sites", action="append", required=True, help="fault sites that start with this prefix")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--build", default=str(ROOT / "build" / "stuck_at" / "engine"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        # Copy with the tie
        original = pathlib.Path(args.netlist)
        copy = out / f"tied_{original.name}"
        copy.write_text(tie(original.read_text(), args.instance, args.pin, args.value))
        report(f"wrote {copy} with {args.instance}/{args.pin} tied to {args.value}")

        engine = st.load_engine(args.build)
        results = {}
        stimulus = None
        for label, path in (("as routed", original), ("tied", copy)):
            model, clock_nodes = st.load_model(path)
            sequential = st.Sequential(engine, model)

            # The tie must leave the good machine's run as it was, so both take the same vectors
            own, strobes, _ = st.run_program(sequential, "self-test")
            if stimulus is None:
                stimulus = own
            elif not np.array_equal(own, stimulus):
                raise st.Failure("the tied copy's good machine needs other vectors than the routed netlist's")
            names, nodes, stuck = site_faults(model, clock_nodes, args.sites)
            if not names:
                raise st.Failure(f"no fault site starts with {', '.join(args.sites)}")
            first, unknown, good = sequential.faults(stimulus, nodes, stuck, args.threads)
            if not np.array_equal(good, strobes):
                raise st.Failure(f"{label}: the fault simulation's good machine differs from the program's run")
            detected = {name for name, cycle in zip(names, first[:, 0]) if cycle >= 0}
            results[label] = (names, detected)
            report(f"{label}: {len(detected)} of {len(names)} faults detected with the ports accessible")

        names, before = results["as routed"]
        _, after = results["tied"]
        lost = sorted(before - after)
        gained = sorted(after - before)
        read_pins = [name for name in names if re.search(r"/(rd_out|rdata_out)\[\d+\]/[01]$", name)]
        read_after = [name for name in read_pins if name in after]
        report(f"the tie takes {len(lost)} faults out of DB and adds {len(gained)}; read data pins detected: "
               f"{sum(1 for name in read_pins if name in before)} of {len(read_pins)} as routed, "
               f"{len(read_after)} tied")
        for name in lost[:10]:
            report(f"  lost {name}")
        for name in read_after[:10]:
            report(f"  still detected {name}")
        (out / "lost.txt").write_text("\n".join(lost) + "\n")
        if gained:
            raise st.Failure(f"the tied copy detects {len(gained)} faults that the routed netlist does not, "
                             f"first {gained[0]}")
        if not read_pins or read_after or not any(name in before for name in read_pins):
            raise st.Failure("the read data pins are not detected as routed and undetected when tied")
    except st.Failure as error:
        report(f"FAIL {error}")
        return 1
    report(f"PASS the tie drops every read data pin of {', '.join(args.sites)} from DB "
           f"({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
