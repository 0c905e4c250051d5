#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import doc_block

MISSING = "not measured"


def report(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    return json.load(open(path)) if os.path.exists(path) else {}


def lef_pins(path):
    # signal pins of an abstract, supplies left out
    if not os.path.exists(path):
        return None
    count = 0
    for block in re.findall(r"^\s*PIN (\S+)(.*?)END \1", open(path).read(), re.M | re.S):
        if not re.search(r"USE (POWER|GROUND)", block[1]):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--core-run", required=True)
    parser.add_argument("--cluster-run", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    core = report(args.build, "mce_core").get("figures", {})
    cluster_report = report(args.build, "mce_cluster")
    cluster = cluster_report.get("figures", {})
    values = {}

    def outline(found, run):
        if "die_width_um" not in found:
            return MISSING
        return f"{found['die_width_um']:g} x {found['die_height_um']:g} um (run {run})"

    values["core_outline"] = outline(core, args.core_run)
    values["cluster_outline"] = outline(cluster, args.cluster_run)
    plan = os.path.join(args.build, "mce_cluster", "floorplan.txt")
    values["notch"] = MISSING
    if os.path.exists(plan):
        found = re.search(r"band y ([\d.]+) to ([\d.]+), notch x ([\d.]+) to ([\d.]+)", open(plan).read())
        if found:
            low, high, west, east = map(float, found.groups())
            values["notch"] = f"{east - west:g} x {high - low:g} um"
    values["core_cells"] = f"{core['synth_cells']:,} cells (run {args.core_run})" if "synth_cells" in core else MISSING
    values["top_cells"] = f"{cluster['synth_cells']:,} cells (run {args.cluster_run})" if "synth_cells" in cluster else MISSING
    values["cycles_per_order"] = (f"{core['bench_core_cycles_per_order']:.2f} cycles an order (run {args.core_run})"
                                  if "bench_core_cycles_per_order" in core else MISSING)
    windows = doc_block.port_windows(cluster_report, "func")
    values["port_window"] = (f"{max(windows.values()):.1f} ps at {max(windows, key=windows.get)} in mode func (run {args.cluster_run})"
                             if windows else MISSING)
    core_pins = lef_pins(os.path.join(args.build, "mce_core", "abstract", "mce_core.lef"))
    cluster_pins = lef_pins(os.path.join(args.build, "mce_cluster", "abstract", "mce_cluster.lef"))
    values["pins"] = f"{core_pins} core pins and {cluster_pins} cluster pins" if core_pins and cluster_pins else MISSING

    # a figure that cannot be read stops the table, so that no stale or empty figure is written
    missing = [name for name, text in values.items() if text == MISSING]
    if missing:
        sys.exit(f"review_figures: no value for {', '.join(missing)} in {args.build}; run the flows and both whole sign-off runs first")

    body = "\n".join(f".. |{name}| replace:: {text}" for name, text in values.items())
    body += f"\n\n.. written by scripts/review_figures.py"
    doc_block.replace(args.doc, "figures", body)


if __name__ == "__main__":
    main()
