#!/usr/bin/env python3
"""Static drop of the cluster against the top's share of the limit.

The sign-off run draws each hardened core's power at one node inside the core's outline, so its
voltages judge the top's own cells alone (cells). The landings on the cores' M6 straps come from
flow/cluster/ir_landings.tcl, and the core's own drop from its sign-off run is added to them (landings).
"""

import argparse
import csv
import json
import pathlib
import re
import sys


def drop_of(net, supply, volts):
    return supply - volts if net == "VDD" else volts


def read_voltages(path):
    if not path.exists():
        sys.exit("missing %s" % path)
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "Voltage" not in rows[0]:
        sys.exit("no instance voltages in %s" % path)
    return rows


def check_cells(args):
    failed = False
    blocks = set(args.block)
    for net in ("VDD", "VSS"):
        path = pathlib.Path(args.ir) / ("%s.voltage.csv" % net)
        rows = [row for row in read_voltages(path) if row["Instance"] not in blocks]
        if not rows:
            sys.exit("no instance voltages in %s" % path)
        worst = max(rows, key=lambda row: drop_of(net, args.supply, float(row["Voltage"])))
        percent = 100.0 * drop_of(net, args.supply, float(worst["Voltage"])) / args.supply
        verdict = "PASS" if percent <= args.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print("%s %s cells %.3f%% (at most %.1f%%) at %s (%s, %s), %d instances"
              % (verdict, net, percent, args.limit_pct, worst["Instance"], worst["X location"],
                 worst["Y location"], len(rows)))
    return failed


def core_figures(path):
    """The core's power in watts and its own worst drop per rail, in percent of the supply."""
    if not path.exists():
        sys.exit("missing %s" % path)
    with open(path) as stream:
        report = json.load(stream)
    power_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(power_mw, (int, float)) or power_mw <= 0:
        sys.exit("no power_mw figure in %s" % path)
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") != "pass":
        sys.exit("the core's ir check did not pass in %s" % path)
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"([0-9.]+) %", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            drops[item["name"][len("drop/"):]] = float(match.group(1))
    for net in ("VDD", "VSS"):
        if net not in drops:
            sys.exit("no drop/%s figure in %s" % (net, path))
    return power_mw / 1000.0, drops


def check_landings(args):
    core_watts, core_drops = core_figures(pathlib.Path(args.core_report))
    folder = pathlib.Path(args.landings)
    listing = folder / "landings.csv"
    if not listing.exists():
        sys.exit("missing %s" % listing)
    with open(listing) as stream:
        cores = list(csv.DictReader(stream))
    failed = False
    for net in ("VDD", "VSS"):
        landed = {row["index"]: row for row in cores if row["net"] == net}
        if not landed:
            sys.exit("no cores of %s in %s" % (net, listing))
        for row in landed.values():
            if abs(float(row["core_w"]) - core_watts) > 1e-9 * core_watts:
                sys.exit("%s drew %s W on %s, the core's report gives %.6g W: rerun the landings"
                         % (row["core"], row["core_w"], net, core_watts))
        counts = dict.fromkeys(landed, 0)
        worst = None
        for row in read_voltages(folder / ("%s.voltage.csv" % net)):
            match = re.fullmatch(r"ir_landing_%s_(\d+)_\d+" % net, row["Instance"])
            if not match or match.group(1) not in counts:
                continue
            counts[match.group(1)] += 1
            drop = drop_of(net, args.supply, float(row["Voltage"]))
            if worst is None or drop > worst[0]:
                worst = (drop, landed[match.group(1)]["core"], row["X location"], row["Y location"])
        for index, count in counts.items():
            if count != int(landed[index]["landings"]):
                sys.exit("%d of the %s landings of %s on %s have a voltage"
                         % (count, landed[index]["landings"], net, landed[index]["core"]))
        top = 100.0 * worst[0] / args.supply
        total = top + core_drops[net]
        verdict = "PASS" if top <= args.limit_pct and total <= args.total_pct else "FAIL"
        failed |= verdict == "FAIL"
        print("%s %s landings %.3f%% (at most %.1f%%) at %s (%s, %s); with the core's own %.3f%%, %.3f%% (at most %.1f%%); "
              "%.1f mW a core over %d to %d landings"
              % (verdict, net, top, args.limit_pct, worst[1], worst[2], worst[3], core_drops[net], total,
                 args.total_pct, 1000.0 * core_watts, min(counts.values()), max(counts.values())))
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True, help="the top's share")
    parts = parser.add_subparsers(dest="part", required=True)
    cells = parts.add_parser("cells")
    cells.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    cells.add_argument("--block", action="append", default=[], help="instance of a hardened block")
    landings = parts.add_parser("landings")
    landings.add_argument("--landings", required=True, help="the output folder of flow/cluster/ir_landings.tcl")
    landings.add_argument("--core-report", required=True, help="report.json of the core's sign-off run")
    landings.add_argument("--total-pct", type=float, required=True, help="the whole limit, top and core")
    args = parser.parse_args()
    failed = check_cells(args) if args.part == "cells" else check_landings(args)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
