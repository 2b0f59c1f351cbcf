import os
import sys

import pya

# KLayout passes -rd values as globals
variables = {name: globals().get(name) for name in ("def_file", "lefs", "gds_files", "layer_map", "top", "output")}
missing = [name for name, value in variables.items() if not value]
if missing:
    sys.exit(f"gds: missing {', '.join(missing)}")

# routed layout from the DEF, with the LEF views for the cells
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.abspath(layer_map)
config.read_lef_with_def = False
config.produce_net_names = True
config.produce_inst_names = True
config.produce_cell_outlines = False
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_labels = True
config.produce_lef_labels = True
config.produce_fills = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001
layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"gds: {def_file} has no cell {top}")

# Every cell but the design takes its drawn layout from the kit's GDS, in place of the LEF abstract.
wanted = {cell.name for cell in layout.each_cell() if cell.cell_index() != design.cell_index()}
wanted = {name for name in wanted if not name.startswith("VIA_")}
found = set()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        if source.name in wanted and source.name not in found:
            target = layout.cell(source.name)
            target.clear()
            target.copy_tree(source)
            found.add(source.name)

absent = sorted(wanted - found)
if absent:
    sys.exit(f"gds: no drawn layout for {len(absent)} cells, such as {', '.join(absent[:5])}")

# drop cells that only the library brought in and nothing uses
layout.cleanup([design.cell_index()])
design.write(output)
print(f"gds: {output} with {len(found)} cells drawn from the kit")
