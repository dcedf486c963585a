# Merge the final DEF with the cell layouts into one GDS (klayout -zz -r)

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_out = os.environ["GDS"]
top = os.environ.get("TOP", "taranaki_ztm")

# read the DEF with the kit's layer map and the LEFs by full path, since
# the technology's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeram7_64x256.lef")]
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
print(f"merge_gds: read {def_file}, {layout.cells()} cells", flush=True)

# fill the cells from the kit's layouts; the fake macros have none and keep
# their LEF outline and pins
for flavour in ("L", "R", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
    layout.read(path)
    print(f"merge_gds: merged {os.path.basename(path)}", flush=True)

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram7_")]
if empty:
    print(f"merge_gds: FAIL {len(empty)} cells have no layout, such as {empty[0]}", flush=True)
    sys.exit(1)

# keep only the top and what it uses
top_cell = layout.cell(top)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.delete()
layout.write(gds_out)
print(f"merge_gds: wrote {gds_out}", flush=True)
