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
CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit(f"integration_tables: {message}")


def need(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    return path


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return "other"


def read_ports(query):
    ports = []
    cores = []
    for line in open(need(query)):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            x, y = map(float, fields[4].split())
            ports.append((fields[1], fields[2], fields[3], x, y))
        elif fields[0] == "core":
            cores.append(fields[1])
    if not ports or not cores:
        fail(f"no ports or no cores in {query}")
    return ports, cores


def die_size(def_path):
    units = None
    for line in open(need(def_path)):
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        if line.startswith("DIEAREA"):
            points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            if units and len(points) >= 2:
                xs, ys = zip(*points)
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            break
        if line.startswith("COMPONENTS"):
            break
    fail(f"no UNITS and DIEAREA in the header of {def_path}")


def load_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(path))
    except ValueError:
        fail(f"{path} is not JSON")
    if not isinstance(report.get("figures"), dict) or not isinstance(report.get("checks"), dict) or "verdict" not in report:
        fail(f"{path} has no verdict, figures or checks")
    report["path"] = path
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        fail(f"no figure {name} in {report['path']}")
    return value


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    fail(f"no item {check}/{name} in {report['path']}")


def percent(text, where):
    found = re.match(r"([\d.]+) ?%", text)
    if not found:
        fail(f"no percentage in {where}: {text}")
    return float(found.group(1))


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
        lines = open(need(os.path.join(groups_folder, f"{corner}_func_groups.txt"))).read().splitlines()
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
    if not result:
        fail(f"no ports of the cluster in {groups_folder}")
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
    rows = []
    for corner in CORNERS:
        arrival = figure(report, f"clock_arrival_clk_func_{corner}_ns")
        rows.append([f"mean clock arrival at the registers of ``clk``, {corner}", f"{arrival * 1000:.1f} ps", "sign-off"])
    for mode in ("func", "shift"):
        windows = doc_block.port_windows(report, mode)
        if set(windows) != set(CORNERS):
            fail(f"no port-register window of clk in mode {mode} at every corner in {report['path']}")
        for corner in CORNERS:
            rows.append([f"arrival window of the port registers of ``clk``, mode {mode}, {corner}",
                         f"{windows[corner]:.1f} ps", "sign-off"])
    rows.append(["skew of ``clk`` over all registers (sign-off's clock_skew_ns, corner not given)", f"{figure(report, 'clock_skew_ns') * 1000:.1f} ps", "sign-off"])
    rows.append(["worst clock slew", f"{figure(report, 'clock_slew_ps'):.1f} ps", "sign-off"])
    pins = [port for port in ports if port[0] in ("clk", "mgmt_clk")]
    if len(pins) != 2:
        fail("the routed database has no pin clk or mgmt_clk")
    for name, direction, layer, x, y in pins:
        rows.append([f"pin ``{name}``", f"{layer} at ({x:.3f}, {y:.3f}) um", "routed database"])
    return doc_block.list_table("Clock at the ports", ["item", "figure", "source"], rows)


def ir_top(script, supply, arguments):
    # the figures of make ir-top, worked out again from the run and the landings that it read
    command = [sys.executable, script, "--supply", f"{supply:.3f}", "--limit-pct", "2.0"] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    figures = {}
    for line in result.stdout.splitlines():
        found = re.match(r"(?:PASS|FAIL) (VDD|VSS) \w+ ([\d.]+)%", line)
        if found:
            total = re.search(r"with the core's own [\d.]+%, ([\d.]+)%", line)
            figures[found.group(1)] = f"{found.group(2)}%" + (f", {total.group(1)}% with the core's own" if total else "")
    if set(figures) != {"VDD", "VSS"}:
        fail(f"no drop of both rails from {' '.join(command)}: {result.stderr.strip() or result.stdout.strip()}")
    return figures


def power_table(power_report, ir_report, core_report, power_toml, landings, cores, script):
    for report in (power_report, ir_report):
        if figure(report, "macro_power_mw") <= 0.0:
            fail(f"the cores draw no power in {report['path']}, so it gives neither the workload power nor the drop")
    power = figure(power_report, "power_mw")
    supply = round(figure(ir_report, "ir_drop_mv") / figure(ir_report, "ir_drop_pct") / 10.0, 3)
    bumps = {rail: len(json.loads(body))
             for rail, body in re.findall(r"^sources\.(\w+) = (\[.*\])$", open(need(power_toml)).read(), re.M)}
    cells = ir_top(script, supply, ["cells", "--ir", os.path.join(os.path.dirname(ir_report["path"]), "ir")]
                   + [part for core in cores for part in ("--block", core)])
    landed = ir_top(script, supply, ["landings", "--landings", landings, "--core-report", core_report["path"],
                                     "--total-pct", "3.0"])
    rows = []
    for rail in ("VDD", "VSS"):
        if rail not in bumps:
            fail(f"no bump sites of {rail} in {power_toml}")
        drop = percent(item(ir_report, "ir", f"drop/{rail}")["text"], f"{ir_report['path']}, drop/{rail}")
        rows.append([rail, bumps[rail], f"{power / supply:.0f} mA", f"{drop:.2f}%", cells[rail], landed[rail]])
    body = doc_block.list_table("Power at the bumps", ["rail", "bump sites", "current (workload power at the supply)",
                                                      "sign-off drop (each core at one node)", "top's own cells (make ir-top)",
                                                      "cores' landings (make ir-top)"], rows)
    return body + (f"\n\nThe workload power is {power:.1f} mW, of which the hardened cores draw "
                   f"{figure(power_report, 'macro_power_mw'):.1f} mW, at a supply of {supply:.3f} V.")


