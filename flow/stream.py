# GDS of the finished block: the DEF's wiring with the kit's cell layouts merged in
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = [os.path.join(platform, "gds", name) for name in
            ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(input_def, options)
top = layout.top_cell()

# The kit's cell layouts replace the abstracts that the DEF reader made from the LEF.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# The register-file macros have no layout in the kit, so they stay empty boxes.
used = set(instance.cell.name for instance in top.each_inst())
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.is_empty() and cell.name in used and not cell.name.startswith("fakeregfile"))
if missing:
    print("cells without layout: " + " ".join(missing[:20]))
    sys.exit(1)

layout.write(output_gds)
print("wrote " + output_gds)
