# ============================================================================
# layout_image.py  PNG of a DEF with its LEF views, for klayout -zz
# ============================================================================

import os

import pya

lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs

view = pya.LayoutView()
view.load_layout(os.environ["SVW_IMAGE_DEF"], options, True)
view.max_hier()

# The M9 straps and the via stacks hide the cells underneath
for layer in view.each_layer():
    if layer.source_name in ("M8", "M9", "V8", "V7", "V6", "V5", "V4", "V3", "V2"):
        layer.visible = False

view.save_image(os.environ["SVW_IMAGE_PNG"], 1200, 1140)
