#!/usr/bin/env python3
"""Breaks a placed cluster DEF in four ways that the cluster's floorplan check must catch (faults.txt)."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_y = max(int(y) for y in re.findall(r"\( -?\d+ (-?\d+) \)", re.search(r"^DIEAREA.*$", text, re.M).group(0)))


def core_at(name):
    found = re.search(rf"^\s*- (\S*\b{name}) mce_core \+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if not found:
        sys.exit(f"make_bad: no {name} in {source}")
    return found


# the east core of pair 2 turned from MY to R0
found = core_at("u_core5")
text = text.replace(found.group(0), found.group(0)[:-len(found.group(5))] + "N", 1)

# pair 1 lowered by two grid steps, which widens the channel above it to 10.944 um
for name in ("u_core2", "u_core3"):
    found = core_at(name)
    lowered = int(found.group(4)) - round(1.152 * units)
    text = text.replace(found.group(0), f"{found.group(0).split('(')[0]}( {found.group(3)} {lowered} ) {found.group(5)}", 1)

# a publisher pin moved from the south edge to the north edge
text, moved = re.subn(r"(- book_valid \+ NET .*?\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ (\d+) \)\s+\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)",
                      lambda m: f"{m.group(1)}{m.group(3)} {die_y - int(m.group(2))}", text, count=1, flags=re.S)

# a row in the channel under pair 2, west of the spine
y = int(core_at("u_core4").group(4)) - round(5.4 * units)
text, added = re.subn(r"^(ROW .*\n)(?!ROW)", rf"\1ROW ROW_CHANNEL asap7sc7p5t 0 {y} N DO 100 BY 1 STEP {round(0.054 * units)} 0 ;\n",
                      text, count=1, flags=re.M)

if not (moved and added):
    sys.exit(f"make_bad: could not break the layout (pin moved {moved}, row added {added})")
open(target, "w").write(text)
