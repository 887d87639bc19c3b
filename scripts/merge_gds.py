import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = [os.path.join(platform, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
# the reader looks for relative paths beside the DEF
lefs += [os.path.abspath(lef) for lef in os.environ.get("BLOCK_LEFS", "").split()]

# the layout from the DEF, with an empty cell for every library cell and block
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
design = layout.top_cell()

# the cells' own layouts fill the empty cells; a cell that one file has filled is skipped in later ones
for gds in os.environ["CELL_GDS"].split():
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(gds, options)

for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

empty = sorted({layout.cell(index).name for index in design.each_child_cell()
                if layout.cell(index).is_empty()})
if empty:
    print("no layout for " + ", ".join(empty))
    sys.exit(1)

# without the writer's clock in the library header, the same database gives the same bytes, so that a layout that
# sign-off has passed can be recognized again after a rebuild
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["GDS"], save)
print("%s: %d cells, top %s, %.2f x %.2f um" % (os.environ["GDS"], layout.cells(), design.name,
                                                 design.dbbox().width(), design.dbbox().height()))
