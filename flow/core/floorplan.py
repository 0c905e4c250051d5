#!/usr/bin/env python3
"""Outline and macro places of mce_core, from the figures of the netlist."""
import argparse
import json

from flowsettings import read_settings, snap_up

SRAM_SIZE = {"fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0)}

# columns from west to east in R0: (south macro, north macro, pin side)
COLUMNS = [
    ("bid_keys", "ask_links", "east"),
    ("bid_links", "ask_keys", "west"),
    ("bid_levels", "ask_levels", "east"),
    ("store0", "hash2", "west"),
    ("hash0", "store2", "east"),
    ("store1", "hash3", "west"),
    ("hash1", "store3", "east"),
]

ROLES = {
    "hash0": ("fakeram_256x64", "*u_hash_bank0*"),
    "hash1": ("fakeram_256x64", "*u_hash_bank1*"),
    "hash2": ("fakeram_256x64", "*u_hash_bank2*"),
    "hash3": ("fakeram_256x64", "*u_hash_bank3*"),
    "store0": ("fakeram_256x128", "*u_store_bank0*"),
    "store1": ("fakeram_256x128", "*u_store_bank1*"),
    "store2": ("fakeram_256x128", "*u_store_bank2*"),
    "store3": ("fakeram_256x128", "*u_store_bank3*"),
    "bid_keys": ("fakeram_256x128", "*u_bid_tree*u_keys*"),
    "bid_links": ("fakeram_256x64", "*u_bid_tree*u_links*"),
    "bid_levels": ("fakeram_256x64", "*u_bid_tree*u_levels*"),
    "ask_keys": ("fakeram_256x128", "*u_ask_tree*u_keys*"),
    "ask_links": ("fakeram_256x64", "*u_ask_tree*u_links*"),
    "ask_levels": ("fakeram_256x64", "*u_ask_tree*u_levels*"),
}


def outline(figures, settings):
    step = settings["grid_step"]
    height = settings["core_height"]
    rows = int(height / figures["row_height"])
    # the outline frozen with the RTL holds; only its utilization follows the netlist
    if "core_width" in settings:
        width = settings["core_width"]
        taps_per_row = 2 + width / settings["tap_distance"] + 2 * len(COLUMNS)
        tap_area = rows * taps_per_row * figures["tap_width"] * figures["row_height"]
        return width, height, tap_area
    width = 200.0
    # taps depend on the width, so settle it in a few rounds
    for _ in range(4):
        taps_per_row = 2 + width / settings["tap_distance"] + 2 * len(COLUMNS)
        tap_area = rows * taps_per_row * figures["tap_width"] * figures["row_height"]
        area = (figures["cell_area"] + figures["macro_area"] + tap_area) / settings["core_utilization"]
        width = snap_up(area / height, step)
    least = snap_up(len(COLUMNS) * 16.72 + 3 * settings["channel_min"] + settings["east_min"], step)
    return max(width, least), height, tap_area


def place(width, height, settings):
    macro_width = 16.72
    channels = 3
    spare = width - len(COLUMNS) * macro_width - settings["east_min"]
    channel = snap_up(max(settings["channel_min"], spare / (channels + 1.5)), 0.432)
    places = {}
    x = 0.0
    for index, (south, north, side) in enumerate(COLUMNS):
        orient = "MY" if side == "east" else "R0"
        for role, edge in ((south, "south"), (north, "north")):
            master, pattern = ROLES[role]
            size = SRAM_SIZE[master]
            y = 0.0 if edge == "south" else round(height - size[1], 6)
            places[role] = {"master": master, "pattern": pattern, "x": round(x, 6), "y": y,
                            "orient": orient, "edge": edge, "pins": side,
                            "width": size[0], "height": size[1]}
        x += macro_width
        # a channel follows each column whose pins face east, except the last, which faces the east region
        if side == "east" and index < len(COLUMNS) - 1:
            x += channel
    return places, channel


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    figures = json.load(open(args.figures))
    settings = read_settings(args.settings)
    width, height, tap_area = outline(figures, settings)
    places, channel = place(width, height, settings)

    expected = sorted(m for m, _ in ROLES.values())
    found = sorted(figures["macros"].values())
    if found != expected:
        raise SystemExit(f"floorplan: netlist has SRAMs {found}, expected {expected}")

    utilization = (figures["cell_area"] + figures["macro_area"] + tap_area) / (width * height)
    record = {"width": width, "height": height, "channel": channel, "utilization": utilization,
              "cell_area": figures["cell_area"], "macro_area": figures["macro_area"],
              "tap_area": tap_area, "macros": places}
    json.dump(record, open(args.json, "w"), indent=1)

    with open(args.tcl, "w") as out:
        out.write(f"set core_width {width}\nset core_height {height}\nset srams {{}}\n")
        for role, item in places.items():
            out.write(f"lappend srams {{{item['master']} {{{item['pattern']}}} {item['x']} {item['y']} {item['orient']}}}\n")
    print(f"outline {width} x {height} um, channels {channel} um, utilization {utilization:.3f}")


if __name__ == "__main__":
    main()
