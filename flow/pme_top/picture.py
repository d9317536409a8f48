import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["PICTURE_LEFS"].split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)

# the cells' own M1, one level down, fills the strips and channels, and the slices stay blank
view.clear_layers()
cells = pya.LayerPropertiesNode()
cells.source = "12/0@1"
cells.fill_color = 0x3050b0
cells.frame_color = 0x3050b0
cells.dither_pattern = 0
cells.lower_hier_level = 1
view.insert_layer(view.end_layers(), cells)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("guiding-shape-visible", "false")
view.max_hier()

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1400, 460)
