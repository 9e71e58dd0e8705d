# klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd out=PNG [-rd wires=1]
# draws the cell and macro outlines of a placed or routed DEF, and with
# wires=1 the signal routing on M4 to M7 as well
import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "fakeregfile_64x64.lef"),
]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()

# outlines only, without labels
view.set_config("text-visible", "false")
# With wires, the filler cells' outlines would cover the core, so only
# the wires are drawn.
colours = {"OUTLINE": 0x3050a0}
patterns = {"OUTLINE": 3}
if globals().get("wires", "0") == "1":
    colours = {"M4": 0x40a040, "M5": 0xd09030, "M6": 0xa040c0, "M7": 0xd02020}
    patterns = {"M4": 1, "M5": 1, "M6": 1, "M7": 1}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0].split(".")[0]
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = patterns[name]
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(out, 800, 500)
