#!/usr/bin/env python3
"""Holds a placed mce_cluster and the flow's settings to the cluster's floorplan and scan targets."""
import argparse
import glob
import re
import sys
from collections import defaultdict

sys.path.insert(0, "flow/core")
sys.path.insert(0, "scripts")
from check_floorplan import LAYER_ORDER, MIRRORED, Check, on_grid, read_def, read_lefs  # noqa: E402
from flowsettings import read_settings  # noqa: E402

PAIRS = 4
CHANNEL_MAX = 10.0
TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
# pin tracks (offset, pitch) of the layers that the top's pins use
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
# pins on the notch's faces stand back from it (0.096 um) for the router's wide-metal spacing
FACE_GAP = 0.2
EPS = 1e-3

GROUPS = [
    ("orders", re.compile(r"ord_(valid|ready|data)\b"), "notch's south face"),
    ("reports", re.compile(r"rpt[01]_(valid|ready|data)\b"), "notch's west face"),
    ("publisher", re.compile(r"book_(valid|credit|data)\b"), "south edge at the spine's foot"),
    ("clock and reset", re.compile(r"(clk|rst_n)$"), "north edge at the spine's head"),
    ("control", re.compile(r"(mgmt_clk|mgmt_rst_n|ctl_\w+)\b"), "north edge west of the notch"),
    ("scan", re.compile(r"scan_(en|in|out)\b"), "north edge over the west column"),
]


