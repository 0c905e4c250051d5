#!/usr/bin/env python3
import argparse
import math
import os
import re

import doc_block

GROUPS = [
    ("orders", "input", r"^ord_(valid|data)"),
    ("credits", "input", r"^(rpt|upd)_credit$"),
    ("credits", "output", r"^ord_credit$"),
    ("reports", "output", r"^rpt_(valid|data)"),
    ("updates", "output", r"^upd_(valid|data)"),
    ("configuration", "input", r"^cfg_(valid|we|addr|wdata)"),
    ("configuration", "output", r"^cfg_(rvalid|rdata)"),
    ("reset", "input", r"^rst_n$"),
    ("scan", "input", r"^scan_in"),
    ("scan enable", "input", r"^scan_en$"),
    ("scan", "output", r"^scan_out"),
]
SESSIONS = ("slow_func", "fast_func", "slow_shift", "fast_shift")
CORNER_TAG = {"slow": "SS", "fast": "FF"}
# a side is short below this margin
RESERVE = 20.0


def read_sdc(path):
    text = open(path).read()
    period = float(re.search(r"create_clock .*-period (\S+)", text).group(1))
    setup = float(re.search(r"set_clock_uncertainty -setup (\S+)", text).group(1))
    hold = float(re.search(r"set_clock_uncertainty -hold (\S+)", text).group(1))
    variables = {name: body.split() for name, body in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M)}
    budgets = {}
    for kind, side, value, target in re.findall(r"^set_(input|output)_delay \S+ -(max|min) (\S+) (.*)$", text, re.M):
        found = re.match(r"\$(\w+)", target)
        if found:
            patterns = variables[found.group(1)]
        else:
            braced = re.search(r"\{([^}]*)\}", target)
            patterns = braced.group(1).split() if braced else re.search(r"get_ports (\S+?)\]", target).group(1).split()
        for pattern in patterns:
            budgets[(pattern.replace("[*]", ""), side)] = float(value)
    return period, setup, hold, budgets


def budget(budgets, port, side):
    base = re.sub(r"\[\d+\]$", "", port)
    return budgets.get((base, side))


def number(text):
    return None if text == "none" else float(text)


def split(row, direction, period, setup_uncertainty, hold_uncertainty, budgets, scan):
    # each side's slack at the core's port buffer, for rise and fall; top and core add up to the flat slack
    result = {"setup": [], "hold": []}
    # the top's lockup latches launch and capture the scan ports on the falling edge, so half a period is the top's
    offset = period / 2 if scan else 0.0
    ref_max, ref_min = float(row["ref_max"]), float(row["ref_min"])
    late = budget(budgets, row["port"], "max")
    early = budget(budgets, row["port"], "min")
    for edge in ("rise", "fall"):
        arrival, slack = number(row[f"arrival_max_{edge}"]), number(row[f"slack_max_{edge}"])
        if arrival is not None and slack is not None and late is not None:
            if direction == "input":
                top = ref_max + late - arrival
            else:
                top = slack - (ref_max + period - setup_uncertainty - late - arrival)
            top += offset
            result["setup"].append((top, slack - top, slack))
        arrival, slack = number(row[f"arrival_min_{edge}"]), number(row[f"slack_min_{edge}"])
        if arrival is not None and slack is not None and early is not None:
            if direction == "input":
                top = arrival - ref_min - early
            else:
                top = slack - (arrival - ref_min + early - hold_uncertainty)
            result["hold"].append((top, slack - top, slack))
    return result


def worst_sides(folder, session, sdc):
    period, setup_uncertainty, hold_uncertainty, budgets = sdc
    path = os.path.join(folder, f"{session}_groups.txt")
    worst = {}
    if not os.path.exists(path):
        return worst
    lines = open(path).read().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if row["core"] == "cluster":
            continue
        for name, direction, pattern in GROUPS:
            if row["direction"] != direction or not re.match(pattern, row["port"]):
                continue
            scan = name == "scan"
            for check, values in split(row, direction, period, setup_uncertainty, hold_uncertainty, budgets, scan).items():
                for top, core, total in values:
                    key = (name, direction, check)
                    current = worst.setdefault(key, [math.inf, math.inf, math.inf])
                    worst[key] = [min(current[0], top), min(current[1], core), min(current[2], total)]
    return worst


