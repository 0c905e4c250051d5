#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

import doc_block

INTERFACES = [
    ("gateway orders", r"^ord_"),
    ("gateway reports", r"^rpt[01]_"),
    ("publisher", r"^book_"),
    ("control", r"^(ctl_|mgmt_)"),
    ("scan", r"^scan_"),
    ("clock and reset", r"^(clk|rst_n)$"),
]


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return "other"


def read_ports(query):
    ports = []
    cores = []
    for line in open(query):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            x, y = map(float, fields[4].split())
            ports.append((fields[1], fields[2], fields[3], x, y))
        elif fields[0] == "core":
            cores.append(fields[1])
    return ports, cores


def pin_table(ports, width, height):
    # a pin off the outer edges stands on a face of the notch: the west face shares one x, the south face one y
    inner = [port for port in ports if min(port[3], width - port[3], port[4], height - port[4]) > 1.0]
    shared_x = collections.Counter(round(port[3], 2) for port in inner)
    faces = collections.OrderedDict()
    for name, direction, layer, x, y in ports:
        if abs(y - height) < 1.0:
            face, along = "north edge", x
        elif y < 1.0:
            face, along = "south edge", x
        elif x < 1.0:
            face, along = "west edge", y
        elif abs(x - width) < 1.0:
            face, along = "east edge", y
        elif shared_x[round(x, 2)] > 10:
            face, along = f"notch west face (x = {x:.3f})", y
        else:
            face, along = f"notch south face (y = {y:.3f})", x
        entry = faces.setdefault((face, interface_of(name)), {"pins": set(), "layers": collections.Counter(), "along": []})
        entry["pins"].add(name)
        entry["layers"][layer] += 1
        entry["along"].append(along)
    rows = []
    for (face, interface), entry in sorted(faces.items(), key=lambda item: (item[0][0], min(item[1]["along"]))):
        axis = "y" if "west" in face or "east" in face else "x"
        layers = ", ".join(f"{layer} ({count})" for layer, count in sorted(entry["layers"].items()))
        rows.append([face, interface, len(entry["pins"]), layers,
                     f"{axis} {min(entry['along']):.3f} to {max(entry['along']):.3f}"])
    return doc_block.list_table("Cluster pins by face", ["face", "interface", "pins", "layers (pins)", "extent (um)"], rows)


def port_rows(groups_folder):
    # worst figures of the cluster's own ports, by interface and direction, at each corner of mode func
    result = {}
    for corner in ("slow", "fast"):
        path = os.path.join(groups_folder, f"{corner}_func_groups.txt")
        if not os.path.exists(path):
            continue
        lines = open(path).read().splitlines()
        header = lines[0].split("\t")
        for line in lines[1:]:
            row = dict(zip(header, line.split("\t")))
            if row["core"] != "cluster":
                continue
            key = (interface_of(row["port"]), row["direction"])
            entry = result.setdefault(key, {"pins": set()})
            entry["pins"].add(row["port"])
            for side in ("max", "min"):
                for edge in ("rise", "fall"):
                    slack = row[f"slack_{side}_{edge}"]
                    arrival = row[f"arrival_{side}_{edge}"]
                    if slack != "none":
                        name = f"{corner}_{side}_slack"
                        entry[name] = min(entry.get(name, float("inf")), float(slack))
                    if arrival != "none" and row["direction"] == "output":
                        offset = float(arrival) - float(row[f"ref_{side}"])
                        name = f"{corner}_{side}_valid"
                        pick = max if side == "max" else min
                        entry[name] = pick(entry.get(name, offset), offset)
    return result


