import glob
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = f"{kit}/libs.ref/sg13g2_stdcell"
srams = f"{kit}/libs.ref/sg13g2_sram"

# the DEF over empty cells of the LEF macros
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
lefdef.lef_files = [f"{cells}/lef/sg13g2_tech.lef", f"{cells}/lef/sg13g2_stdcell.lef"] + \
    sorted(glob.glob(f"{srams}/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef"))
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)

# the kit's layouts fill those cells by name
for path in [f"{cells}/gds/sg13g2_stdcell.gds"] + sorted(glob.glob(f"{srams}/gds/RM_IHPSG13_1P_*_c2_bm_bist.gds")):
    layout.read(path)

top = layout.cell(top_cell)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
missing = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
if missing:
    raise SystemExit(f"no layout for {', '.join(sorted(missing))}")
layout.write(gds_file)
