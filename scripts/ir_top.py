#!/usr/bin/env python3
"""Static drop of the cluster's own cells, from the voltages of a sign-off drop run.

The run draws each hardened core's power at one node inside the core's outline, so
the nodes of the cores are left out, and every other instance is held to the top's
share of the drop limit.
"""

import argparse
import csv
import pathlib
import sys


def worst_drop(path, net, supply, blocks):
    worst = None
    count = 0
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["Instance"] in blocks:
                continue
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if not count:
        sys.exit("no instance voltages in %s" % path)
    return worst, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--block", action="append", default=[], help="instance of a hardened block")
    args = parser.parse_args()
    failed = False
    for net in ("VDD", "VSS"):
        path = pathlib.Path(args.ir) / ("%s.voltage.csv" % net)
        if not path.exists():
            sys.exit("missing %s" % path)
        (drop, name, x, y), count = worst_drop(path, net, args.supply, set(args.block))
        percent = 100.0 * drop / args.supply
        verdict = "PASS" if percent <= args.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print("%s %s %.3f%% (at most %.1f%%) at %s (%s, %s), %d instances" % (verdict, net, percent, args.limit_pct, name, x, y, count))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
