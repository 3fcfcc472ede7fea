# ----------------------------------------------------------------------
# gds.py  GDS of the amo block from its DEF and the kit's cells
# ----------------------------------------------------------------------

import sys

import klayout.db as db

# Run as: klayout -zz -r flow/gds.py -rd tech=LYT -rd def_file=DEF -rd lefs="A B"
#         -rd layouts="A B" -rd empty=MASTER -rd gds=OUT
lef_files = lefs.split()
layout_files = layouts.split()

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = layout_files
lefdef.paths_relative_to_cwd = True

# Cells take their drawing from the kit's GDS, never from their LEF abstract. The SRAM
# macro has no drawing in the kit, so its cell stays empty and is read as a black box.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_leaf() and cell.is_empty()
           and cell.name != empty and not cell.name.startswith("VIA")]
if missing:
    sys.exit(f"gds.py: no drawing for {len(missing)} cells, first {missing[0]}")

# The kit's layer map puts the ports on the pin datatype (251), which the rule deck
# does not read as metal. The port shapes are copied to the drawing datatype (0), so
# that the wires end on metal in the deck's view too.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawing = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawing).insert(shape)
            copied += 1

layout.write(gds)
print(f"gds.py: wrote {gds}, top {top.name}, {layout.cells()} cells, {copied} port shapes on the drawing datatype")
