"""GDS merge: the routed DEF with the cells' own layouts, streamed with the platform's layer map."""

import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ("R", "L", "SL")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lef_files += [os.path.join(platform, "lef", "fakeram_256x128.lef")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]

# Read the DEF with the layer map of the platform's technology. The LEF paths
# are absolute, because relative ones would count from the DEF's folder.
print(f"gds: reading {def_path}")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# The SRAM macros have no layout in the kit. Their cells stay empty, as in
# the stock flow, so that the checks take them as black boxes drawn from
# their LEF pins; the LEF pin shapes in the GDS put the abstract's own 24 nm
# gaps between its pins and its M4 supply straps (M4.S.2) into the top
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {top.child_instances()} instances, dbu {layout.dbu}")

# Replace each cell's abstract with its layout from the kit, keeping the cells
# as instances
replaced = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: {path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
    for source in library.each_cell():
        if source.name in replaced or not layout.has_cell(source.name):
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)
    print(f"gds: {path}: {len(replaced)} cells replaced so far")

# Stop on a standard cell that has no layout
missing = sorted(cell.name for cell in layout.each_cell() if "_ASAP7_75t_" in cell.name and cell.name not in replaced)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

layout.write(gds_path)
print(f"gds: wrote {gds_path}")
