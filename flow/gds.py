import sys

import pya


def words(name):
    return globals()[name].split()


# READ THE DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = words("lef_files")
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
via_prefix = config.via_cellname_prefix
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
via_cells = {cell.name for cell in layout.each_cell() if cell.name.startswith(via_prefix)}

# CELL LAYOUTS
libraries = []
sources = {}
for path in words("cell_gds"):
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.top_cells():
        sources[cell.name] = cell

replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name in via_cells:
        continue
    source = sources.get(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    print(f"gds: no layout for {len(missing)} cells, first {sorted(missing)[0]}")
    sys.exit(1)

# WRITE
layout.write(gds_file)
instances = sum(1 for _ in top.each_inst())
print(f"gds: {top.name} with {instances} instances of {replaced} cells, {len(via_cells)} vias, written to {gds_file}")
