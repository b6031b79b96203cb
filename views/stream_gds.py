import sys
from pathlib import Path

import pya

# KLayout's -rd options define platform, macro, def_file and gds_file.
PLATFORM = Path(platform)
DEF_FILE = Path(def_file)
GDS_FILE = Path(gds_file)
MACRO = macro

# LAYER MAP AND VIEWS
# The technology's own LEF list counts from the DEF's folder, so every LEF is
# named here with its full path instead.
technology = pya.Technology()
technology.load(str(PLATFORM / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_dir = PLATFORM / "lef"
lefdef.lef_files = [str(lef_dir / name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{MACRO}.lef",
)]
lefdef.read_lef_with_def = False
gds_dir = PLATFORM / "gds"
lefdef.macro_layout_files = [str(gds_dir / f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL")]

layout = pya.Layout()
layout.read(str(DEF_FILE), options)
top = layout.top_cell()

# MACROS
# The line buffer macro has no layout in the kit. It stays an empty cell,
# which sign-off takes as a black box with the pins of its LEF.
macro = layout.cell(MACRO)
if macro is not None:
    macro.clear()

# CELL CHECK
# Every standard cell must come from the kit's GDS and not from its LEF,
# which draws no n-well.
well = layout.find_layer(1, 0)
from_lef = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name == MACRO or cell.name.startswith("VIA"):
        continue
    if well is None or cell.bbox_per_layer(well).empty():
        from_lef.append(cell.name)
if from_lef:
    # KLayout ends with status 0 on sys.exit with a message, so the status is given apart.
    print(f"cells without their kit layout: {', '.join(sorted(from_lef)[:10])}", file=sys.stderr)
    sys.exit(1)

layout.write(str(GDS_FILE))
print(f"wrote {GDS_FILE}: top {top.name}, {len(list(top.each_inst()))} instances")
