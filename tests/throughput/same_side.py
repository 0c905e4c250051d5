#!/usr/bin/env python3
"""Runs the core testbench on the same-side streams and judges each against 8 cycles an order.

The bench prints one figure per measurement window; a stream's figure is the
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
    failed = False
    with open(args.log, "w") as log:
        for stream in STREAMS:
            done = subprocess.run([args.program, f"+test={stream}", "+period_ns=0.851"],
                                  capture_output=True, text=True)
            log.write(done.stdout + done.stderr)
            lines = done.stdout.splitlines()
            figures = [float(match[1]) for line in lines
                       if (match := re.match(r"FIGURE core_cycles_per_order (\S+)", line))]
            verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
            passed = done.returncode == 0 and verdicts and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in verdicts
            if not passed or not figures:
                print(f"FAIL same_side {stream}: the bench run did not pass or printed no figure, see {args.log}")
                failed = True
                continue
            mean = sum(figures) / len(figures)
            print(f"FIGURE same_side_{stream}_cycles_per_order {mean:.3f}")
            if mean > args.limit:
                print(f"FAIL same_side {stream}: {mean:.3f} cycles an order over {len(figures)} windows, limit {args.limit:g}")
                failed = True
    if failed:
        return 1
    print(f"PASS same_side: every stream within {args.limit:g} cycles an order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
