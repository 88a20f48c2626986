import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
]

# LOAD
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/{name}" for name in lefs]
config.produce_cell_outlines = True
# The kit's cells name a FOREIGN view, so LEF geometry must be asked for.
config.macro_resolution_mode = 1
options.lefdef_config = config
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# MACROS AND CELLS
# Outlines of macros and of standard cells go to their own layers, so each gets its own fill.
macro_layer = layout.layer(200, 0)
cell_layer = layout.layer(201, 0)
die_layer = layout.layer(202, 0)
outline = layout.find_layer("OUTLINE")
if outline is not None:
    top.shapes(die_layer).insert(top.shapes(outline))
for instance in top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    if name.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
    elif not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        top.shapes(cell_layer).insert(box)


def show(layer, fill, frame, pattern=0, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer.layer}/{layer.datatype}@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# STYLE
view.clear_layers()
show(pya.LayerInfo(201, 0), 0x7fa7d9, 0x7fa7d9)
show(pya.LayerInfo(200, 0), 0x5a5a6e, 0x202030, 0, 2)
for name, color in (("M4", 0xc0392b), ("M5", 0xd98c3f), ("M6", 0x3fa36b)):
    found = layout.find_layer(f"{name}.PIN")
    if found is not None:
        show(layout.get_info(found), color, color)
show(pya.LayerInfo(202, 0), 0xffffff, 0x000000, 1, 2)

# Only the top level is drawn, so the macros' own pins and the cells' insides stay hidden.
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
