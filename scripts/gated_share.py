#!/usr/bin/env python3
import argparse
import collections
import sys

import doc_block
from cell_classes import read_netlist
from unit_cells import unit_of


def shares(path):
    # a flop is gated when its clock pin is driven by a clock gate's output in the synthesized netlist
    instances = read_netlist(path)
    gated_nets = set()
    for name, (cell, pins) in instances.items():
        if cell.startswith("ICG"):
            gated_nets.update(pins.get("GCLK", []))
    flops = collections.Counter()
    gated = collections.Counter()
    gates = collections.Counter()
    for name, (cell, pins) in instances.items():
        unit = unit_of(name) or "boundary and other"
        if cell.startswith("ICG"):
            gates[unit] += 1
        if not cell.startswith(("DFF", "SDF")):
            continue
        flops[unit] += 1
        if set(pins.get("CLK", [])) & gated_nets:
            gated[unit] += 1
    return flops, gated, gates


def main():
    parser = argparse.ArgumentParser(description="flops behind a clock gate, by unit, into a generated block of a document")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=PATH of a synthesized netlist")
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    for item in args.netlist:
        level, path = item.split("=", 1)
        flops, gated, gates = shares(path)
        if not flops:
            print(f"gated_share: no flops in {path}", file=sys.stderr)
            sys.exit(1)
        rows = [[f"``{unit}``", f"{flops[unit]:,}", f"{gated[unit]:,}", f"{gates[unit]:,}",
                 f"{100.0 * gated[unit] / flops[unit]:.1f}%"]
                for unit in sorted(flops, key=lambda unit: -flops[unit])]
        total = sum(flops.values())
        total_gated = sum(gated.values())
        rows.append(["all", f"{total:,}", f"{total_gated:,}", f"{sum(gates.values()):,}",
                     f"{100.0 * total_gated / total:.1f}%"])
        body = doc_block.list_table(f"Flops of ``{level}`` behind a clock gate, by unit",
                                    ["unit", "flops", "gated flops", "gates", "gated share"], rows)
        body += (f"\n\nWritten by ``scripts/gated_share.py`` from ``{path}`` (runs {args.run}). A flop is gated when"
                 " its clock pin is driven by a clock gate.")
        doc_block.replace(args.doc, f"gated_{level}", body)
        print(level, total, total_gated)


if __name__ == "__main__":
    main()
