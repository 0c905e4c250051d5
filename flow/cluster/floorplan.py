#!/usr/bin/env python3
import argparse
import math
import re
import sys

# partition origins stay on the common multiple of the M2 to M7 pitches, so that the pins of the
# R0 and MY copies meet the top's tracks
GRID = 0.576
SITE = 0.054
CHANNEL_MAX = 10.0
PIN_LENGTH = 0.192
BAND = 40.0
PAIRS = 4

# pin tracks (pitch, offset) and the supply straps of pdn.tcl that pins keep clear of
# (offset, width, spacing, pitch; a VDD and a VSS strap each pitch)
TRACKS = {"M4": (0.048, 0.012), "M5": (0.048, 0.012), "M6": (0.064, 0.016)}
STRAPS = {"M5": (0.300, 0.120, 0.072, 5.4), "M6": (0.513, 0.288, 0.096, 5.4)}
STRAP_CLEARANCE = 0.1
# the router takes the notch for wide metal, which wants 0.072 um from a pin
NOTCH_INSET = 0.096

# spine width: the widest cut (head of the spine, bus plan) on the vertical layers M5 and M7, less their
# straps and held to 60% of what is left, against the spine units' placed area at a routable density
SPINE_SIGNALS = 821
SPINE_TRACKS = (1 / 0.048) * 0.94 + (1 / 0.064) * 0.89
SPINE_TRACK_USE = 0.6
SPINE_CELL_AREA = 10800.0
SPINE_DENSITY = 0.5


def clear_of_straps(layer, value):
    if layer not in STRAPS:
        return True
    offset, width, spacing, pitch = STRAPS[layer]
    phase = value % pitch
    return not (offset - STRAP_CLEARANCE <= phase <= offset + 2 * width + spacing + STRAP_CLEARANCE)


def snap_up(value):
    return math.ceil(round(value / GRID, 6)) * GRID


def snap_down(value):
    return math.floor(round(value / GRID, 6)) * GRID