def scan_table(cluster_chains, core_chains, shift_sdc):
    core_lengths = {}
    for line in open(core_chains):
        found = re.match(r"chain (\d+) (\d+)", line)
        if found:
            core_lengths[int(found.group(1))] = int(found.group(2))
    rows = []
    for line in open(cluster_chains):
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
    if not rows or not core_lengths:
        fail(f"no scan chains in {cluster_chains} or {core_chains}")
    period = float(re.search(r"create_clock .*-period (\S+)", open(shift_sdc).read()).group(1))
    body = doc_block.list_table("Scan chains of the cluster", ["ports", "top flops", "lockup latches", "core chains",
                                                              "flops in the chain"], rows)
    return body + f"\n\nShift runs at {1e6 / period:.0f} MHz ({period / 1000:.0f} ns), the period of ``constraints/mce_cluster_shift.sdc``."


def misses(pending, levels, runs):
    # levels: the whole run of each level; runs: the run that judges a check in place of the whole run, by check
    def judge(level, check):
        if check in runs and runs[check]["name"] == level:
            return runs[check]
        return next((report for report in levels if report["name"] == level), None)

    shown_runs = list(levels)
    for run in runs.values():
        if all(run is not other for other in shown_runs):
            shown_runs.append(run)
    rows = []
    for report in shown_runs:
        done = [check for check, entry in report["checks"].items()
                if check not in report.get("not_run", []) and entry.get("status") != "n/a"]
        missed = [f"{check} ({report['checks'][check]['status']})" for check in done
                  if report["checks"][check]["status"] != "pass"]
        scope = "whole run" if any(report is level for level in levels) else " and ".join(done) + " alone"
        rows.append([f"``{report['name']}``, {scope}", f"SIGNOFF {report['verdict']}", len(done) - len(missed),
                     ", ".join(missed) or "none"])
    body = doc_block.list_table("Sign-off verdicts", ["run", "verdict", "checks passing", "checks not passing"], rows)

    listed = []
    for line in open(need(pending)):
        if line.strip() and not line.startswith("#"):
            key, _, text = line.strip().partition(" ")
            listed.append([key, text.strip()])
    rows = []
    for key, text in listed:
        shown = ""
        if key.count(":") == 2:
            level, check, name = key.split(":")
            report = judge(level, check)
            if report is None:
                fail(f"{pending}: no sign-off run of {level} for {key}")
            shown = item(report, check, name)["text"].split("; see ")[0]
        rows.append([f"``{key}``", shown, text])
    keys = {key for key, text in listed}
    for level in levels:
        for check in level["checks"]:
            report = judge(level["name"], check)
            for part in report["checks"].get(check, {}).get("items", []):
                key = f"{level['name']}:{check}:{part['name']}"
                if part.get("status", "pass") != "pass" and key not in keys:
                    rows.append([f"``{key}``", part.get("text", "").split("; see ")[0], "not in signoff/pending"])
    if rows:
        body += "\n\n" + doc_block.list_table("Open items", ["key", "sign-off figure", "cause (signoff/pending)"], rows)
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--query", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--core-run", help="whole sign-off run of the core (default BUILD/signoff/mce_core)")
    parser.add_argument("--cluster-run", help="whole sign-off run of the cluster (default BUILD/signoff/mce_cluster)")
    parser.add_argument("--power-run", help="sign-off run that gives the cluster's power (default the cluster's run)")
    parser.add_argument("--ir-run", help="sign-off run that gives the cluster's drop (default the power run)")
    parser.add_argument("--landings", help="output of make ir-top at the cores' landings (default BUILD/mce_cluster/ir_landings)")
    args = parser.parse_args()

    signoff = os.path.join(args.build, "signoff")
    core = load_report(args.core_run or os.path.join(signoff, "mce_core"))
    cluster_folder = os.path.realpath(args.cluster_run or os.path.join(signoff, "mce_cluster"))
    cluster = load_report(cluster_folder)

    # a power or drop run that is the cluster's whole run is the same report, not a run of its own
    def other_run(folder, default):
        if not folder or os.path.realpath(folder) == cluster_folder:
            return default
        return load_report(folder)

    power = other_run(args.power_run, cluster)
    ir = other_run(args.ir_run, power)
    layout = os.path.join(args.build, "mce_cluster")
    ports, cores = read_ports(args.query)
    width, height = die_size(os.path.join(layout, "final.def"))
    source = f"Written by ``scripts/integration_tables.py`` from runs {args.run}."
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_top.py")

    # every block is worked out before the first is written, so a missing source leaves the document as it was
    blocks = {
        "pins": pin_table(ports, width, height),
        "port_timing": timing_table(args.groups),
        "clock": clock_table(cluster, ports),
        "power": power_table(power, ir, core, "signoff/mce_cluster.power.toml",
                             need(args.landings or os.path.join(layout, "ir_landings")), cores, script),
        "scan": scan_table(need(os.path.join(layout, "reports", "2_place_chains.txt")),
                           need(os.path.join(args.build, "mce_core", "2_2_chains.txt")),
                           need("constraints/mce_cluster_shift.sdc")),
        "misses": misses("signoff/pending", [core, cluster], {"power": power, "ir": ir}),
    }
    for name, body in blocks.items():
        doc_block.replace(need(args.doc), name, body + "\n\n" + source)


if __name__ == "__main__":
    main()
