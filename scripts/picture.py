import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["LEFS"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_obstructions = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_via_geometry = False
# a routed picture also shows signal and supply wires
routed = os.environ.get("ROUTED") == "1"
config.produce_routing = routed
config.produce_special_routing = routed

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("WIDTH", "1600"))
box = view.active_cellview().layout().top_cell().dbbox()
height = max(120, int(width * box.height() / box.width()))
view.save_image(os.environ["PICTURE"], width, height)
