import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % tags[vt] for vt in os.environ["FLOW_VT"].split()]
lefs.append(platform + "/lef/fakeram7_128x64.lef")
cell_gds = [platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % tags[vt] for vt in os.environ["FLOW_VT"].split()]

# the kit's layer map from its KLayout technology, with the LEF paths given in full
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells named FOREIGN in the LEF are empty until their GDS is read over them
for gds in cell_gds:
    layout.read(gds)

# the SRAM has no layout in the kit, so it stays an empty cell, a black box for the decks
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty())
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    sys.exit("cells without layout: " + " ".join(missing[:20]))
print("cells without layout, allowed:", " ".join(empty))

top.write(gds_file)
print("wrote", gds_file)
