import re
import sys

import pya

# variables given with -rd: def_file, out, platform, lefs, core_gds
lef_files = lefs.split()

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

# the DEF reader placed each core as an empty cell, so a flipped core (FN) is mirrored about its origin and not
# about its outline: move each copy so that its outline starts at the DEF's location, as the LEF's size gives it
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
for name, (width, height) in sizes.items():
    outline = pya.Box(0, 0, int(round(width / layout.dbu)), int(round(height / layout.dbu)))
    for inst in list(top.each_inst()):
        if inst.cell.name != name:
            continue
        trans = inst.trans
        placed = outline.transformed(trans)
        shift = pya.Vector(trans.disp.x - placed.left, trans.disp.y - placed.bottom)
        if shift.x or shift.y:
            inst.trans = pya.Trans(shift) * trans
            print("moved %s copy by %.3f, %.3f um" % (name, shift.x * layout.dbu, shift.y * layout.dbu))
if "mce_core" not in sizes:
    print("no size for mce_core in the LEF files")
    sys.exit(1)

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
