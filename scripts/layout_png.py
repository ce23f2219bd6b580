# picture of a routed GDS for the run records, drawn by KLayout without a display
#   $PYTHON_EXE scripts/layout_png.py GDS PNG PIXELS LAYER_PROPERTIES
import sys
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
pixels = int(sys.argv[3])

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(sys.argv[4])
view.max_hier()
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, pixels, pixels)
