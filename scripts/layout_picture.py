# Layout picture of a placed or routed DEF
import os
import klayout.db as db
import klayout.lay as lay

definition = os.environ["PICTURE_DEF"]
picture = os.environ["PICTURE_PNG"]
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# Read the DEF with the kit's LEF views
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    sram + "/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_1P_256x16_c2_bm_bist.lef",
]
lefdef.macro_resolution_mode = 1
print("layout_picture: reading", definition)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier_levels = 1
view.add_missing_layers()
view.zoom_fit()

# Zoom to a window in microns, where one is given
window = os.environ.get("PICTURE_WINDOW_UM")
if window:
    x_low, y_low, x_high, y_high = (float(value) for value in window.split())
    view.zoom_box(db.DBox(x_low, y_low, x_high, y_high))

# Mark the cells whose names start with a given prefix
# Their outlines come from the DEF's placement and the LEF's sizes, and are
# drawn solid over the layout, which is dimmed.
prefixes = os.environ.get("PICTURE_MARK", "").split()
if prefixes:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    mark = layout.layer(db.LayerInfo(1000, 0, "marked cells"))
    sizes = {}
    for lef in lefdef.lef_files:
        master = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    marked = 0
    components = False
    with open(definition) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            if not components or len(words) < 3 or words[0] != "-" or "(" not in line:
                continue
            if words[2].startswith("sg13g2_fill") or not any(words[1].startswith(prefix) for prefix in prefixes):
                continue
            place = line.split("(")[1].split(")")[0].split()
            x, y = float(place[0]) / 1000, float(place[1]) / 1000
            width, height = sizes[words[2]]
            top.shapes(mark).insert(db.DBox(x, y, x + width, y + height))
            marked += 1
    print("layout_picture: marked", marked, "cells")
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        properties.transparent = True
        properties.dither_pattern = 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    properties = lay.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xd01010
    properties.frame_color = 0x600000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Write the picture
view.save_image(picture, 1200, 780)
print("layout_picture: wrote", picture)
