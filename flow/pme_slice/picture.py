import os
import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE"
routed = os.environ.get("PICTURE_ROUTED") == "1"
config.produce_regular_routing = routed
config.produce_via_geometry = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_obstructions = False
config.produce_blockages = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()

# cell and macro outlines over the M5 straps, and the signal wires of a routed slice
colours = {"OUTLINE": 0x4060c0, "M5": 0xd04040}
if routed:
    colours.update({"M2": 0x60b060, "M3": 0xc0a040, "M4": 0xa060c0})
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name
    if name not in colours:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 1 if name == "OUTLINE" else 5
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 820)
