#!/usr/bin/env python3
"""Pin places of mce_core: every pin on the east edge, on tracks that the R0 and MY copies share."""
import argparse
import json
import re

from flowsettings import read_settings

# track offsets and pitches of the horizontal layers, from the kit's track set
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}
WIDTH = {"M4": 0.024, "M6": 0.032}

# interfaces from south to north; the clock goes to the middle of the edge
INPUT_ORDER = ["cfg_wdata", "cfg_addr", "cfg_we", "cfg_valid", "rpt_credit", "upd_credit",
               "rst_n", "ord_valid", "ord_data", "scan_en", "scan_in"]
OUTPUT_ORDER = ["cfg_rdata", "cfg_rvalid", "rpt_valid", "rpt_data", "ord_credit",
                "upd_valid", "upd_data", "scan_out"]


def bit_key(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def column(names, order, layer, pitch, height, middle=None):
    offset, track = TRACKS[layer]
    ranked = sorted(names, key=lambda n: (order.index(bit_key(n)[0]), bit_key(n)[1]))
    count = len(ranked) + (1 if middle else 0)
    steps = round(pitch / track)
    centre = round((height / 2 - offset) / track)
    first = centre - steps * (count // 2)
    places = {}
    slot = first
    if middle:
        places[middle] = offset + centre * track
    for name in ranked:
        if middle and slot == centre:
            slot += steps
        places[name] = offset + slot * track
        slot += steps
    if min(places.values()) < 1.0 or max(places.values()) > height - 1.0:
        raise SystemExit(f"pins: {layer} column does not fit the edge of {height} um")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    ports = json.load(open(args.figures))["ports"]
    plan = json.load(open(args.floorplan))
    settings = read_settings(args.settings)
    width, height = plan["width"], plan["height"]

    inputs = [p for p, d in ports.items() if d == "input" and p != "clk"]
    outputs = [p for p, d in ports.items() if d == "output"]
    unknown = {bit_key(p)[0] for p in inputs} - set(INPUT_ORDER)
    unknown |= {bit_key(p)[0] for p in outputs} - set(OUTPUT_ORDER)
    if unknown or len(inputs) + len(outputs) + 1 != len(ports):
        raise SystemExit(f"pins: ports outside the plan: {sorted(unknown)}")

    in_layer = settings["input_pin_layer"]
    out_layer = settings["output_pin_layer"]
    places = {}
    for name, y in column(inputs, INPUT_ORDER, in_layer, settings["input_pin_pitch"], height, "clk").items():
        places[name] = (in_layer, y)
    for name, y in column(outputs, OUTPUT_ORDER, out_layer, settings["output_pin_pitch"], height).items():
        places[name] = (out_layer, y)

    length = settings["pin_length"]
    with open(args.tcl, "w") as out:
        for name, (layer, y) in sorted(places.items()):
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{width - length / 2:.4f} {y:.4f}}} "
                      f"-pin_size {{{length} {WIDTH[layer]}}}\n")
    json.dump({n: {"layer": l, "y": round(y, 4)} for n, (l, y) in places.items()}, open(args.json, "w"), indent=0)
    print(f"pins: {len(places)} on the east edge")


if __name__ == "__main__":
    main()
