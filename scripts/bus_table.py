#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import doc_block

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "cluster"))
import bus_layers  # noqa: E402

SESSIONS = [f"{corner}_{mode}" for mode in ("func", "shift") for corner in ("slow", "fast", "typical")]
CORNER_TAG = {"slow": "SS", "fast": "FF", "typical": "TT"}
LAYERS = [f"M{index}" for index in range(1, 8)]


def unit_of(name):
    # the station a register or pin belongs to: its instance path without the register and pin
    instance = name.rsplit("/", 1)[0]
    if re.search(r"u_core\d$", instance):
        return instance
    return re.sub(r"\.[^.]*$", "", instance)


def label(unit):
    found = re.search(r"u_core(\d)", unit)
    if found:
        return f"core {found.group(1)} pins"
    for pattern, text in ((r"g_station\[(\d)\]", "station {}"), (r"g_report_hop\[(\d)\]", "report hop {}"),
                          (r"g_update_hop\[(\d)\]", "update hop {}"), (r"u_merge\.g_core\[(\d)\]", "merge input {}")):
        found = re.search(pattern, unit)
        if found:
            return text.format(found.group(1))
    for prefix, text in (("u_arbiter", "arbiter"), ("u_book_merge", "book merge"), ("u_ingress", "ingress")):
        if unit.startswith(prefix):
            return text
    if unit.endswith("u_merge"):
        return "pair merge"
    if unit.startswith("scan_lockup"):
        return "lockup latches"
    return unit.replace("u_", "").replace("_", " ")


def read_query(path):
    chains = collections.defaultdict(list)
    clock = []
    cores = {}
    ports = []
    summary = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "chain":
            bus, sink, sink_place, source, source_place, stages, nets = fields[1:8]
            chains[bus].append({
                "sink": sink, "sink_place": tuple(map(float, sink_place.split())),
                "source": source, "source_place": None if source_place.startswith("-") else tuple(map(float, source_place.split())),
                "stages": [stage.split(":") for stage in stages.split(",") if stage],
                "nets": [net for net in nets.split(",") if net]})
        elif kind == "clock":
            name, master, place, input_net, output_net = fields[1:6]
            clock.append((name, master, tuple(map(float, place.split())), input_net, output_net))
        elif kind == "core":
            cores[fields[1]] = fields[2:]
        elif kind == "port":
            name, direction, layer, place = fields[1:5]
            ports.append((name, direction, layer, tuple(map(float, place.split()))))
        elif kind == "summary":
            summary = dict(zip(fields[1::2], fields[2::2]))
    return chains, clock, cores, ports, summary


def link_buses(chains):
    # the links end in the arbiter and the book merge: each such chain joins the link of the pair that launches it
    for end, kind in (("arbiter", "report"), ("book_merge", "update")):
        for chain in chains.pop(end, []):
            found = re.match(r"g_pair\[(\d)\]\.", chain["source"])
            if found and (f"{kind}_hop" in chain["source"] or "link_" + {"report": "rpt", "update": "upd"}[kind] in chain["source"]):
                chains[f"{kind}{found.group(1)}"].append(chain)


