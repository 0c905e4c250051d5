#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import json
import os

import doc_block

# view, make target and script of each hand-off file, by level and name
GENERATORS = [
    ("mce_core", "final.gds", "layout", "gds", "flow/core/stream.py"),
    ("mce_core", "final.v", "netlist", "final", "flow/core/5_1_finish.tcl"),
    ("mce_core", "mce_core.lef", "abstract", "abstract", "flow/core/views.tcl"),
    ("mce_core", "mce_core_*.lib", "timing", "abstract", "flow/core/views.tcl"),
    ("mce_core", "final_*.spef", "parasitics", "signoff-core", "signoff/mce_core.toml sign-off extraction"),
    ("mce_core", "*.sdc", "constraints", "handoff", "committed in constraints/"),
    ("mce_cluster", "final.gds", "layout with the cores merged", "cluster_gds", "flow/cluster/stream.py"),
    ("mce_cluster", "final.v", "netlist", "cluster_final", "flow/cluster/6_final.tcl"),
    ("mce_cluster", "mce_cluster.lef", "abstract", "cluster_views", "flow/cluster/views.tcl"),
    ("mce_cluster", "mce_cluster_*.lib", "timing", "cluster_views", "flow/cluster/views.tcl"),
    ("mce_cluster", "final_*.spef", "parasitics", "signoff-cluster", "signoff/mce_cluster.toml sign-off extraction"),
    ("mce_cluster", "*.sdc", "constraints", "handoff", "committed in constraints/"),
]


def signoff_verdict(build, level):
    # the verdict counts only when that run read the routed DEF that is handed off
    report = os.path.join(build, "signoff", level, "report.json")
    layout = os.path.join(build, level, "final.def")
    if not os.path.exists(report) or not os.path.exists(layout):
        return "no sign-off run"
    data = json.load(open(report))
    digest = hashlib.sha256()
    with open(layout, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            digest.update(chunk)
    if data.get("inputs", {}).get(f"build/{level}/final.def") != digest.hexdigest():
        return "sign-off run of another layout"
    return f"SIGNOFF {data.get('verdict', 'unknown')}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--core-run", default="")
    parser.add_argument("--cluster-run", default="")
    parser.add_argument("--spef-source", action="append", default=[], help="LEVEL=FOLDER of the extraction used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = doc_block.commit()
    labels = {"mce_core": args.core_run, "mce_cluster": args.cluster_run}
    spef_sources = dict(item.split("=", 1) for item in args.spef_source)
    rows = []
    missing = []
    for level in ("mce_core", "mce_cluster"):
        database = os.path.join(args.build, level, "final.odb")
        database_hash = doc_block.short_hash(database)
        verdict = signoff_verdict(args.build, level)
        folder = os.path.join(args.handoff, level)
        names = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
        for pattern_level, pattern, view, target, script in GENERATORS:
            if pattern_level != level:
                continue
            found = [name for name in names if fnmatch.fnmatch(name, pattern)]
            if not found:
                missing.append(f"{level}/{pattern}")
            for name in found:
                origin = script
                if view == "parasitics" and level in spef_sources:
                    origin = f"{script} from {spef_sources[level]}"
                    if "extraction" in os.path.basename(os.path.dirname(os.path.dirname(spef_sources[level]))):
                        target = "handoff"
                rows.append({
                    "file": f"{level}/{name}", "view": view, "make_target": target, "generator": origin,
                    "run": labels[level] or "unlabelled", "commit": commit, "database_sha256": database_hash,
                    "signoff": verdict, "file_sha256": doc_block.short_hash(os.path.join(folder, name)),
                    "bytes": os.path.getsize(os.path.join(folder, name))})
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()) if rows else ["file"])
        writer.writeheader()
        writer.writerows(rows)
    if missing:
        raise SystemExit("hand-off views missing: " + ", ".join(missing))


if __name__ == "__main__":
    main()