def timing_table(groups_folder):
    entries = port_rows(groups_folder)

    def show(entry, key):
        return f"{entry[key]:.1f}" if key in entry else "none"

    rows = []
    for (interface, direction), entry in sorted(entries.items()):
        if interface in ("scan", "clock and reset"):
            continue
        # the control port runs on mgmt_clk, which the reference at the top's registers of clk does not describe
        clocked = direction == "output" and interface != "control"
        rows.append([interface, direction, len(entry["pins"]), show(entry, "slow_max_slack"), show(entry, "slow_min_slack"),
                     show(entry, "fast_max_slack"), show(entry, "fast_min_slack"),
                     show(entry, "slow_max_valid") if clocked else "",
                     show(entry, "fast_min_valid") if clocked else ""])
    return doc_block.list_table("Port timing in flat timing, mode func (ps)",
                                ["interface", "direction", "pins", "setup SS", "hold SS", "setup FF", "hold FF",
                                 "output valid, latest at SS", "output valid, earliest at FF"], rows)


def clock_table(report, ports):
    figures = report.get("figures", {})
    rows = []
    for corner in ("SS", "TT", "FF"):
        value = figures.get(f"clock_arrival_clk_func_{corner}_ns")
        if value is not None:
            rows.append([f"mean clock arrival at the registers of ``clk``, {corner}", f"{value * 1000:.1f} ps", "sign-off"])
    for mode in ("func", "shift"):
        for corner, window in doc_block.port_windows(report, mode).items():
            rows.append([f"arrival window of the port registers of ``clk``, mode {mode}, {corner}", f"{window:.1f} ps", "sign-off"])
    if "clock_skew_ns" in figures:
        rows.append(["skew of ``clk`` over all registers, SS", f"{figures['clock_skew_ns'] * 1000:.1f} ps", "sign-off"])
    if "clock_slew_ps" in figures:
        rows.append(["worst clock slew", f"{figures['clock_slew_ps']:.1f} ps", "sign-off"])
    for name, direction, layer, x, y in ports:
        if name in ("clk", "mgmt_clk"):
            rows.append([f"pin ``{name}``", f"{layer} at ({x:.3f}, {y:.3f}) um", "routed database"])
    return doc_block.list_table("Clock at the ports", ["item", "figure", "source"], rows)


