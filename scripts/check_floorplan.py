#!/usr/bin/env python3
"""Holds a placed mce_core and the flow's settings to the floorplan and scan targets."""
import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, "flow/core")
from flowsettings import read_settings  # noqa: E402

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# horizontal pin layers: track offset and pitch in um
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}
MIRRORED = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_lefs(paths):
    cells = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and words[0] == "RECT" and pin:
                box = [float(w) for w in words[1:5]]
                cells[name]["pins"].setdefault(pin, box)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                pin = None
    return cells


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M).group(1)
    outline = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", corners)]
    xs, ys = [x for x, _ in outline], [y for _, y in outline]
    die = [min(xs), min(ys), max(xs), max(ys)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [s.strip() for s in match.group(1).split(";")] if match else []

    components = {}
    for item in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status, "x": int(x) / units,
                                "y": int(y) / units, "orient": orient}
        elif item.startswith("-"):
            components[item.split()[1]] = {"master": item.split()[2], "status": "UNPLACED"}

    pins = {}
    for item in section("PINS"):
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        direction = re.search(r"DIRECTION (\S+)", item)
        pins[name] = {"special": "+ SPECIAL" in item, "layers": layers,
                      "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
                      "orient": place.group(3) if place else None,
                      "direction": direction.group(1) if direction else ""}

    nets = {}
    net_layers = {}
    for item in section("NETS"):
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        wiring = item.split("+", 1)[1] if "+" in item else ""
        net_layers[name] = set(re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW) (M\d|Pad)\b", wiring))

    special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD)? ?(M\d|Pad) ", "\n".join(section("SPECIALNETS"))))
    special_layers |= set(re.findall(r"NEW (M\d|Pad) ", "\n".join(section("SPECIALNETS"))))
    return {"units": units, "die": die, "outline": outline, "components": components, "pins": pins, "nets": nets,
            "net_layers": net_layers, "special_layers": special_layers}


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"FAIL {message}")


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(design, settings, check):
    x0, y0, x1, y1 = design["die"]
    step = settings["grid_step"]
    for label, value in (("origin x", x0), ("origin y", y0), ("width", x1 - x0), ("height", y1 - y0)):
        check.expect(on_grid(value, step), f"outline: {label} {value} um is not a multiple of {step} um")


def check_utilization(design, cells, settings, check):
    x0, y0, x1, y1 = design["die"]
    used = 0.0
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            check.expect(False, f"utilization: no LEF for {component['master']}")
            continue
        if cell["class"].startswith("CORE SPACER") or "FILL" in component["master"] or "DECAP" in component["master"]:
            continue
        used += cell["size"][0] * cell["size"][1]
    share = used / ((x1 - x0) * (y1 - y0))
    target = settings["core_utilization"]
    tolerance = settings["utilization_tolerance"]
    print(f"utilization {100 * share:.1f}% (target {100 * target:.0f}% within {100 * tolerance:.0f} points)")
    check.expect(abs(share - target) <= tolerance, f"utilization: {100 * share:.1f}% against {100 * target:.0f}%")


