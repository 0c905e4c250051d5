#!/usr/bin/env python3
"""Breaks a placed DEF in three ways that the floorplan check must catch."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# an SRAM turned upside down, so that its pins leave the M4 tracks and face the wrong way
text, turned = re.subn(r"(- \S*u_hash_bank0\S* fakeram_256x64 \+ FIXED \( \d+ \d+ \) )(N|FN)", r"\1S", text, count=1)

# the clock pin moved to the north edge
text, moved = re.subn(r"(- clk \+ NET clk .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) )",
                      lambda m: f"{m.group(1)}100000 149760{m.group(4)}", text, count=1, flags=re.S)

# a flop put back to a plain one
text, plain = re.subn(r"(COMPONENTS \d+ ;.*?- \S+ )SDFHx1_ASAP7_75t_L", r"\1DFFHQNx1_ASAP7_75t_L", text, count=1, flags=re.S)

if not (turned and moved and plain):
    sys.exit(f"make_bad: could not break the layout (turned {turned}, moved {moved}, plain {plain})")
open(target, "w").write(text)
