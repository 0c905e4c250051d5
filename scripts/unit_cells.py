#!/usr/bin/env python3
import argparse
import collections
import re

import doc_block

OUTPUT_PINS = re.compile(r"^(Y|Q|QN|CON|SN|GCLK|H|L|rd_out)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\((.*)\)")


def read_netlist(path):
    # a flat netlist: each instance with its pins; a pin's connection may be a concatenation of bits
    instances = {}
    current = None
    for line in open(path):
        if current is None:
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = (found.group(2).lstrip("\\"), found.group(1), {})
            continue
        found = CONNECTION.search(line)
        if found:
            bits = [bit.strip() for bit in found.group(2).strip("{} ").split(",") if bit.strip()]
            current[2][found.group(1)] = bits
        if line.strip().startswith(");"):
            instances[current[0]] = (current[1], current[2])
            current = None
    return instances


def unit_of(name):
    # the unit is the path down to the first module instance, with generate indices folded
    if re.match(r"^_\d+_$", name) or "." not in name:
        return None
    parts = []
    for part in name.split("."):
        parts.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            return ".".join(parts)
    return None


def attribute(instances, skip):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                if OUTPUT_PINS.match(pin) and cell not in skip:
                    drivers[bit] = name
                else:
                    loads[bit].append(name)
    owner = {}
    queue = collections.deque()
    for name, (cell, pins) in instances.items():
        if cell in skip:
            continue
        unit = unit_of(name)
        if unit is None and not re.match(r"^_\d+_$", name) and "$" in name:
            unit = "boundary registers"
        if unit:
            owner[name] = unit
            queue.append(name)

    # each unnamed cell joins the unit of the nearest named cell that it feeds
    while queue:
        name = queue.popleft()
        cell, pins = instances[name]
        for pin, bits in pins.items():
            if OUTPUT_PINS.match(pin):
                continue
            for bit in bits:
                driver = drivers.get(bit)
                if driver and driver not in owner:
                    owner[driver] = owner[name]
                    queue.append(driver)

    # what feeds only ports or blocks joins the unit that drives it
    queue = collections.deque(owner)
    while queue:
        name = queue.popleft()
        cell, pins = instances[name]
        for pin, bits in pins.items():
            if not OUTPUT_PINS.match(pin):
                continue
            for bit in bits:
                for load in loads.get(bit, []):
                    if load not in owner and instances[load][0] not in skip:
                        owner[load] = owner[name]
                        queue.append(load)
    return owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=NETLIST")
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    skip = {"mce_core"}
    for item in args.netlist:
        level, path = item.split("=", 1)
        instances = read_netlist(path)
        owner = attribute(instances, skip)
        cells = collections.Counter()
        flops = collections.Counter()
        total = 0
        for name, (cell, pins) in instances.items():
            if cell in skip or cell.startswith("fakeram"):
                continue
            unit = owner.get(name, "unattributed")
            total += 1
            cells[unit] += 1
            if "CLK" in pins and not cell.startswith("ICG"):
                flops[unit] += 1
        rows = [[f"``{unit}``", f"{count:,}", f"{flops[unit]:,}", f"{100.0 * count / total:.1f}%"]
                for unit, count in cells.most_common()]
        rows.append(["all", f"{total:,}", f"{sum(flops.values()):,}", "100%"])
        body = doc_block.list_table(f"Cells of ``{level}`` after synthesis by unit", ["unit", "cells", "flops", "share"], rows)
        body += f"\n\nWritten by ``scripts/unit_cells.py`` from ``{path}`` (runs {args.run}). SRAMs are not counted."
        doc_block.replace(args.doc, f"units_{level}", body)
        print(level, total, dict(cells.most_common(5)))


if __name__ == "__main__":
    main()
