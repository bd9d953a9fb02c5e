import re

import pya

# the finished DEF, with the platform's layer map; its masters come in as their LEF abstracts
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(routed, options)
top = layout.cell(design)

# each master of the LEF files is emptied and takes the layout of the cell of that name; the
# vias of the routing stay as the DEF drew them. A cell that two files hold (a standard cell
# inside a partition and at the top) is overwritten with the same content, never drawn twice.
# A memory has no layout and stays empty, as its black box
names = set()
for path in lefs.split():
    with open(path) as lef:
        names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
masters = [cell.name for cell in layout.each_cell() if cell.name in names]
for name in masters:
    layout.cell(name).clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cells.split():
    layout.read(path, merge)

# cells of the libraries that the design does not place
for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)

empty = [name for name in masters if layout.cell(name).is_empty()]
print(f"{len(masters)} masters, empty: {' '.join(empty) or 'none'}")
# no time stamps, so that the same layout always streams to the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds, save)
