#!/usr/bin/env python3
"""Runs the same-side streams on the core testbench and judges each against 8 cycles an order.

The bench plays the three streams as run same_side and prints each stream's
mean over its windows, which are all of one length.
"""

import argparse
import re
import subprocess
import sys

STREAMS = ("same_fill", "same_rest", "same_better")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("program")
    parser.add_argument("--limit", type=float, default=8.0)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    done = subprocess.run([args.program, "+test=same_side", "+period_ns=0.851"],
                          capture_output=True, text=True)
    with open(args.log, "w") as log:
        log.write(done.stdout + done.stderr)
    lines = done.stdout.splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if done.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or \
            any(verdict.startswith("BENCH FAIL") for verdict in verdicts):
        print(f"FAIL same_side: the bench run did not pass, see {args.log}")
        return 1
    figures = {match[1]: float(match[2]) for line in lines
               if (match := re.match(r"FIGURE core_cycles_per_order_(\w+) (\S+)", line))}
    failed = False
    for stream in STREAMS:
        if stream not in figures:
            print(f"FAIL same_side {stream}: no figure, see {args.log}")
            failed = True
            continue
        print(f"FIGURE same_side_{stream}_cycles_per_order {figures[stream]:.3f}")
        if figures[stream] > args.limit:
            print(f"FAIL same_side {stream}: {figures[stream]:.3f} cycles an order, limit {args.limit:g}")
            failed = True
    if failed:
        return 1
    print(f"PASS same_side: every stream within {args.limit:g} cycles an order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
