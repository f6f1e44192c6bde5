# Layout picture of a routed DEF (klayout -b -r flow/route_image.py -rd def_file=... -rd png=...):
# standard cells without filler and tap cells, the macros, the pins, and the
# signal routing of M5 to M7 drawn thin, so that the wiring over the core shows.
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")] + \
    [platform + "/lef/fakeram7_64x256.lef", platform + "/lef/fakeram_256x64.lef"]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (31/0)"
config.produce_labels = False
config.produce_lef_labels = False
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_pins = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cell_layer = layout.layer(106, 0)
die_layer = layout.layer(101, 0)
macro_layer = layout.layer(100, 0)
pin_layer = layout.layer(102, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        top.shapes(macro_layer).insert(instance.bbox())
    elif not name.startswith(("FILLER", "TAPCELL", "DECAP", "VIA")):
        top.shapes(cell_layer).insert(instance.bbox())
top.shapes(die_layer).insert(top.bbox())

wire_layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for metal in ("M5", "M6", "M7"):
        if info.name == metal or info.name.startswith(metal + "."):
            wire_layers.setdefault(metal, []).append(index)
    if info.name in ("M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"):
        for shape in top.shapes(index).each():
            top.shapes(pin_layer).insert(shape.bbox().enlarged(400, 400))
colors = {"M5": (103, 0xc0392b), "M6": (104, 0x27ae60), "M7": (105, 0x8e44ad)}
for metal, indexes in wire_layers.items():
    target = layout.layer(colors[metal][0], 0)
    for index in indexes:
        top.shapes(target).insert(top.shapes(index))
for instance in list(top.each_inst()):
    instance.delete()

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")


def show(layer, datatype, fill, frame, pattern):
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d" % (layer, datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)


show(101, 0, 0xffffff, 0x000000, 1)
show(106, 0, 0x9dbbd6, 0x9dbbd6, 0)
for metal in ("M5", "M6", "M7"):
    show(colors[metal][0], 0, colors[metal][1], colors[metal][1], 1)
show(100, 0, 0x5a5a5a, 0x202020, 0)
show(102, 0, 0xd62828, 0xd62828, 0)
view.max_hier_levels = 1
view.zoom_box(top.bbox().to_dtype(layout.dbu).enlarged(2, 2))
view.save_image(png, 1200, 800)
