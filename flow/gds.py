"""Stream the routed reims_tts DEF to GDS with the kit's cell, pad, bond pad and SRAM layouts."""

import os
import pathlib
import sys

import pya

# Inputs come as KLayout -rd variables
def_file = globals().get("def_file")
gds_file = globals().get("gds_file")
seal_file = globals().get("seal_file")
if not def_file or not gds_file:
    print("gds: def_file and gds_file must be given with -rd")
    sys.exit(1)

platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"

lef_files = [
    platform / "lef" / "sg13g2_tech.lef",
    platform / "lef" / "sg13g2_stdcell.lef",
    platform / "lef" / "sg13g2_io.lef",
    platform / "lef" / "bondpad_70x70.lef",
    kit / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    platform / "lef" / "RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]
cell_layouts = [
    kit / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds",
    kit / "sg13g2_io" / "gds" / "sg13g2_io.gds",
    platform / "gds" / "bondpad_70x70.gds",
    kit / "sg13g2_sram" / "gds" / "RM_IHPSG13_1P_512x32_c2_bm_bist.gds",
    kit / "sg13g2_sram" / "gds" / "RM_IHPSG13_1P_512x64_c2_bm_bist.gds",
]
for path in lef_files + cell_layouts:
    if not path.is_file():
        print(f"gds: {path} is missing")
        sys.exit(1)

# DEF with the platform's layer map
technology = pya.Technology()
technology.load(str(platform / "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [str(path) for path in lef_files]
options.lefdef_config.map_file = str(platform / "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Each cell's abstract gives way to its layout from the kit. The vias
# that the DEF reader made stay as they are.
library = pya.Layout()
for path in cell_layouts:
    library.read(str(path))
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Seal ring at the die's origin
if seal_file:
    seal = pya.Layout()
    seal.read(seal_file)
    seal_top = seal.top_cell()
    ring = layout.create_cell("sealring")
    ring.copy_tree(seal_top)
    top.insert(pya.CellInstArray(ring.cell_index(), pya.Trans()))

pathlib.Path(gds_file).parent.mkdir(parents=True, exist_ok=True)
layout.write(gds_file)
print(f"gds: wrote {gds_file} with {layout.cells()} cells")
