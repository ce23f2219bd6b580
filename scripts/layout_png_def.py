# picture of a routed DEF for the run records, for a run without a final GDS
#   openroad: read_db ODB; write_def DEF
#   $PYTHON_EXE scripts/layout_png_def.py DEF PNG PIXELS
# The platform's and the kit's LEF give the cells and macros as abstracts.
import os
import sys
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + \
                   [os.path.join(kit, name + ".lef") for name in
                    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_labels = False
config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
pixels = int(sys.argv[3])
view.save_image(sys.argv[2], pixels, pixels)
