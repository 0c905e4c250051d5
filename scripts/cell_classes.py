#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out")

# classes in the order of the table; a cell takes the first class whose test it meets
CLASSES = [
    "SRAMs",
    "flops",
    "clock gates",
    "feedback gates",
    "clock tree",
    "hold buffers",
    "repair buffers",
    "scan hop buffers",
    "taps",
    "other logic",
]
REPAIR_NAMES = re.compile(r"^(rebuffer|split|load_slew|input|output|max_cap|max_length|wire|place|gain)\d")


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_netlist(path):
    # every instance with its pins, for netlists with one pin a line or several
    text = open(path).read()
    instances = {}
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", text, re.S):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = [bit.strip() for bit in connection.strip("{} ").split(",") if bit.strip()]
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_macro_areas(paths):
    # placed area of each macro from its LEF outline, which utilization counts
    areas = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\w+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                areas[macro] = float(found.group(1)) * float(found.group(2))
    return areas


def feedback_gates(instances):
    # a gate within three levels of a flop's D pin that reads the flop's own output holds its value
    drivers = {}
    inverse = {}
    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[bit] = name
        if cell.startswith("INV") and "A" in pins and "Y" in pins:
            inverse[pins["A"][0]] = pins["Y"][0]
    found = set()
    for name, (cell, pins) in instances.items():
        if not cell.startswith(("DFF", "SDF")) or "D" not in pins:
            continue
        outputs = set()
        for pin in ("QN", "Q"):
            for bit in pins.get(pin, []):
                outputs.add(bit)
                if bit in inverse:
                    outputs.add(inverse[bit])
        frontier = [(pins["D"][0], 0)]
        while frontier:
            net, depth = frontier.pop()
            driver = drivers.get(net)
            if driver is None or depth > 2:
                continue
            driver_cell, driver_pins = instances[driver]
            if driver_cell.startswith(("DFF", "SDF", "ICG")):
                continue
            inputs = [bit for pin, bits in driver_pins.items() if pin not in OUTPUT_PINS for bit in bits]
            if outputs & set(inputs):
                found.add(driver)
                break
            frontier.extend((bit, depth + 1) for bit in inputs)
    return found


def classify(name, cell, feedback):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith(("DFF", "SDF")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith("TAPCELL"):
        return "taps"
    if name in feedback:
        return "feedback gates"
    if name.startswith(("clkbuf", "clkload", "clkinv")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("scan_hop", "scan_out_buffer")):
        return "scan hop buffers"
    if REPAIR_NAMES.match(name):
        return "repair buffers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description="cells and area of a netlist by class")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, whose outlines give the SRAM areas")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    areas.update(read_macro_areas(args.lef))
    instances = read_netlist(args.netlist)
    feedback = feedback_gates(instances)
    counts = collections.Counter()
    totals = collections.Counter()
    missing = set()
    for name, (cell, pins) in instances.items():
        if cell.startswith(("FILLER", "DECAP")):
            continue
        if cell not in areas:
            missing.add(cell)
            continue
        kind = classify(name, cell, feedback)
        counts[kind] += 1
        totals[kind] += areas[cell]
    if missing:
        print(f"cell_classes: no area for {sorted(missing)}", file=sys.stderr)
        sys.exit(1)
    print(f"class,cells,area_um2{',' + 'label' if args.label else ''}")
    for kind in CLASSES:
        suffix = f",{args.label}" if args.label else ""
        print(f"{kind},{counts[kind]},{totals[kind]:.1f}{suffix}")
    suffix = f",{args.label}" if args.label else ""
    print(f"total,{sum(counts.values())},{sum(totals.values()):.1f}{suffix}")


if __name__ == "__main__":
    main()
