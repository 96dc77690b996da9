# GDS stream-out
import os
import sys
import tkinter

import klayout.db as db

# Take the views from the flow settings
settings = tkinter.Tcl()
settings.eval("set ::env(PDK_ROOT) {%s}" % os.environ["PDK_ROOT"])
settings.eval("source flow/config.tcl")
out_dir = settings.getvar("out_dir")
top = settings.getvar("top")
kit = settings.getvar("kit")
lefs = [settings.getvar("tech_lef"), settings.getvar("cell_lef")] + list(settings.splitlist(settings.getvar("sram_lefs")))
masters = list(settings.splitlist(settings.getvar("sram_masters")))
cell_gds = [f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + [f"{kit}/sg13g2_sram/gds/{name}.gds" for name in masters]
layer_map = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
target = sys.argv[1] if len(sys.argv) > 1 else "build/views/fpe.gds"

# Read the routed design with the kit's layer map. LEF paths are absolute, because
# relative ones count from the DEF's folder and a miss drops the vias with only a warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_regions = False
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 2
layout = db.Layout()
print(f"gds: reading {out_dir}/final.def")
layout.read(f"{out_dir}/final.def", options)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"gds: FAIL, no top cell {top}")

# Check that every placed cell has its layout from the kit's GDS. Empty cells are allowed
# only where the memory GDS itself ships empty placeholder cells.
empty = []
for index in cell.called_cells():
    child = layout.cell(index)
    if child.is_ghost_cell() or (child.bbox().empty() and "_BITKIT_" not in child.name):
        empty.append(child.name)
if empty:
    sys.exit(f"gds: FAIL, {len(empty)} cells have no layout, for example {', '.join(sorted(empty)[:5])}")

# Check that the routing kept its vias, counted outside the kit's cells, and that every
# port has a label
via_layers = {19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4"}
for number, name in via_layers.items():
    index = layout.find_layer(number, 0)
    count = 0
    if index is not None:
        shapes = cell.begin_shapes_rec(index)
        shapes.unselect_cells("sg13g2_*")
        shapes.unselect_cells("RM_IHPSG13_*")
        count = db.Region(shapes).count()
    print(f"gds: {name} {count} cuts")
    if count == 0:
        sys.exit(f"gds: FAIL, no {name} cuts")
labels = set()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 25:
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
with open(f"{out_dir}/final.def") as handle:
    text = handle.read()
pins_section = text[text.index("\nPINS "):text.index("END PINS")]
ports = {line.split()[1] for line in pins_section.splitlines() if line.strip().startswith("- ")}
unlabelled = sorted(ports - labels)
print(f"gds: {len(ports)} ports, {len(ports) - len(unlabelled)} labelled")
if unlabelled:
    sys.exit(f"gds: FAIL, ports without a label: {', '.join(unlabelled[:5])}")

# Write the stream
os.makedirs(os.path.dirname(target), exist_ok=True)
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
cell.write(target, save)
print(f"gds: wrote {target}")