def check_macros(design, cells, settings, check):
    x0, y0, x1, y1 = design["die"]
    halo = settings["row_halo"]
    channel = settings["channel_min"]
    macros = {n: c for n, c in design["components"].items() if cells.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    check.expect(len(macros) == settings["sram_count"], f"macros: {len(macros)} SRAMs, expected {settings['sram_count']}")
    boxes = {}
    for name, macro in macros.items():
        check.expect(macro.get("status") in ("FIXED", "FIRM"), f"macros: {name} is not fixed")
        if "x" not in macro:
            continue
        orient = MIRRORED.get(macro["orient"], macro["orient"])
        check.expect(orient in ("R0", "MY"), f"macros: {name} has orientation {orient}, only R0 and MY keep pins on M4 tracks")
        box = box_of(macro, cells)
        boxes[name] = box
        check.expect(on_grid(box[1], TRACKS["M4"][1]), f"macros: {name} at y {box[1]} puts its pins off the M4 tracks")
        check.expect(abs(box[1] - y0) < 1e-6 or abs(box[3] - y1) < 1e-6,
                     f"macros: {name} stands against neither the north nor the south edge")
        check.expect(box[0] >= x0 - 1e-6 and box[2] <= x1 + 1e-6 and box[1] >= y0 - 1e-6 and box[3] <= y1 + 1e-6,
                     f"macros: {name} lies outside the core")
    for name, box in boxes.items():
        for other, second in boxes.items():
            if other < name and overlap(box, second):
                check.expect(False, f"macros: {name} overlaps {other}")
    # pins face a channel of standard cells at least channel_min wide
    for name, box in boxes.items():
        pins = cells[macros[name]["master"]]["pins"]
        signal = [b for p, b in pins.items() if p not in ("VDD", "VSS")]
        native_west = all(b[0] < 0.1 for b in signal)
        orient = MIRRORED.get(macros[name]["orient"], macros[name]["orient"])
        faces_west = native_west == (orient == "R0")
        if faces_west:
            ahead = [second[2] for other, second in boxes.items() if other != name and second[2] <= box[0] + 1e-6
                     and second[1] < box[3] and box[1] < second[3]]
            gap = box[0] - max(ahead + [x0])
        else:
            ahead = [second[0] for other, second in boxes.items() if other != name and second[0] >= box[2] - 1e-6
                     and second[1] < box[3] and box[1] < second[3]]
            gap = min(ahead + [x1]) - box[2]
        check.expect(gap >= channel - 1e-6, f"macros: pins of {name} face {gap:.2f} um, under the {channel} um channel")
    # keep-outs: no standard cell within the halo
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or "x" not in component or component["master"] not in cells:
            continue
        box = box_of(component, cells)
        if any(overlap(box, k) for k in keepouts):
            intruders += 1
    check.expect(intruders == 0, f"keep-outs: {intruders} cells lie within {halo} um of an SRAM")
    return boxes


def check_taps(design, cells, settings, check):
    limit = settings["tap_limit"]
    taps = defaultdict(list)
    for component in design["components"].values():
        if "x" in component and cells.get(component["master"], {}).get("class", "") == "CORE WELLTAP":
            taps[round(component["y"], 3)].append(component["x"] + cells[component["master"]]["size"][0] / 2)
    for row in taps.values():
        row.sort()
    far = 0
    for component in design["components"].values():
        cell = cells.get(component["master"], {})
        if "x" not in component or not cell.get("class", "").startswith("CORE") or cell["class"] == "CORE WELLTAP":
            continue
        centre = component["x"] + cell["size"][0] / 2
        row = taps.get(round(component["y"], 3), [])
        at = bisect.bisect_left(row, centre)
        near = min([abs(row[i] - centre) for i in (at - 1, at) if 0 <= i < len(row)] + [math.inf])
        if near > limit:
            far += 1
    check.expect(far == 0, f"taps: {far} cells lie over {limit} um from a tap in their row")


def check_pins(design, settings, check):
    x0, y0, x1, y1 = design["die"]
    units = design["units"]
    layers_allowed = {settings["input_pin_layer"], settings["output_pin_layer"]}
    used = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if not pin["at"] or not pin["layers"]:
            check.expect(False, f"pins: {name} is not placed")
            continue
        layer, lx, ly, hx, hy = pin["layers"][0]
        x, y = pin["at"]
        right = x + int(hx) / units
        check.expect(abs(right - x1) < 1e-6, f"pins: {name} is not on the east edge")
        check.expect(layer in layers_allowed, f"pins: {name} on {layer}, not on {sorted(layers_allowed)}")
        if layer in TRACKS:
            offset, pitch = TRACKS[layer]
            check.expect(on_grid(y - offset, pitch), f"pins: {name} at y {y} is off the {layer} tracks")
        used[layer].append((y + int(ly) / units, y + int(hy) / units, name))
    for layer, spans in used.items():
        spans.sort()
        for first, second in zip(spans, spans[1:]):
            check.expect(first[1] <= second[0], f"pins: {first[2]} and {second[2]} overlap on {layer}")
    clock = design["pins"].get("clk")
    if clock and clock["at"]:
        check.expect(abs(clock["at"][1] - (y0 + y1) / 2) <= settings["input_pin_pitch"],
                     f"pins: clk at y {clock['at'][1]} is not at the middle of the east edge")
    else:
        check.expect(False, "pins: no clk pin")


def check_scan(design, settings, check):
    components = design["components"]
    drives = {}
    loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            if comp == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drives[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                drives[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in components.items() if re.match(r"(DFF|DHL|DLL|SDFL)", c["master"])]
    check.expect(not plain, f"scan: {len(plain)} flops are not scan flops, such as {plain[:3]}")

    def is_buffer(comp):
        return comp != "PIN" and re.match(r"(BUF|HB)", components[comp]["master"]) is not None

    def is_inverter(comp):
        return comp != "PIN" and re.match(r"(CK)?INV", components[comp]["master"]) is not None

    def next_stage(net):
        """follow a chain net through buffers and inverter pairs to the next SI or output port"""
        found = []
        for comp, pin in loads.get(net, []):
            if comp == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI" and comp in flops:
                found.append((comp, pin))
            elif is_buffer(comp) or is_inverter(comp):
                out = net_of.get((comp, "Y"))
                if out:
                    found.extend(next_stage(out))
        return found

    seen = set()
    count = settings["scan_chains"]
    for index in range(count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        last = None
        ended = False
        while net is not None:
            following = next_stage(net)
            if len(following) != 1:
                check.expect(False, f"scan: chain {index} forks or stops after {length} flops ({len(following)} loads)")
                break
            comp, pin = following[0]
            if comp == "PIN":
                check.expect(pin == f"scan_out[{index}]", f"scan: chain {index} ends on {pin}")
                ended = True
                break
            if comp in seen:
                check.expect(False, f"scan: chain {index} meets {comp} twice")
                break
            seen.add(comp)
            length += 1
            last = comp
            net = net_of.get((comp, "QN"))
        check.expect(ended, f"scan: chain {index} does not reach scan_out[{index}]")
        check.expect(length <= settings["scan_chain_max"],
                     f"scan: chain {index} holds {length} flops, over {settings['scan_chain_max']}")
        if last:
            check.expect(not re.search(r"sync.*stage\\?\[0\\?\]", last), f"scan: chain {index} ends on a synchronizer's first stage {last}")
        print(f"chain {index}: {length} flops")
    check.expect(seen == flops, f"scan: {len(flops - seen)} scan flops are on no chain")

    # the scan enable reaches every SE pin through buffers only
    reached = set()
    frontier = [net_of.get(("PIN", "scan_en"))]
    while frontier:
        net = frontier.pop()
        for comp, pin in loads.get(net, []):
            if pin == "SE":
                reached.add(comp)
            elif is_buffer(comp) or is_inverter(comp):
                out = net_of.get((comp, "Y"))
                if out:
                    frontier.append(out)
    gates = {n for n, c in components.items() if c["master"].startswith("ICG")}
    check.expect(flops | gates <= reached, f"scan: {len((flops | gates) - reached)} SE pins are off the scan_en tree")
    port_loads = len(loads.get(net_of.get(("PIN", "scan_en")), []))
    check.expect(port_loads <= settings["scan_en_fanout"], f"scan: scan_en drives {port_loads} pins unbuffered")


def check_layers(design, settings, check):
    top = LAYER_ORDER.index(settings["max_routing_layer"])
    check.expect(settings["min_routing_layer"] == "M2" and settings["max_routing_layer"] == "M6",
                 f"routing: flow routes {settings['min_routing_layer']} to {settings['max_routing_layer']}, not M2 to M6")
    check.expect(LAYER_ORDER.index(settings["max_supply_layer"]) <= LAYER_ORDER.index("M6"),
                 f"routing: supply up to {settings['max_supply_layer']}, above M6")
    above = [layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M6")]
    check.expect(not above, f"routing: supply wires on {sorted(above)}")
    wired = [n for n, layers in design["net_layers"].items() if any(LAYER_ORDER.index(v) > LAYER_ORDER.index("M6") for v in layers)]
    check.expect(not wired, f"routing: {len(wired)} nets have wires above M6")
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            check.expect(LAYER_ORDER.index(layer[0]) <= top, f"routing: pin {name} on {layer[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    cells = read_lefs(args.lef)
    design = read_def(args.def_file)
    check = Check()
    check_outline(design, settings, check)
    check_utilization(design, cells, settings, check)
    check_macros(design, cells, settings, check)
    check_taps(design, cells, settings, check)
    check_pins(design, settings, check)
    check_scan(design, settings, check)
    check_layers(design, settings, check)
    if check.failures:
        print(f"check_floorplan: {len(check.failures)} failed, {check.passes} passed")
        sys.exit(1)
    print(f"check_floorplan: all {check.passes} passed")


if __name__ == "__main__":
    main()
