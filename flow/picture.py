# Witham-BTS layout picture
import pya

layout_file = globals()["layout"]
picture = globals()["picture"]
platform = globals()["platform"]

# Read a DEF with its LEFs, or a GDS
options = pya.LoadLayoutOptions()
if layout_file.endswith(".def"):
    options.lefdef_config.lef_files = globals()["lefs"].split()
    options.lefdef_config.map_file = platform + "/sg13g2.map"
    options.lefdef_config.produce_cell_outlines = True

# Draw every level at a fixed size
view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.load_layer_props(platform + "/sg13g2.lyp")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "-1")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2000, 1000)
print("picture: " + picture)
