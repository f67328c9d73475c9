# ------------------------------------------------------------------
# layout_image.py -- PNG of a stage's DEF through KLayout
# ------------------------------------------------------------------
import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
]

# Placed cells, macros with their names, supply straps and pins
STYLES = {
    "CELLS": ("#606060", 0),
    "MACROS": ("#3060d0", 0),
    "LABELS": ("#ffffff", 0),
    "M7.SPNET": ("#d0a020", 1),
    "M4.PIN": ("#ffffff", 0),
    "M5.PIN": ("#ffffff", 0),
    "M7.PIN": ("#d0a020", 1),
}


def read_def(def_path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, name) for name in LEF_FILES]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = "NAME"
    config.produce_routing = False
    config.produce_via_geometry = False
    config.special_routing_suffix = ".SPNET"
    config.pins_suffix = ".PIN"
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def picture(layout):
    """A flat copy with cell and macro outlines, straps and pins only."""
    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(layout.top_cell().name)
    cells = result.layer(db.LayerInfo(100, 0, "CELLS"))
    macros = result.layer(db.LayerInfo(101, 0, "MACROS"))
    labels = result.layer(db.LayerInfo(102, 0, "LABELS"))
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        box = instance.bbox()
        if name.startswith("VIA") or box.empty():
            continue
        if name.startswith("fakeram"):
            top.shapes(macros).insert(box)
            label = str(instance.property("NAME") or name).replace(".u_macro", "")
            text = db.Text(label, db.Trans(db.Trans.R90, box.center()))
            text.size = int(1.2 / layout.dbu)
            text.halign = db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            top.shapes(labels).insert(text)
        else:
            top.shapes(cells).insert(box)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in STYLES:
            target = result.layer(info)
            top.shapes(target).insert(layout.top_cell().shapes(index))
    return result


def main(def_path, png_path, width=1600):
    layout = picture(read_def(def_path))
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("text-color", "#ffffff")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "1.6")
    view.show_layout(layout, True)
    view.add_missing_layers()
    view.max_hier()

    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        style = STYLES.get(info.name if info else "")
        node.visible = style is not None
        if style:
            node.fill_color = int(style[0][1:], 16)
            node.frame_color = int(style[0][1:], 16)
            node.dither_pattern = style[1]
        view.set_layer_properties(properties, node)
        properties.next()

    die = layout.top_cell().bbox()
    height = int(width * die.height() / die.width()) + 40
    view.resize(width, height)
    view.zoom_fit()
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
