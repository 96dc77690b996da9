# Layout picture
import sys
import tkinter

import klayout.db as db
import klayout.lay as lay

stage = sys.argv[1] if len(sys.argv) > 1 else "place"

# Take the views from the flow settings
settings = tkinter.Tcl()
settings.eval("set ::env(PDK_ROOT) {%s}" % __import__("os").environ["PDK_ROOT"])
settings.eval("source flow/config.tcl")
out_dir = settings.getvar("out_dir")
lefs = [settings.getvar("tech_lef"), settings.getvar("cell_lef")] + list(settings.splitlist(settings.getvar("sram_lefs")))

# Read the placed design
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_blockages = False
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_obstructions = False
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(f"{out_dir}/{stage}.def", options, True)
view.max_hier()
view.zoom_fit()

# Show cells, memories and the straps, and hide rows and tracks
for layer in view.each_layer():
    name = layer.source
    layer.visible = not any(word in name for word in ("ROW", "TRACK", "Metal1", "Metal2", "Metal3"))

# Save a small picture
box = view.active_cellview().cell.bbox()
width = 900
height = int(width * box.height() / box.width())
path = f"{out_dir}/reports/{stage}.png"
view.save_image(path, width, height)
print(f"layout_image: wrote {path}")
