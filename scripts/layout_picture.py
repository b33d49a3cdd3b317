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

# Write the picture
view.save_image(picture, 1200, 780)
print("layout_picture: wrote", picture)
