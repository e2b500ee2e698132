# ============================================================================
# stream.py  GDS of a routed block, checked against its database
# ============================================================================

import sys

import pya

# The manifest from the final stage: die, LEF and GDS views, instances
die = None
lef_files = []
gds_files = []
wanted = {}
with open(manifest_file) as handle:
    for line in handle:
        key, *values = line.split()
        if key == "die":
            die = values
        elif key == "lef":
            lef_files.append(values[0])
        elif key == "gds":
            gds_files.append(values[0])
        elif key == "cell":
            wanted[values[0]] = int(values[1])

# Reader settings of the platform, with absolute LEF and map paths so that
# the vias resolve wherever the DEF lies
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = map_file
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell views from the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))
top_cell = output.cell(top)

# Checks against the database: every master placed in the block has a
# layout, the instances per master agree and the outline is the die. Cells
# inside the kit's SRAM layouts may be empty by design.
faults = []
for index in top_cell.each_child_cell():
    cell = output.cell(index)
    if cell.is_empty():
        faults.append(f"cell {cell.name} has no layout")

found = {}
for instance in top_cell.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA_"):
        found[name] = found.get(name, 0) + instance.cell_inst.size()
for master in sorted(set(wanted) | set(found)):
    if wanted.get(master, 0) != found.get(master, 0):
        faults.append(f"{master}: {found.get(master, 0)} in the GDS, {wanted.get(master, 0)} in the database")

scale = output.dbu * float(die[4])
box = top_cell.bbox()
outline = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
if outline != [int(value) for value in die[:4]]:
    faults.append(f"outline {outline} is not the die {die[:4]}")

for fault in faults:
    print(f"Error: {fault}")
if faults:
    sys.exit(1)

output.write(out_file)
print(f"{out_file}: {sum(found.values())} instances of {len(found)} masters, outline {box}")