def figure(value):
    return "none" if value is None or math.isinf(value) else f"{value:.1f}"


def move(top, core):
    # a short side takes half the difference from the other, in 5 ps steps; positive hands slack to the top
    if min(top, core) >= RESERVE:
        return 0.0
    return math.copysign(5.0 * math.floor(abs(top - core) / 2 / 5.0), core - top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--sdc", required=True, help="the core's constraints in mode func")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    sdcs = {"func": read_sdc(args.sdc), "shift": read_sdc(args.shift_sdc)}
    worst = {session: worst_sides(args.groups, session, sdcs[session.split("_")[1]]) for session in SESSIONS}
    source = f"Written by ``scripts/budget_table.py`` from ``{args.groups}`` (runs {args.run})."

    for mode in ("func", "shift"):
        for check in ("setup", "hold"):
            rows = []
            for name, direction, pattern in GROUPS:
                row = [name, direction]
                for corner in ("slow", "fast"):
                    values = worst[f"{corner}_{mode}"].get((name, direction, check))
                    row += [figure(values[0]), figure(values[1]), figure(values[2])] if values else ["none"] * 3
                rows.append(row)
            header = ["group", "direction"] + [f"{part} {CORNER_TAG[corner]}" for corner in ("slow", "fast")
                                               for part in ("top", "core", "flat")]
            body = doc_block.list_table(f"{check.capitalize()} slack on each side of the boundary, mode {mode} (ps)", header, rows)
            doc_block.replace(args.doc, f"sides_{mode}_{check}", body + "\n\n" + source)

    # budgets before and after: setup moves from the slow corner in mode func, hold moves from the fast corner in either mode
    period, setup_uncertainty, hold_uncertainty, budgets = sdcs["func"]
    rows = []
    proposals = []
    for name, direction, pattern in GROUPS:
        ports = [port for (port, side) in budgets if side == "max" and re.match(pattern, port)]
        late = budgets.get((ports[0], "max")) if ports else None
        early = budgets.get((ports[0], "min")) if ports else None
        # scan is judged in its own mode
        setup = worst["slow_shift" if name == "scan" else "slow_func"].get((name, direction, "setup"))
        holds = [worst[session].get((name, direction, "hold")) for session in ("fast_func", "fast_shift")]
        holds = [values for values in holds if values]
        new_late, new_early = late, early
        reasons = []
        if setup and late is not None:
            shift = move(setup[0], setup[1])
            if shift:
                # a larger late delay gives the top more of the period, on either side of the core
                new_late = late + shift
                reasons.append(f"setup {'to the top' if shift > 0 else 'to the core'} {abs(shift):.0f} ps")
        if holds and early is not None:
            top = min(values[0] for values in holds)
            core = min(values[1] for values in holds)
            shift = move(top, core)
            if shift:
                # a smaller early delay asks the core to hold longer and the top to arrive sooner
                new_early = early - shift
                reasons.append(f"hold {'to the top' if shift > 0 else 'to the core'} {abs(shift):.0f} ps")
        rows.append([name, direction, figure(late), figure(early), figure(new_late), figure(new_early),
                     ", ".join(reasons) if reasons else "kept"])
        if reasons:
            proposals.append((name, direction, late, new_late, early, new_early))
    body = doc_block.list_table("Port budgets of the core before and after the flat rebudget (ps)",
                                ["group", "direction", "max before", "min before", "max after", "min after", "move"], rows)
    doc_block.replace(args.doc, "budgets_after", body + "\n\n" + source)
    for name, direction, late, new_late, early, new_early in proposals:
        print(f"{name} {direction}: max {late:g} -> {new_late:g}, min {early:g} -> {new_early:g}")


if __name__ == "__main__":
    main()
