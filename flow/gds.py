import os
import re
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]

technology = pya.Technology()
technology_file = os.path.join(kit, "KLayout", "asap7.lyt")
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(kit, "lef", name)
    for name in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
] + [os.path.join(kit, "lef", macro + ".lef") for macro in macros]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cell views come from the kit's GDS, and the macros stay black boxes
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]:
    layout.read(os.path.join(kit, "gds", name))

missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.name not in macros and cell.cell_index() != top.cell_index()]
if missing:
    print("gds: cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# The block's pins come on the pin datatype alone, so they are copied to the
# drawing datatype to count as metal where the wires above land on them.
copied = 0
pin_datatype = wire_datatype = None
for entry in re.findall(r"'M\d+(\.PIN)? : (\d+)/(\d+)'", open(technology_file).read()):
    pin, number, datatype = entry
    if pin:
        pin_datatype = int(datatype)
    else:
        wire_datatype = int(datatype)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    shapes = top.shapes(index)
    top.shapes(layout.layer(info.layer, wire_datatype)).insert(shapes)
    copied += shapes.size()

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out_file)
print(f"gds: {out_file}, {copied} pin shapes copied from datatype {pin_datatype} to {wire_datatype}")

# hand-off copy, whose top cell takes the cell's name
top.name = cell_name
layout.write(cell_file)
print(f"gds: {cell_file}, top cell {cell_name}")
