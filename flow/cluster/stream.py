import os
import re
import sys

import pya

# variables given with -rd: def_file, out, platform, lefs, core_gds
# full paths, since the reader looks for a relative one from the DEF's folder and drops it without an error
lef_files = [os.path.abspath(name) for name in lefs.split()]

technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config

# the LEF paths of the .lyt count from the DEF's folder: name them in full, or the vias are lost
config.lef_files = lef_files
config.read_lef_with_def = True

# cells and cores come from their GDS, so the DEF gives only empty cells to fill
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("read %s: top cell %s, %d cells" % (def_file, top.name, layout.cells()))

for vt in ("L", "R", "SL"):
    layout.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % vt)

# the core's own stream replaces the empty core cell; its copies of the standard cells are the same
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(core_gds, merge)

# each core's outline must start at its DEF location, in either orientation
sizes = {}
for lef in lef_files:
    name = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name == "mce_core":
                sizes[name] = (float(words[1]), float(words[3]))
if "mce_core" not in sizes:
    print("no size for mce_core in the LEF files")
    sys.exit(1)

units = 1000.0
places = set()
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        if len(words) >= 9 and words[0] == "-" and words[2] == "mce_core":
            places.add((round(float(words[6]) / units, 3), round(float(words[7]) / units, 3)))

width, height = sizes["mce_core"]
outline = pya.Box(0, 0, int(round(width / layout.dbu)), int(round(height / layout.dbu)))
found = set()
for inst in top.each_inst():
    if inst.cell.name != "mce_core":
        continue
    placed = outline.transformed(inst.trans)
    corner = (round(placed.left * layout.dbu, 3), round(placed.bottom * layout.dbu, 3))
    if corner not in places:
        print("mce_core copy at %.3f, %.3f um is at no DEF location" % corner)
        sys.exit(1)
    found.add(corner)
if found != places:
    print("mce_core copies missing from the stream at " + " ".join("%.3f,%.3f" % place for place in sorted(places - found)))
    sys.exit(1)
print("%d mce_core copies on their DEF locations" % len(found))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# only the SRAMs may stay empty: the platform has no layout for them
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.match(r"fakeram.*", cell.name):
        empty.append(cell.name)
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

layout.write(out)
print("wrote %s: %d cells" % (out, layout.cells()))
