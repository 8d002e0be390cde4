import re

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.called_cells()}

for gds in gds_files.split():
    layout.read(gds)

for cell in [cell for cell in layout.top_cells() if cell.name != top.name]:
    cell.prune_cell()

# cells without a layout of their own; a memory with no GDS stays a named black box
empty = sorted(name for name in placed if layout.cell(name).is_empty() or layout.cell(name).is_ghost_cell())
allowed = [name for name in empty if allow_empty and re.fullmatch(allow_empty, name)]
missing = [name for name in empty if name not in allowed]
if missing:
    raise RuntimeError("no layout for " + " ".join(missing))
for name in allowed:
    print("merge_gds: %s has no layout and stays empty" % name)

# no time stamps, so that the same layout streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print("merge_gds: %s, %d cells" % (out_file, len(placed)))