def core_size(lef):
    text = open(lef).read()
    found = re.search(r"MACRO\s+mce_core\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"{lef}: no SIZE for mce_core")
    width, height = float(found.group(1)), float(found.group(2))
    for value in (width, height):
        if abs(value / GRID - round(value / GRID)) > 1e-6:
            sys.exit(f"{lef}: core size {width} x {height} is off the {GRID} um grid")
    layers = set(re.findall(r"LAYER\s+(M\d)\s*;", text[text.find("OBS"):]))
    return width, height, layers


def ports(netlist):
    text = open(netlist).read()
    start = text.index("module mce_cluster")
    body = text[start:text.index("endmodule", start)]
    found = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if msb:
            bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
        else:
            bits = [name]
        found.append((name, direction, bits))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    width, height, obs_layers = core_size(args.lef)

    # columns, spine and pairs
    pitch = snap_down(height + CHANNEL_MAX)
    channel = pitch - height
    column_top = (PAIRS - 1) * pitch + height
    spine_for_tracks = SPINE_SIGNALS / (SPINE_TRACKS * SPINE_TRACK_USE)
    spine_for_cells = SPINE_CELL_AREA / (SPINE_DENSITY * column_top)
    # the rows must reach the east edge, where the east column sits flush, so the die is whole sites wide
    east = snap_up(width + max(spine_for_tracks, spine_for_cells))
    while abs((east + width) / SITE - round((east + width) / SITE)) > 1e-6:
        east += GRID
    spine = east - width
    die_x = east + width
    band_low = column_top + channel
    die_y = band_low + BAND
    spine_mid = width + spine / 2

    die = [(0, 0), (die_x, 0), (die_x, band_low), (east, band_low), (east, die_y), (0, die_y)]
    lines = []
    lines.append("set cluster_die {" + " ".join(f"{x:.3f} {y:.3f}" for x, y in die) + "}")
    lines.append(f"set cluster_notch {{{east:.3f} {band_low:.3f} {die_x:.3f} {die_y:.3f}}}")

    # cores: pair p holds 2p (west, R0) and 2p+1 (east, MY); pair 0 at the north
    cores = []
    for pair in range(PAIRS):
        y = (PAIRS - 1 - pair) * pitch
        cores.append((f"u_core{2 * pair}", 0.0, y, "R0"))
        cores.append((f"u_core{2 * pair + 1}", east, y, "MY"))
    lines.append("set cluster_cores {")
    for name, x, y, orient in cores:
        lines.append(f"  {{{name} {x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    missing = sorted({f"M{i}" for i in range(1, 7)} - obs_layers)
    lines.append(f"set cluster_core_open_layers {{{' '.join(missing)}}}")
    lines.append(f"set cluster_core_size {{{width:.3f} {height:.3f}}}")
    lines.append(f"set cluster_spine {{{width:.3f} {east:.3f}}}")
    lines.append(f"set cluster_band {{{band_low:.3f} {die_y:.3f}}}")
    lines.append(f"set cluster_column_top {column_top:.3f}")
    # rows: the spine beside the columns, the band and the channel under it west of the notch
    lines.append(f"set cluster_rows {{{{0.000 {column_top:.3f} {width:.3f} {east:.3f}}} "
                 f"{{{column_top:.3f} {die_y:.3f} 0.000 {east:.3f}}}}}")

    open(args.out, "w").write("\n".join(lines) + "\n")

    # pins
    groups = {}
    for name, direction, bits in ports(args.netlist):
        groups[name] = bits
    placed = []

    # each pin goes to the next track from the last one's that keeps clear of the supply straps
    def advance(layer, value, step):
        pitch, offset = TRACKS[layer]
        value = round((value - offset) / pitch) * pitch + offset
        while not clear_of_straps(layer, value):
            value += pitch if step > 0 else -pitch
        return value

    def row(names, x0, y, step, layer):
        bits = [b for n in names for b in groups.pop(n)]
        x = x0
        for bit in bits:
            x = advance(layer, x, step)
            placed.append((bit, layer, x, y))
            x += step
        return x

    def column(names, x, y0, step, layers):
        bits = [b for n in names for b in groups.pop(n)]
        y = y0
        for k, bit in enumerate(bits):
            layer = layers[k % len(layers)]
            y = advance(layer, y, step)
            placed.append((bit, layer, x, y))
            y += step
        return y

    # orders on the notch's south face, from its inner corner eastwards
    row(["ord_valid", "ord_ready", "ord_data"], east + 1.008, band_low, 0.192, "M5")
    # reports on the notch's west face, both lanes interleaved over M4 and M6; the M6 pins skip the straps
    column(["rpt0_valid", "rpt0_ready", "rpt0_data", "rpt1_valid", "rpt1_ready", "rpt1_data"],
           east, band_low + 1.152, 0.112, ["M4", "M6"])
    # publisher at the spine's foot
    book = len(groups["book_valid"]) + len(groups["book_data"]) + len(groups["book_credit"])
    row(["book_valid", "book_credit", "book_data"], spine_mid - book * 0.192 / 2, 0.0, 0.192, "M5")
    # clock and reset at the spine's head
    row(["clk"], spine_mid - 0.960, die_y, 0.192, "M5")
    row(["rst_n"], spine_mid + 0.960, die_y, 0.192, "M5")
    # scan and the control port on the band's north edge, west part
    x = row(["scan_en", "scan_in", "scan_out"], 4.032, die_y, 0.288, "M5")
    row(["mgmt_clk", "mgmt_rst_n", "ctl_req", "ctl_we", "ctl_addr", "ctl_wdata", "ctl_ack", "ctl_rdata"],
        x + 8.064, die_y, 0.288, "M5")
    if groups:
        sys.exit(f"ports without a place: {' '.join(sorted(groups))}")

    pin_lines = []
    half = PIN_LENGTH / 2
    for bit, layer, x, y in placed:
        # pins on the notch's faces stand back from it
        if layer == "M5":
            if y == 0.0:
                y = half
            else:
                y = y - half - (NOTCH_INSET if x > east else 0.0)
            size = f"0.024 {PIN_LENGTH}"
        else:
            size = f"{PIN_LENGTH} 0.024" if layer == "M4" else f"{PIN_LENGTH} 0.032"
            x = x - half - NOTCH_INSET
        pin_lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{{size}}}")
    open(args.pins, "w").write("\n".join(pin_lines) + "\n")

    with open(args.summary, "w") as out:
        out.write(f"core {width:.3f} x {height:.3f} um\n")
        out.write(f"pair pitch {pitch:.3f} um, channel {channel:.3f} um\n")
        out.write(f"spine x {width:.3f} to {east:.3f} ({spine:.3f} um; {spine_for_tracks:.1f} um for tracks, "
                  f"{spine_for_cells:.1f} um for cells)\n")
        out.write(f"band y {band_low:.3f} to {die_y:.3f}, notch x {east:.3f} to {die_x:.3f}\n")
        out.write(f"die {die_x:.3f} x {die_y:.3f} um, notched\n")
        out.write(f"core layers the abstract leaves open: {' '.join(missing) or 'none'}\n")
        out.write(f"pins {len(placed)}\n")


if __name__ == "__main__":
    main()
