# ============================================================================
# eco_picture.py  PNG of the patched partition with the ECO cells marked
# ============================================================================

import re

import pya

# Cell sizes from the kit's LEF, in microns
sizes = {}
with open(lef_file) as handle:
    macro = None
    for line in handle:
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# The ECO's own cells from the DEF, fill left out
cells = []
pattern = re.compile(r"^\s*-\s+(eco_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = 1000.0
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = pattern.match(line)
        if found and not found.group(1).startswith("eco_fill_"):
            cells.append((found.group(2), int(found.group(3)) / units, int(found.group(4)) / units))
if not cells:
    raise RuntimeError("no ECO cell found in " + def_file)

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

# Each ECO cell as a red square of at least 6 um, so that it shows at this
# scale
marker = layout.layer(250, 0)
scale = 1.0 / layout.dbu
for master, x, y in cells:
    width, height = sizes[master]
    cx, cy = x + width / 2, y + height / 2
    half = max(3.0, width / 2)
    top.shapes(marker).insert(pya.Box(int((cx - half) * scale), int((cy - half) * scale),
                                      int((cx + half) * scale), int((cy + half) * scale)))

marked = out_file + ".gds"
layout.write(marked)

# The released layout in grey, under the ECO's cells in red
view = pya.LayoutView()
view.load_layout(marked, 0)
view.load_layer_props(lyp_file)
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    node.fill_color = 0xc8c8c8
    node.frame_color = 0xb4b4b4
    node.visible = node.source_layer in (1, 8, 126) or node.source.startswith("1/0") or node.source.startswith("8/0")
    view.set_layer_properties(layers, node)
    layers.next()
properties = pya.LayerPropertiesNode()
properties.source = "250/0@1"
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image_with_options(out_file, 760, 1035, 0, 0, 0, pya.DBox(), False)
print("%s: %d ECO cells marked" % (out_file, len(cells)))
