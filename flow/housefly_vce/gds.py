# GDS of the routed housefly_vce, with the layouts of its cells, staging
# macros and partitions merged in
#
# klayout -b -r flow/housefly_vce/gds.py -rd routed=DEF -rd lefs="LEF .." \
#   -rd layouts="GDS .." -rd tech=LYT -rd layer_map=MAP -rd out=GDS

import pya

lefs = lefs.split()
layouts = layouts.split()

# Routed design
# Every macro of the DEF, standard cells and partitions alike, comes in as an
# empty placeholder, which the layouts below fill.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = layer_map
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()

# Cell layouts
# A cell that already has a layout keeps it: the partition's GDS carries its
# own copies of the standard cells and of the vias that the top shares with
# it, whose generated names fix their shapes.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layouts:
    layout.read(path, merge)

# The libraries' unused cells come in as further top cells and go again.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError("no layout for " + ", ".join(sorted(missing)))
if len(layout.top_cells()) != 1:
    raise RuntimeError("top cells: " + ", ".join(cell.name for cell in layout.top_cells()))

# No dates in the file, so that a rebuild of the same layout gives the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out, save)
print("wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