def power_table(report, power_toml, ir_folder, cores, ir_script):
    figures = report.get("figures", {})
    bumps = {}
    if os.path.exists(power_toml):
        for rail, body in re.findall(r"^sources\.(\w+) = (\[.*\])$", open(power_toml).read(), re.M):
            bumps[rail] = len(json.loads(body))
    supply = None
    if figures.get("ir_drop_pct"):
        supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        found = re.match(r"drop/(\w+)", item["name"])
        if found:
            drops[found.group(1)] = f"{item['text']} ({item['status']})"
    own = {}
    if ir_folder and os.path.isdir(ir_folder):
        command = [sys.executable, ir_script, "--ir", ir_folder, "--limit-pct", "2.0"] + [part for core in cores for part in ("--block", core)]
        result = subprocess.run(command, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            found = re.match(r"(PASS|FAIL) (\w+) ([\d.]+%)", line)
            if found:
                own[found.group(2)] = f"{found.group(3)} ({found.group(1).lower()})"
    rows = []
    for rail in ("VDD", "VSS"):
        current = f"{figures['power_mw'] / supply:.0f} mA" if supply and "power_mw" in figures else "none"
        rows.append([rail, bumps.get(rail, "none"), current, drops.get(rail, "not run"), own.get(rail, "not run")])
    body = doc_block.list_table("Power at the bumps", ["rail", "bump sites", "current (workload power at the supply)",
                                                      "sign-off drop, every node", "drop of the top's own cells (make ir-top)"], rows)
    if supply and "power_mw" in figures:
        body += (f"\n\nThe workload power is {figures['power_mw']:.1f} mW, of which the hardened cores draw "
                 f"{figures.get('macro_power_mw', 0.0):.1f} mW, at a supply of {supply:.3f} V.")
    return body


def scan_table(cluster_chains, core_chains, shift_sdc):
    core_lengths = {}
    if os.path.exists(core_chains):
        for line in open(core_chains):
            found = re.match(r"chain (\d+) (\d+)", line)
            if found:
                core_lengths[int(found.group(1))] = int(found.group(2))
    rows = []
    for line in open(cluster_chains) if os.path.exists(cluster_chains) else []:
        found = re.match(r"chain (\d+): (\d+) top flops, (\d+) lockups, core chains ?(.*)$", line.strip())
        if not found:
            continue
        index, top, lockups, members = found.groups()
        members = members.split()
        length = int(top) + sum(core_lengths.get(int(member.rsplit("/", 1)[1]), 0) for member in members)
        cores = sorted({member.rsplit("/", 1)[0].rsplit(".", 1)[-1] for member in members})
        chains = sorted(int(member.rsplit("/", 1)[1]) for member in members)
        threaded = f"{', '.join(cores)} chains {chains[0]} to {chains[-1]}" if members else "none"
        rows.append([f"``scan_in[{index}]`` to ``scan_out[{index}]``", top, lockups, threaded, length])
    period = float(re.search(r"create_clock .*-period (\S+)", open(shift_sdc).read()).group(1))
    body = doc_block.list_table("Scan chains of the cluster", ["ports", "top flops", "lockup latches", "core chains",
                                                              "flops in the chain"], rows)
    return body + f"\n\nShift runs at {1e6 / period:.0f} MHz ({period / 1000:.0f} ns), the period of ``constraints/mce_cluster_shift.sdc``."


def misses(pending, report_paths):
    rows = []
    for path in report_paths:
        if not os.path.exists(path):
            continue
        report = json.load(open(path))
        for check, entry in report.get("checks", {}).items():
            if entry.get("status") in ("fail", "open", "error"):
                for item in entry.get("items", []):
                    if item.get("status") != "pass":
                        rows.append([report.get("name"), f"{check}/{item['name']}", entry["status"], item.get("text", "")])
    body = doc_block.list_table("Sign-off checks that do not pass", ["level", "check", "status", "figure"], rows) if rows \
        else "Every sign-off check of both levels passes."
    listed = []
    if os.path.exists(pending):
        for line in open(pending):
            if line.strip() and not line.startswith("#"):
                key, _, text = line.strip().partition(" ")
                listed.append([f"``{key}``", text.strip()])
    if listed:
        body += "\n\n" + doc_block.list_table("Open items of signoff/pending", ["key", "figure and cause"], listed)
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--query", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    report_path = os.path.join(args.build, "signoff", "mce_cluster", "report.json")
    report = json.load(open(report_path)) if os.path.exists(report_path) else {}
    figures = report.get("figures", {})
    ports, cores = read_ports(args.query)
    source = f"Written by ``scripts/integration_tables.py`` from runs {args.run}."
    width = figures.get("die_width_um") or max(port[3] for port in ports)
    height = figures.get("die_height_um") or max(port[4] for port in ports)

    doc_block.replace(args.doc, "pins", pin_table(ports, width, height) + "\n\n" + source)
    doc_block.replace(args.doc, "port_timing", timing_table(args.groups) + "\n\n" + source)
    cluster = os.path.join(args.build, "mce_cluster")
    doc_block.replace(args.doc, "clock", clock_table(report, ports)
                      + "\n\n" + source)
    here = os.path.dirname(os.path.abspath(__file__))
    doc_block.replace(args.doc, "power", power_table(report, "signoff/mce_cluster.power.toml",
                                                     os.path.join(args.build, "signoff", "mce_cluster", "ir"), cores,
                                                     os.path.join(here, "ir_top.py")) + "\n\n" + source)
    doc_block.replace(args.doc, "scan", scan_table(os.path.join(cluster, "reports", "2_place_chains.txt"),
                                                   os.path.join(args.build, "mce_core", "2_2_chains.txt"),
                                                   "constraints/mce_cluster_shift.sdc") + "\n\n" + source)
    doc_block.replace(args.doc, "misses", misses("signoff/pending", [
        os.path.join(args.build, "signoff", level, "report.json") for level in ("mce_core", "mce_cluster")]) + "\n\n" + source)


if __name__ == "__main__":
    main()