def read_tcl_sets(path):
    """set commands of a Tcl file, each value as a nested list of strings"""
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        at = match.end()
        if text[at] != "{":
            values[match.group(1)] = text[at:text.index("\n", at)].strip()
            continue
        depth = 0
        for end in range(at, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        values[match.group(1)] = tcl_list(text[at + 1:end])
    return values


def tcl_list(text):
    items = []
    at = 0
    while at < len(text):
        if text[at].isspace():
            at += 1
        elif text[at] == "{":
            depth = 0
            for end in range(at, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            items.append(tcl_list(text[at + 1:end]))
            at = end + 1
        else:
            end = at
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[at:end])
            at = end
    return items


def read_rows(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        name, site, x, y, across, up, step_x, step_y = match.groups()
        rows.append({"name": name, "site": site, "x": int(x) / units, "y": int(y) / units,
                     "length": int(across) * int(step_x) / units, "count": int(up)})
    return rows


def site_height(paths, site):
    for path in paths:
        found = re.search(rf"^SITE {site}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S | re.M)
        if found:
            return float(found.group(2))
    raise SystemExit(f"check_floorplan_cluster: no SITE {site} in the LEF files")


def pin_box(pin, units):
    layer, lx, ly, hx, hy = pin["layers"][0]
    lx, ly, hx, hy = (int(v) / units for v in (lx, ly, hx, hy))
    x, y = pin["at"]
    orient = pin.get("orient", "N")
    if orient == "S":
        return layer, (x - hx, y - hy, x - lx, y - ly)
    if orient == "W":
        return layer, (x - hy, y + lx, x - ly, y + hx)
    if orient == "E":
        return layer, (x + ly, y - hx, x + hy, y - lx)
    return layer, (x + lx, y + ly, x + hx, y + hy)


def short_name(name):
    return re.sub(r"\\", "", name).split("/")[-1].split(".")[-1]


class Plan:
    """the outline read from the DEF: the bounding box less the notch at its northeast corner"""

    def __init__(self, outline):
        xs = sorted({x for x, _ in outline})
        ys = sorted({y for _, y in outline})
        self.die_x, self.die_y = xs[-1], ys[-1]
        self.points = outline
        self.notched = len(outline) == 6 and len(xs) == 3 and len(ys) == 3 and xs[0] == 0 and ys[0] == 0
        self.east = xs[1] if self.notched else self.die_x
        self.band_low = ys[1] if self.notched else self.die_y
        self.notched = self.notched and (self.die_x, self.die_y) not in outline and (self.east, self.band_low) in outline


def check_outline(plan, settings, floorplan, check):
    print(f"outline {plan.die_x:.3f} x {plan.die_y:.3f} um, {len(plan.points)} corners")
    check.expect(plan.notched, f"outline: {plan.points} is not a rectangle notched at its northeast corner")
    if not plan.notched:
        return
    width, depth = plan.die_x - plan.east, plan.die_y - plan.band_low
    print(f"notch x {plan.east:.3f} to {plan.die_x:.3f}, y {plan.band_low:.3f} to {plan.die_y:.3f} ({width:.3f} x {depth:.3f} um)")
    check.expect(abs(width - settings["core_width"]) < EPS,
                 f"outline: notch {width:.3f} um wide, not one partition ({settings['core_width']:.3f} um)")
    band_low, band_high = (float(v) for v in floorplan["cluster_band"])
    check.expect(abs(plan.band_low - band_low) < EPS and abs(plan.die_y - band_high) < EPS,
                 f"outline: notch y {plan.band_low:.3f} to {plan.die_y:.3f}, not the band's {band_low:.3f} to {band_high:.3f}")
    planned = [float(v) for v in floorplan["cluster_die"]]
    planned = list(zip(planned[0::2], planned[1::2]))
    same = len(planned) == len(plan.points) and all(abs(a[0] - b[0]) < EPS and abs(a[1] - b[1]) < EPS
                                                    for a, b in zip(sorted(planned), sorted(plan.points)))
    check.expect(same, f"outline: corners {sorted(plan.points)} differ from the floorplan's {sorted(planned)}")
    check.expect(on_grid(plan.east, settings["grid_step"]) and on_grid(plan.band_low, settings["grid_step"]),
                 f"outline: notch corner ({plan.east:.3f}, {plan.band_low:.3f}) is off the {settings['grid_step']} um grid")


def check_cores(design, cells, plan, settings, floorplan, check):
    """mirrored pairs on the spine: returns the spine's x span and the top of the columns"""
    cores = {short_name(n): c for n, c in design["components"].items() if c["master"] == "mce_core"}
    check.expect(len(cores) == 2 * PAIRS, f"cores: {len(cores)} instances of mce_core, expected {2 * PAIRS}")
    size = cells.get("mce_core", {}).get("size", (0.0, 0.0))
    width, height = settings["core_width"], settings["core_height"]
    check.expect(abs(size[0] - width) < EPS and abs(size[1] - height) < EPS,
                 f"cores: abstract {size[0]:.3f} x {size[1]:.3f} um, frozen outline {width:.3f} x {height:.3f} um")
    planned = {entry[0]: entry for entry in floorplan["cluster_cores"]}
    grid = settings["grid_step"]
    pairs = []
    for pair in range(PAIRS):
        west, east = cores.get(f"u_core{2 * pair}"), cores.get(f"u_core{2 * pair + 1}")
        if not west or not east or "x" not in west or "x" not in east:
            check.expect(False, f"cores: pair {pair} lacks a placed u_core{2 * pair} or u_core{2 * pair + 1}")
            continue
        west_orient, east_orient = MIRRORED.get(west["orient"]), MIRRORED.get(east["orient"])
        print(f"pair {pair}: y {west['y']:.3f}, u_core{2 * pair} {west_orient} at x {west['x']:.3f}, "
              f"u_core{2 * pair + 1} {east_orient} at x {east['x']:.3f}")
        check.expect(west_orient == "R0" and east_orient == "MY",
                     f"cores: pair {pair} stands {west_orient} west and {east_orient} east, not R0 and MY")
        check.expect(abs(west["x"]) < EPS, f"cores: u_core{2 * pair} at x {west['x']:.3f}, not on the west edge")
        check.expect(abs(east["x"] + width - plan.die_x) < EPS,
                     f"cores: u_core{2 * pair + 1} ends at x {east['x'] + width:.3f}, not on the east edge")
        check.expect(abs(west["y"] - east["y"]) < EPS, f"cores: pair {pair} at y {west['y']:.3f} and {east['y']:.3f}")
        for name, core in ((f"u_core{2 * pair}", west), (f"u_core{2 * pair + 1}", east)):
            check.expect(core["status"] in ("FIXED", "FIRM"), f"cores: {name} is {core['status']}, not fixed")
            check.expect(on_grid(core["x"], grid) and on_grid(core["y"], grid),
                         f"cores: {name} origin ({core['x']:.3f}, {core['y']:.3f}) is off the {grid} um grid")
            entry = planned.get(name)
            same = entry and abs(float(entry[1]) - core["x"]) < EPS and abs(float(entry[2]) - core["y"]) < EPS \
                and entry[3] == MIRRORED.get(core["orient"])
            check.expect(bool(same), f"cores: {name} at ({core['x']:.3f}, {core['y']:.3f}) "
                         f"{MIRRORED.get(core['orient'])}, the floorplan has {entry}")
        pairs.append((pair, west, east))
    if len(pairs) != PAIRS:
        return None

    # pair 0 at the north, each pair above the next
    spine_west = pairs[0][1]["x"] + width
    spine_east = pairs[0][2]["x"]
    spine = spine_east - spine_west
    print(f"spine x {spine_west:.3f} to {spine_east:.3f} ({spine:.3f} um)")
    check.expect(spine > 0, f"cores: the columns overlap, spine {spine:.3f} um")
    planned_spine = [float(v) for v in floorplan["cluster_spine"]]
    check.expect(abs(planned_spine[0] - spine_west) < EPS and abs(planned_spine[1] - spine_east) < EPS,
                 f"cores: spine x {spine_west:.3f} to {spine_east:.3f}, the floorplan's {planned_spine}")
    check.expect(abs(spine_east - plan.east) < EPS,
                 f"cores: east column at x {spine_east:.3f}, not under the notch's west face at {plan.east:.3f}")
    check.expect(abs(pairs[-1][1]["y"]) < EPS, f"cores: pair {PAIRS - 1} at y {pairs[-1][1]['y']:.3f}, not on the south edge")
    channels = []
    for (_, upper, _), (_, lower, _) in zip(pairs, pairs[1:]):
        channels.append(upper["y"] - (lower["y"] + height))
    column_top = pairs[0][1]["y"] + height
    under_band = plan.band_low - column_top
    print("channels between pairs " + ", ".join(f"{c:.3f}" for c in channels)
          + f" um, under the band {under_band:.3f} um (at most {CHANNEL_MAX:g} um)")
    for index, channel in enumerate(channels):
        check.expect(0 <= channel <= CHANNEL_MAX + EPS,
                     f"channels: {channel:.3f} um between pairs {index} and {index + 1}, limit {CHANNEL_MAX:g} um")
    check.expect(0 <= under_band <= CHANNEL_MAX + EPS,
                 f"channels: {under_band:.3f} um between pair 0 and the band, limit {CHANNEL_MAX:g} um")
    check.expect(abs(float(floorplan["cluster_column_top"]) - column_top) < EPS,
                 f"cores: columns end at y {column_top:.3f}, the floorplan's at {floorplan['cluster_column_top']}")
    return spine_west, spine_east, column_top


def inside_regions(box, regions):
    """box within the spine below the columns' top, or within the band and its channel west of the notch"""
    x0, y0, x1, y1 = box
    spine_west, spine_east, column_top, east, die_y = regions
    if x0 < -EPS or y0 < -EPS or x1 > east + EPS or y1 > die_y + EPS:
        return False
    return y0 >= column_top - EPS or (x0 >= spine_west - EPS and x1 <= spine_east + EPS)


def check_rows(design, cells, rows, height, regions, floorplan, check):
    counts = defaultdict(int)
    stray = []
    column_top = regions[2]
    for row in rows:
        box = (row["x"], row["y"], row["x"] + row["length"], row["y"] + height * row["count"])
        if not inside_regions(box, regions):
            stray.append(f"{row['name']} x {box[0]:.3f} to {box[2]:.3f} y {box[1]:.3f}")
        else:
            counts["band" if box[1] >= column_top - EPS else "spine"] += 1
    print(f"rows: {counts['spine']} in the spine, {counts['band']} in the band and the channel under it, "
          f"{len(stray)} elsewhere")
    check.expect(counts["spine"] > 0 and counts["band"] > 0, "rows: the spine or the band has no rows")
    check.expect(not stray, f"rows: {len(stray)} outside the spine and the band, such as {stray[:3]}")
    for area in floorplan["cluster_rows"]:
        y0, y1, x0, x1 = (float(v) for v in area)
        check.expect(inside_regions((x0, y0, x1, y1), regions), f"rows: the floorplan's row area {area} leaves the spine and the band")

    # cells: every standard cell on those rows
    outside = []
    placed = 0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None or "x" not in component or not cell["class"].startswith("CORE"):
            continue
        placed += 1
        width, tall = cell["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, tall = tall, width
        if not inside_regions((component["x"], component["y"], component["x"] + width, component["y"] + tall), regions):
            outside.append(name)
    unplaced = [n for n, c in design["components"].items() if "x" not in c]
    print(f"cells: {placed} placed, {len(outside)} outside the spine and the band, {len(unplaced)} unplaced")
    check.expect(not outside, f"cells: {len(outside)} standard cells outside the spine and the band, such as {outside[:3]}")
    check.expect(not unplaced, f"cells: {len(unplaced)} unplaced, such as {unplaced[:3]}")


def check_pins(design, plan, regions, check):
    spine_west, spine_east, _, _, _ = regions
    units = design["units"]
    spans = defaultdict(list)
    faces = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if not pin["at"] or not pin["layers"]:
            check.expect(False, f"pins: {name} is not placed")
            continue
        layer, box = pin_box(pin, units)
        group = next((g for g in GROUPS if g[1].match(name)), None)
        if group is None:
            check.expect(False, f"pins: {name} belongs to no interface of the plan")
            continue
        label, _, face = group
        x0, y0, x1, y1 = box
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        north = abs(y1 - plan.die_y) < EPS
        if label == "orders":
            good = 0 <= plan.band_low - y1 <= FACE_GAP and x0 >= plan.east - EPS and x1 <= plan.die_x + EPS
        elif label == "reports":
            good = 0 <= plan.east - x1 <= FACE_GAP and y0 >= plan.band_low - EPS and y1 <= plan.die_y + EPS
        elif label == "publisher":
            good = abs(y0) < EPS and x0 >= spine_west - EPS and x1 <= spine_east + EPS
        elif label == "clock and reset":
            good = north and x0 >= spine_west - EPS and x1 <= spine_east + EPS
        elif label == "control":
            good = north and x1 <= plan.east + EPS
        else:
            good = north and x1 <= spine_west + EPS
        check.expect(good, f"pins: {name} ({label}) at ({centre[0]:.3f}, {centre[1]:.3f}) on {layer}, not on the {face}")
        faces[label].append((layer, box))
        check.expect(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(TOP_LAYER), f"pins: {name} on {layer}, above {TOP_LAYER}")
        if layer in TRACKS:
            offset, pitch = TRACKS[layer]
            # M5 runs north and south, M4 and M6 east and west
            along = centre[0] if layer == "M5" else centre[1]
            check.expect(on_grid(along - offset, pitch), f"pins: {name} at {along:.3f} is off the {layer} tracks")
        spans[layer].append((box, name))
    for label, _, face in GROUPS:
        found = faces[label]
        check.expect(bool(found), f"pins: no {label} pins")
        if not found:
            continue
        layers = defaultdict(int)
        for layer, _ in found:
            layers[layer] += 1
        x0 = min(b[0] for _, b in found)
        x1 = max(b[2] for _, b in found)
        y0 = min(b[1] for _, b in found)
        y1 = max(b[3] for _, b in found)
        print(f"pins: {label}, {len(found)} for the {face} ({', '.join(f'{k} {v}' for k, v in sorted(layers.items()))}), "
              f"x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f}")
    publisher = faces.get("publisher", [])
    if publisher:
        middle = (min(b[0] for _, b in publisher) + max(b[2] for _, b in publisher)) / 2
        print(f"pins: publisher centred {middle - (spine_west + spine_east) / 2:+.3f} um from the spine's middle")
    for layer, boxes in spans.items():
        boxes.sort()
        for (first, a), (second, b) in zip(boxes, boxes[1:]):
            if second[0] < first[2] - EPS and second[1] < first[3] - EPS and first[1] < second[3] - EPS:
                check.expect(False, f"pins: {a} and {b} overlap on {layer}")


def check_scan(design, cells, check):
    components = design["components"]
    loads = defaultdict(list)
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
            comp, pin = term
            if comp == "PIN":
                if design["pins"].get(pin, {}).get("direction") != "INPUT":
                    loads[net].append(term)
            elif pin not in ("Y", "QN", "Q", "H", "L") and not pin.startswith(("scan_out", "GCLK")):
                loads[net].append(term)

    def master(comp):
        return components[comp]["master"]

    plain = [n for n, c in components.items() if re.match(r"(DFF|DHL|SDFL)", c["master"])]
    check.expect(not plain, f"scan: {len(plain)} flops at the top are not scan flops, such as {plain[:3]}")
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    latches = {n for n, c in components.items() if c["master"].startswith("DLL")}
    cores = {n for n, c in components.items() if c["master"] == "mce_core"}
    core_inputs = len([p for p in cells.get("mce_core", {}).get("pins", {}) if p.startswith("scan_in[")])
    check.expect(core_inputs > 0, "scan: the core's abstract has no scan_in pins")

    def next_element(net):
        found = []
        for comp, pin in loads.get(net, []):
            if comp == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, None))
            elif pin == "SI" and comp in flops:
                found.append(("flop", comp, None))
            elif pin == "D" and comp in latches:
                found.append(("lockup", comp, None))
            elif comp in cores and pin.startswith("scan_in"):
                found.append(("core", comp, pin[len("scan_in"):]))
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master(comp)):
                out = net_of.get((comp, "Y"))
                if out:
                    found.extend(next_element(out))
        return found

    count = len([p for p in design["pins"] if p.startswith("scan_in[")])
    check.expect(count == len([p for p in design["pins"] if p.startswith("scan_out[")]),
                 "scan: the counts of scan_in and scan_out ports differ")
    seen = set()
    core_chains = set()
    for index in range(count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        side = "top"
        length = latch_count = 0
        visited = []
        ended = False
        while net is not None:
            following = next_element(net)
            if len(following) != 1:
                check.expect(False, f"scan: chain {index} forks or stops after {length} top flops ({len(following)} loads)")
                break
            kind, what, bit = following[0]
            if kind == "port":
                check.expect(what == f"scan_out[{index}]", f"scan: chain {index} ends on {what}")
                check.expect(side == "top", f"scan: chain {index} leaves a core for its port without a lockup")
                ended = True
                break
            if kind == "flop":
                if what in seen:
                    check.expect(False, f"scan: chain {index} meets {what} twice")
                    break
                check.expect(side == "top", f"scan: chain {index} passes from a core to {what} without a lockup")
                seen.add(what)
                length += 1
                side = "top"
                net = net_of.get((what, "QN"))
            elif kind == "lockup":
                latch_count += 1
                side = "top" if side == "core" else "latch"
                net = net_of.get((what, "Q"))
            else:
                check.expect(side != "top", f"scan: chain {index} enters {what} without a lockup")
                key = (short_name(what), bit)
                check.expect(key not in core_chains, f"scan: chain {index} passes {key[0]} scan_in{bit} twice")
                core_chains.add(key)
                visited.append(f"{key[0]}{bit}")
                side = "core"
                net = net_of.get((what, f"scan_out{bit}"))
        check.expect(ended, f"scan: chain {index} does not reach scan_out[{index}]")
        print(f"chain {index}: {length} top flops, {latch_count} lockups, {len(visited)} core chains")
    check.expect(seen == flops, f"scan: {len(flops - seen)} scan flops at the top are on no chain")
    per_core = defaultdict(int)
    for core, _ in core_chains:
        per_core[core] += 1
    print(f"scan: {len(seen)} of {len(flops)} top scan flops and {len(core_chains)} of {len(cores) * core_inputs} "
          f"core chains on the top's {count} chains")
    short = {short_name(n) for n in cores}
    check.expect(all(per_core[c] == core_inputs for c in short),
                 "scan: core chains outside the top's chains: " + ", ".join(f"{c} {per_core[c]} of {core_inputs}" for c in sorted(short)))

    # the scan enable reaches every SE pin and every core's scan_en through buffers only
    reached = set()
    frontier = [net_of.get(("PIN", "scan_en"))]
    while frontier:
        net = frontier.pop()
        for comp, pin in loads.get(net, []):
            if pin == "SE" or (comp in cores and pin == "scan_en"):
                reached.add(comp)
            elif comp != "PIN" and pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master(comp)):
                out = net_of.get((comp, "Y"))
                if out:
                    frontier.append(out)
    gates = {n for n, c in components.items() if c["master"].startswith("ICG")}
    missing = (flops | gates | cores) - reached
    check.expect(not missing, f"scan: {len(missing)} SE or scan_en pins are off the scan_en tree, such as {sorted(missing)[:3]}")


def check_layers(design, flow, check):
    top = LAYER_ORDER.index(TOP_LAYER)
    stages = 0
    for path in sorted(glob.glob(f"{flow}/*.tcl")):
        text = open(path).read()
        for match in re.finditer(r"set_routing_layers\s+(.*)", text):
            stages += 1
            for kind, low, high in re.findall(r"-(signal|clock)\s+(M\d)-(M\d)", match.group(1)):
                wanted = high == TOP_LAYER if kind == "signal" else LAYER_ORDER.index(high) <= top
                check.expect(wanted, f"routing: {path} routes {kind} nets {low} to {high}, the top uses M1 to {TOP_LAYER}")
        for high in re.findall(r"-top_routing_layer\s+(\S+)", text):
            check.expect(high == TOP_LAYER, f"routing: {path} routes up to {high}, the top uses M1 to {TOP_LAYER}")
    check.expect(stages > 0, f"routing: no set_routing_layers in {flow}")
    above = [n for n, layers in design["net_layers"].items() if any(LAYER_ORDER.index(v) > top for v in layers)]
    check.expect(not above, f"routing: {len(above)} signal nets have wires above {TOP_LAYER}, such as {above[:3]}")
    supply = sorted(design["special_layers"])
    print(f"routing: {stages} settings route signals up to {TOP_LAYER}; supply wires on {', '.join(supply)}")
    for layer in SUPPLY_LAYERS:
        check.expect(layer in design["special_layers"], f"routing: no supply wires on {layer}")
    check.expect("Pad" not in design["special_layers"], "routing: supply wires on Pad")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the core's settings, with its frozen outline and grid")
    parser.add_argument("--floorplan", required=True, help="the cluster's floorplan, as its floorplan script wrote it")
    parser.add_argument("--flow", default="flow/cluster")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    floorplan = read_tcl_sets(args.floorplan)
    cells = read_lefs(args.lef)
    design = read_def(args.def_file)
    rows = read_rows(args.def_file)
    plan = Plan(design["outline"])
    check = Check()
    check_outline(plan, settings, floorplan, check)
    found = check_cores(design, cells, plan, settings, floorplan, check)
    if found:
        regions = (*found, plan.east, plan.die_y)
        check_rows(design, cells, rows, site_height(args.lef, rows[0]["site"] if rows else "asap7sc7p5t"),
                   regions, floorplan, check)
        check_pins(design, plan, regions, check)
    check_scan(design, cells, check)
    check_layers(design, args.flow, check)
    if check.failures:
        print(f"check_floorplan_cluster: {len(check.failures)} failed, {check.passes} passed")
        sys.exit(1)
    print(f"check_floorplan_cluster: all {check.passes} passed")


if __name__ == "__main__":
    main()
