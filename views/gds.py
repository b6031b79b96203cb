import sys
from pathlib import Path

import pya

# KLayout's -rd options define platform, macro, signoff_gds and gds_file.
PLATFORM = Path(platform)
SIGNOFF_GDS = Path(signoff_gds)
GDS_FILE = Path(gds_file)
MACRO = macro

# MACRO ABSTRACT
# The kit has only a LEF for the line buffer macro, so its cell carries the
# LEF's pins, labels and obstructions. Obstructions go on datatype 4, the
# kit's blockage purpose.
technology = pya.Technology()
technology.load(str(PLATFORM / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef")]
lefdef.produce_obstructions = True
lefdef.obstructions_suffix = ".OBS"
lefdef.obstructions_datatype = 4

abstract = pya.Layout()
abstract.read(str(PLATFORM / "lef" / f"{MACRO}.lef"), options)
source = abstract.cell(MACRO)

# FINAL LAYOUT
layout = pya.Layout()
layout.read(str(SIGNOFF_GDS))
target = layout.cell(MACRO)
if target is None or source is None:
    print(f"{MACRO} is missing from the layout or from its LEF", file=sys.stderr)
    sys.exit(1)
if not target.bbox().empty():
    print(f"{MACRO} already has shapes in {SIGNOFF_GDS}", file=sys.stderr)
    sys.exit(1)
if abstract.dbu != layout.dbu:
    print(f"database units differ: LEF {abstract.dbu}, GDS {layout.dbu}", file=sys.stderr)
    sys.exit(1)

for index in abstract.layer_indexes():
    info = abstract.get_info(index)
    target.shapes(layout.layer(info.layer, info.datatype)).insert(source.shapes(index))

layout.write(str(GDS_FILE))
shapes = sum(target.shapes(index).size() for index in layout.layer_indexes())
print(f"wrote {GDS_FILE}: top {layout.top_cell().name}, {shapes} shapes in {MACRO}")
