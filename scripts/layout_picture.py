# Layout picture for the run records:
#   klayout -zz -rd layout_def=X.def -rd lef=SRAM.lef -rd out=X.png -rd width=1600 -r scripts/layout_picture.py
# Cells show as their frames, and the supply grid is left out.
import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                                   os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"), lef]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.load_layer_props(os.path.join(platform, "sky130hd.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()

# The picture's height follows the die
cell = view.active_cellview().cell
box = cell.dbbox()
picture_width = int(width)
picture_height = max(100, int(picture_width * box.height() / box.width()))
view.save_image(out, picture_width, picture_height)