def bus_rows(chains, lengths):
    rows = {}
    for bus, members in chains.items():
        places = collections.defaultdict(list)
        repeaters = {}
        segments = []
        nets = set()
        for chain in members:
            places[label(unit_of(chain["sink"]))].append(chain["sink_place"])
            points = [chain["source_place"]] if chain["source_place"] else []
            for name, master, x, y in reversed(chain["stages"]):
                repeaters[name] = master
                points.append((float(x), float(y)))
            points.append(chain["sink_place"])
            segments += [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
            nets.update(chain["nets"])
        wire = collections.Counter()
        for net in nets:
            if net in lengths:
                wire.update(lengths[net])
        stations = []
        for unit, found in sorted(places.items(), key=lambda item: -sum(p[1] for p in item[1]) / len(item[1])):
            x = sum(p[0] for p in found) / len(found)
            y = sum(p[1] for p in found) / len(found)
            stations.append(f"{unit} ({x:.0f}, {y:.0f})")
        masters = collections.Counter(repeaters.values())
        cells = ", ".join(f"{count} {master.replace('_ASAP7_75t', '')}" for master, count in masters.most_common(3))
        rows[bus] = {
            "chains": len(members), "stations": stations, "repeaters": len(repeaters), "cells": cells,
            "spacing": (sum(segments) / len(segments), max(segments)) if segments else (0.0, 0.0),
            "wire": {layer: wire[layer] / 1000.0 for layer in LAYERS}}
    return rows


def clock_rows(clock, lengths):
    groups = collections.OrderedDict((("trunk", r"^clock_(root|trunk)"), ("north branch", r"^clock_north"),
                                      ("south branch", r"^clock_south"), ("taps", r"^clock_tap"),
                                      ("core drivers", r"^clock_core")))
    rows = {}
    for group, pattern in groups.items():
        members = [entry for entry in clock if re.match(pattern, entry[0])]
        if not members:
            continue
        members.sort(key=lambda entry: -entry[2][1])
        points = [entry[2] for entry in members]
        spacing = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
        wire = collections.Counter()
        for entry in members:
            wire.update(lengths.get(entry[4], {}))
        masters = collections.Counter(entry[1] for entry in members)
        ys = [point[1] for point in points]
        rows[f"clock {group}"] = {
            "chains": len(members),
            "stations": [f"x {points[0][0]:.0f}, y {max(ys):.0f} to {min(ys):.0f}"],
            "repeaters": len(members),
            "cells": ", ".join(f"{count} {master.replace('_ASAP7_75t', '')}" for master, count in masters.most_common(3)),
            "spacing": (sum(spacing) / len(spacing), max(spacing)) if spacing else (0.0, 0.0),
            "wire": {layer: wire[layer] / 1000.0 for layer in LAYERS}}
    return rows


def flat_slack(flat, groups):
    # worst over the sessions of each bus: setup and hold, with where it was found
    worst = {}
    for session in SESSIONS:
        values = doc_block.read_flat(flat, session)
        for key, value in values.items():
            found = re.match(r"slack\.(order|report|update|config|reset)(\d)\.(max|min)$", key)
            name = f"{found.group(1)}{found.group(2)}" if found else ("clock" if key in ("slack.all.max", "slack.all.min") else None)
            if name is None or value is None:
                continue
            side = key.rsplit(".", 1)[1]
            if (name, side) not in worst or value < worst[(name, side)][0]:
                worst[(name, side)] = (value, session)
    for (name, side), entry in groups.items():
        if (name, side) not in worst or entry[0] < worst[(name, side)][0]:
            worst[(name, side)] = entry
    return worst


def group_slack(folder):
    # credits and scan are not among the flat report's buses: their crossings come from the port groups
    worst = {}
    pattern = {"credit": r"^ord_credit$", "scan": r"^scan_"}
    for session in ("slow_func", "fast_func", "slow_shift", "fast_shift"):
        path = os.path.join(folder, f"{session}_groups.txt")
        if not os.path.exists(path):
            continue
        lines = open(path).read().splitlines()
        header = lines[0].split("\t")
        for line in lines[1:]:
            row = dict(zip(header, line.split("\t")))
            if row["core"] == "cluster":
                continue
            index = int(re.search(r"(\d)$", row["core"]).group(1))
            for group, regex in pattern.items():
                if not re.match(regex, row["port"]):
                    continue
                name = f"credit{index // 2}" if group == "credit" else "scan"
                for side, keys in (("max", ("slack_max_rise", "slack_max_fall")), ("min", ("slack_min_rise", "slack_min_fall"))):
                    for key in keys:
                        if row[key] == "none":
                            continue
                        value = float(row[key])
                        if (name, side) not in worst or value < worst[(name, side)][0]:
                            worst[(name, side)] = (value, session)
    return worst


def describe(bus):
    found = re.match(r"(order|credit|config|reset|report|update)(\d)$", bus)
    if found:
        kind, pair = found.groups()
        return {"order": "order bundle", "credit": "order credits", "config": "``cfg_`` chain", "reset": "reset",
                "report": "report link", "update": "update link"}[kind] + f", pair {pair}"
    return bus


def order_key(bus):
    kinds = ["order", "credit", "config", "report", "update", "reset", "scan", "clock"]
    for index, kind in enumerate(kinds):
        if bus.startswith(kind):
            return (index, bus)
    return (len(kinds), bus)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--query", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--flat-run", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--flat-doc", required=True)
    args = parser.parse_args()

    chains, clock, cores, ports, summary = read_query(args.query)
    link_buses(chains)
    components, nets = bus_layers.read_def(args.def_file)
    lengths = {name: entry[1] for name, entry in nets.items()}
    rows = bus_rows(chains, lengths)
    rows.update(clock_rows(clock, lengths))
    slack = flat_slack(args.flat, group_slack(args.groups))
    source = (f"Written by ``scripts/bus_table.py`` from the routed cluster of run {args.run} "
              f"(``final.odb`` {doc_block.short_hash(args.db)}) and its flat timing.")

    def slack_text(name, side):
        if (name, side) not in slack:
            return "not timed"
        value, session = slack[(name, side)]
        corner, mode = session.split("_")
        return f"{value:.1f} ({CORNER_TAG[corner]} {mode})"

    through = "none" if summary.get("feedthrough_nets") == "0" else f"{summary.get('feedthrough_nets')} nets"
    buses = sorted(rows, key=order_key)
    table = []
    for bus in buses:
        row = rows[bus]
        mean, longest = row["spacing"]
        name = "clock" if bus.startswith("clock") else bus
        table.append([describe(bus), "; ".join(row["stations"]), f"{row['repeaters']}: {row['cells']}" if row["repeaters"] else "0",
                      f"{mean:.0f} / {longest:.0f}", through, slack_text(name, "max"), slack_text(name, "min")])
    plan = doc_block.list_table(f"Buses on the routed cluster, run {args.run}",
                                ["bus", "stations, mean place x, y (um)", "repeaters and cells",
                                 "stage spacing, mean / longest (um)", "feedthroughs", "worst flat setup (ps)",
                                 "worst flat hold (ps)"], table, widths=[12, 34, 18, 10, 8, 9, 9])
    layer_rows = [[describe(bus)] + [f"{rows[bus]['wire'][layer] / 1000:.2f}" for layer in LAYERS] for bus in buses]
    layers = doc_block.list_table(f"Wire of each bus by layer, run {args.run} (mm)", ["bus"] + LAYERS, layer_rows)
    doc_block.replace(args.plan, "buses", plan + "\n\n" + source)
    doc_block.replace(args.plan, "layers", layers + "\n\n" + source)

    # worst slack of each path class at every corner and mode
    classes = [("top to top", "top_to_top"), ("top to core input register", "top_to_core"),
               ("core output register to top", "core_to_top"), ("inside a core", "core_internal"), ("all", "all")]
    for mode in ("func", "shift"):
        rows = []
        for text, key in classes:
            row = [text]
            for corner in ("slow", "fast", "typical"):
                values = doc_block.read_flat(args.flat, f"{corner}_{mode}")
                for side in ("max", "min"):
                    value = values.get(f"slack.{key}.{side}")
                    row.append("none" if value is None else f"{value:.1f}")
            rows.append(row)
        header = ["class"] + [f"{'setup' if side == 'max' else 'hold'} {CORNER_TAG[corner]}"
                              for corner in ("slow", "fast", "typical") for side in ("max", "min")]
        tables = doc_block.list_table(f"Worst slack by path class, mode {mode} (ps)", header, rows)
        if mode == "func":
            func_classes = tables
        else:
            doc_block.replace(args.flat_doc, "classes", func_classes + "\n\n" + tables +
                              f"\n\nWritten by ``scripts/bus_table.py`` from ``{args.flat}`` (runs {args.flat_run}).")

    # every corner and mode of the flat report, by bus and pair
    flat_rows = []
    for kind in ("order", "report", "update", "config", "reset"):
        for pair in range(4):
            row = [describe(f"{kind}{pair}")]
            for session in SESSIONS:
                values = doc_block.read_flat(args.flat, session)
                for side in ("max", "min"):
                    value = values.get(f"slack.{kind}{pair}.{side}")
                    row.append("none" if value is None else f"{value:.1f}")
            flat_rows.append(row)
    header = ["bus"] + [f"{'setup' if side == 'max' else 'hold'} {CORNER_TAG[session.split('_')[0]]} {session.split('_')[1]}"
                        for session in SESSIONS for side in ("max", "min")]
    for mode in ("func", "shift"):
        columns = [0] + [1 + index for index, name in enumerate(header[1:]) if name.endswith(mode)]
        body = doc_block.list_table(f"Worst slack of each bus, mode {mode} (ps)", [header[index] for index in columns],
                                    [[row[index] for index in columns] for row in flat_rows])
        doc_block.replace(args.flat_doc, f"buses_{mode}",
                          body + f"\n\nWritten by ``scripts/bus_table.py`` from ``{args.flat}`` (runs {args.flat_run}).")


if __name__ == "__main__":
    main()
