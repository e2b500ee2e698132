# ============================================================================
# picture.py  PNG of the routed top level
# ============================================================================

import pya

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(lyp_file)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Die of about 2.5:1, drawn at that ratio
view.save_image_with_options(out_file, 2000, 800, 0, 0, 0, pya.DBox(), False)
