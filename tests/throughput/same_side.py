#!/usr/bin/env python3
"""Runs the same-side streams on the core testbench and judges each against 8 cycles an order.

The bench plays three streams as run same_side and the buys behind the best
as runs regress_same_behind, regress_behind_books, regress_behind_full,
regress_behind_deep and regress_behind_reject, the other three on the tall bid
tree as runs regress_tall_fill, regress_tall_rest and regress_tall_better, and
the two streams of review R57 and R58 as runs regress_empty_run and
regress_tall_mixed, and prints each stream's mean over its windows, which are
all of one length within a stream.
"""

import argparse
import re
import subprocess
import sys

# each run with its streams, named with the figure that measures them
RUNS = (
    ("same_side", (("same_fill", "same_fill"), ("same_rest", "same_rest"), ("same_better", "same_better"))),
    ("regress_same_behind", (("same_behind", "same_rest"),)),
    ("regress_behind_books", (("behind_books", "same_rest"),)),
    ("regress_behind_full", (("behind_full", "same_rest"),)),
    ("regress_behind_deep", (("behind_deep", "same_rest"),)),
    ("regress_behind_reject", (("behind_reject", "same_rest"),)),
    ("regress_tall_fill", (("tall_fill", "same_fill"),)),
    ("regress_tall_rest", (("tall_rest", "same_rest"),)),
    ("regress_tall_better", (("tall_better", "same_better"),)),
    ("regress_empty_run", (("empty_run", "same_fill"),)),
    ("regress_tall_mixed", (("tall_mixed", "same_fill"),)),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("program")
    parser.add_argument("--limit", type=float, default=8.0)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    failed = False
    with open(args.log, "w") as log:
        for run, streams in RUNS:
            done = subprocess.run([args.program, "+test=" + run, "+period_ns=0.851"],
                                  capture_output=True, text=True)
            log.write(done.stdout + done.stderr)
            lines = done.stdout.splitlines()
            verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
            if done.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or \
                    any(verdict.startswith("BENCH FAIL") for verdict in verdicts):
                print(f"FAIL {run}: the bench run did not pass, see {args.log}")
                failed = True
                continue
            figures = {match[1]: float(match[2]) for line in lines
                       if (match := re.match(r"FIGURE core_cycles_per_order_(\w+) (\S+)", line))}
            for stream, figure in streams:
                if figure not in figures:
                    print(f"FAIL same_side {stream}: no figure, see {args.log}")
                    failed = True
                    continue
                print(f"FIGURE same_side_{stream}_cycles_per_order {figures[figure]:.3f}")
                if figures[figure] > args.limit:
                    print(f"FAIL same_side {stream}: {figures[figure]:.3f} cycles an order, limit {args.limit:g}")
                    failed = True
    if failed:
        return 1
    print(f"PASS same_side: every stream within {args.limit:g} cycles an order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
