import glob
import os

import klayout.db as db

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]
part_dir = os.environ["PART_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]
final_dir = os.path.join(build_dir, "final")
sram_master = "fakeregfile_32x46"
partitions = ["exu_thread", "exu_exec"] if level == "exu_top" else []

technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [
    os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform_dir, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform_dir, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform_dir, "lef", sram_master + ".lef"),
]
lef_files += [os.path.join(part_dir, part, "final", part + ".lef") for part in partitions]

# the reader looks for relative paths beside the def, so every path is made absolute
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(final_dir, level + ".def"), options)

# cell layouts take the place of the abstracts, partitions last
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
sources = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*L_220121a.gds")))
sources += [os.path.join(part_dir, part, "final", part + ".gds") for part in partitions]
drawn = set()
for source in sources:
    library = db.Layout()
    library.read(source)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(source, merge)
    print("merged", source)

# the register-file macro has no layout and stays an empty black box
sram = layout.cell(sram_master)
if sram is not None:
    sram.clear()
    print("empty", sram_master)

top = layout.cell(level)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# vias of the layout itself come from the technology, every other cell needs a drawn layout
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name not in drawn and name != sram_master and not name.startswith("VIA"):
        raise SystemExit("no layout for " + name)

# no time stamps, so that an unchanged layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(final_dir, level + ".gds"), save)
print("written", os.path.join(final_dir, level + ".gds"), "cells", top.child_cells())
