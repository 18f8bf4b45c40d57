# usage: klayout -zz -r flow/gds.py -rd routed=ROUTED.def -rd out=OUT.gds -rd top=NAME -rd lefs="..." -rd gds="..."
#        -rd map=LAYER.map
import sys

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# LEF paths are given whole, since the technology file would look for them beside the DEF and drop the vias
config.lef_files = lefs.split()
config.map_file = map
config.read_lef_with_def = False
config.produce_lef_pins = True
config.produce_pins = True
config.produce_labels = True
config.produce_lef_labels = True

layout = pya.Layout()
layout.read(routed, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# cell abstracts give way to their drawn layout
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# only what the design instantiates is kept
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(design)

# every cell that the DEF places needs its layout; cells inside the SRAMs are the kit's own
errors = 0
placed = result.cell(top)
for index in placed.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1

result.write(out)
print(f"gds: {out}, {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
