import filecmp
import os
import re
import sys
import klayout.db as db

def_path, gds_path, top_name = sys.argv[1:4]
extra_lefs = [name for name in sys.argv[4:] if name.endswith(".lef")]
extra_gds = [name for name in sys.argv[4:] if name.endswith(".gds")]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_tags = ["L", "R", "SL"]

# TECHNOLOGY
# The kit's layer map comes from its KLayout technology. Its LEF path is
# relative to the DEF's folder, so the LEFs are given here with full paths;
# otherwise the signal vias are lost with only a warning.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
    + [os.path.abspath(name) for name in extra_lefs])
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in vt_tags]

# DEF, THEN CELL LAYOUTS
# The LEF abstracts are emptied and filled again from the cells' GDS.
layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds:
    layout.read(name)

# A hardened block's GDS holds its own copies of the kit's cells and vias.
# Read over the emptied abstract, each same-named cell takes the block's
# copy, because adding to it would draw every kit cell twice.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for name in extra_gds:
    layout.read(os.path.abspath(name), block_options)

stream = db.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# CHECKS
# A cell without layout is an error unless GDS_ALLOW_EMPTY names it (SRAM
# stubs that ship a LEF only).
errors = 0
allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed and re.match(allowed, cell.name):
            print(f"empty cell {cell.name} allowed by GDS_ALLOW_EMPTY")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

vias = 0
for via_layer in (25, 35, 45, 55):
    index = stream.find_layer(via_layer, 0)
    if index is not None:
        iterator = stream.begin_shapes(top, index)
        while not iterator.at_end():
            vias += 1
            iterator.next()
print(f"via shapes V2 to V5: {vias}")
if vias == 0:
    print("ERROR the stream holds no signal vias")
    errors += 1

if errors:
    sys.exit(f"{errors} errors, {gds_path} not written")

# WRITE
# GDS headers carry the time of writing unless told not to. Without them, one
# database always streams to the same bytes, and a file that comes out equal
# is left as it was.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
stream.write(gds_path + ".new", save_options)
if os.path.exists(gds_path) and filecmp.cmp(gds_path + ".new", gds_path, shallow=False):
    os.remove(gds_path + ".new")
    print(f"{gds_path} unchanged")
else:
    os.replace(gds_path + ".new", gds_path)
    print(f"wrote {gds_path}")
