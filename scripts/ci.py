#!/usr/bin/env python3
"""Runs the integration steps, in parallel groups, and prints one line per step.

A step fails the run unless its key stands in signoff/pending. Steps of the
sign-off command judge their own pending rows, so they carry no key here.
"""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# the checks of a routed layout that CI holds the flow to: legal placement, macros, supplies,
# router DRC and opens, and slack (the constraints are judged by the early checks)
ROUTED = "placement,macros,grid,routing,slack"

# name, command, pending key for an own check (None: the step must pass)
FUNCTION = [
    ("function_core", "signoff run signoff/mce_core.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_function_core", None),
    ("function_cluster", "signoff run signoff/mce_cluster.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_function_cluster", None),
    ("unit_tree", "make unit-tree", None),
]
FLOW = [
    ("flow_core", "make final gds spef abstract pictures", None),
    ("flow_cluster", "make cluster_all", None),
    ("early_core", "make early-core", None),
    ("early_cluster", "make cluster_early", None),
    ("routed_core", "signoff run signoff/mce_core.toml --only " + ROUTED + " --out build/signoff/ci_routed_core", None),
    ("routed_cluster", "signoff run signoff/mce_cluster.toml --only " + ROUTED + " --out build/signoff/ci_routed_cluster", None),
    ("floorplan_targets", "make check-floorplan", "floorplan_targets"),
    ("floorplan_check_fails_on_bad_input", "make check-floorplan-bad", None),
    ("floorplan_targets_cluster", "make check-floorplan-cluster", "floorplan_targets_cluster"),
    ("floorplan_cluster_check_fails_on_bad_input", "make check-floorplan-cluster-bad", None),
    ("vt_mix", "make vt-mix", "vt_mix"),
    ("vt_mix_fails_on_bad_input", "make vt-mix-bad", None),
]
CHECKS = [
    ("latency", "make latency", "latency"),
    ("reset_x", "make xcheck", "reset_x"),
    ("scan_shift", "make scan-shift", "scan_shift"),
    ("own_checks_fail_on_bad_input", "make checks-bad", None),
    ("equiv", "make equiv", None),
    ("equiv_fails_on_bad_input", "make equiv-bad", None),
    ("ir_top_fails_on_bad_input", "make ir-top-bad", None),
]


def pending_keys():
    path = ROOT / "signoff" / "pending"
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def run(step, logs):
    name, command, _ = step
    log = logs / f"{name}.log"
    start = time.time()
    with open(log, "w") as stream:
        done = subprocess.run(command, shell=True, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    return name, done.returncode, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", default="")
    args = parser.parse_args()
    logs = ROOT / "build" / "ci"
    logs.mkdir(parents=True, exist_ok=True)
    pending = pending_keys()
    groups = [FUNCTION, FLOW, CHECKS]
    if args.only:
        wanted = set(args.only.split(","))
        groups = [[step for step in group if step[0] in wanted] for group in groups]
    results = {}
    keys = {step[0]: step[2] for group in groups for step in group}

    # the function checks need no layout, so they run beside the flow
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        function = [pool.submit(run, step, logs) for step in groups[0]]
        for step in groups[1]:
            name, code, seconds = run(step, logs)
            results[name] = (code, seconds)
        for step in groups[2]:
            name, code, seconds = run(step, logs)
            results[name] = (code, seconds)
        for future in function:
            name, code, seconds = future.result()
            results[name] = (code, seconds)

    passed = failed = 0
    listed = []
    for name, (code, seconds) in results.items():
        key = keys[name]
        if code == 0:
            verdict = "pass"
            passed += 1
        elif key and key in pending:
            verdict = f"fail, listed as {key}"
            listed.append(name)
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{name:40s} {verdict:30s} {seconds:7.0f} s  build/ci/{name}.log")
        if verdict == "FAIL":
            tail = (logs / f"{name}.log").read_text().splitlines()[-15:]
            print("\n".join("    " + line for line in tail))
    if listed:
        print(f"{len(listed)} open, listed in signoff/pending: {', '.join(listed)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
