# Layout picture of a placed DEF (klayout -b -r flow/image.py -rd def_file=... -rd png=...)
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
config.produce_labels = False
config.produce_lef_labels = False
config.cell_outline_layer = "OUTLINE (31/0)"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Die and macros on layers of their own, then one flat cell
outline_layer = layout.layer(31, 0)
die_layer = layout.layer(101, 0)
macro_layer = layout.layer(100, 0)
pin_layer = layout.layer(102, 0)
for layer in (layout.layer(18, 2), layout.layer(20, 2)):
    for shape in top.shapes(layer).each():
        top.shapes(pin_layer).insert(shape.bbox().enlarged(400, 400))
top.shapes(die_layer).insert(top.bbox_per_layer(outline_layer))
top.shapes(outline_layer).clear()
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        top.shapes(macro_layer).insert(instance.bbox())
top.flatten(True)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("inst-visible", "false")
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


# Later layers are drawn on top.
show(101, 0, 0xffffff, 0x000000, 1)
show(31, 0, 0x7fa7c9, 0x7fa7c9, 0)
show(32, 0, 0xf2c14e, 0xe0a000, 5)
show(100, 0, 0x5a5a5a, 0x202020, 0)
show(102, 0, 0xd62828, 0xd62828, 0)
view.max_hier_levels = 1
view.zoom_box(top.bbox().to_dtype(layout.dbu).enlarged(2, 2))
view.save_image(png, 800, 533)
