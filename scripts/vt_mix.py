#!/usr/bin/env python3
"""Share of each threshold-voltage flavour among the standard cells of a DEF or netlist.

Fails when the SLVT share is above the limit, or when no cell is found.
"""

import argparse
import collections
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"\b(\w+)_ASAP7_75t_(SL|L|R|SRAM)\b")
# physical-only cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.I)


def masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL vt_mix: cannot read {path} ({error.strerror})")
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise SystemExit(f"FAIL vt_mix: no COMPONENTS section in {path}")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)
    return [match[1] for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--limit", type=float, default=25.0)
    args = parser.parse_args()
    counts = collections.Counter()
    for master in masters(args.layout):
        match = CELL.fullmatch(master)
        if not match or PHYSICAL.match(match[1]):
            continue
        counts[FLAVOURS[match[2]]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt_mix: no standard cell found in {args.layout}")
        return 1
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"CELLS {flavour} {counts[flavour]} {100.0 * counts[flavour] / total:.1f}%")
    share = 100.0 * counts["SLVT"] / total
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.limit:
        print(f"FAIL vt_mix: SLVT share {share:.2f}% is above {args.limit:g}%")
        return 1
    print(f"PASS vt_mix: SLVT share {share:.2f}% of {total} cells, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
