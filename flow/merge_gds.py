# GDS of a level: its DEF read over the kit's LEFs, with each cell's own GDS merged in
# klayout -zz -r flow/merge_gds.py -rd in_def=DEF -rd out_gds=GDS -rd platform_dir=DIR
#   -rd block_gds_files="GDS.." -rd block_lef_files="LEF.."
import os
import sys

import pya

kit = platform_dir
flavors = ["L", "SL"]

technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lefs += [os.path.join(kit, "lef", "fakeram7_64x256.lef")]
block_gds = block_gds_files.split()
lefs += block_lef_files.split()

# LEF paths are absolute, so that the vias come through wherever the DEF lies
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# Each cell's drawn layout replaces the abstract that the LEF gave it
sources = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]
sources += block_gds
drawn = set()
for path in sources:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or cell.name in drawn:
            continue
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)

# The queue RAM has no drawn layout in the kit. Its cell stays empty, for the memory's own GDS at
# assembly, rather than keep the LEF abstract's shapes: its M4 supply bars, 96 nm tall, break the
# deck's width rule M4.W.3 in every instance.
for cell in layout.each_cell():
    if cell.name.startswith("fakeram") and cell.name not in drawn:
        cell.clear()

# Every other cell must have a drawn layout
macros = set()
for path in lefs:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = sorted(name for name in placed & macros if name not in drawn and not name.startswith("fakeram"))
if missing:
    print("merge_gds: no drawn layout for " + ", ".join(missing[:20]))
    sys.exit(1)

layout.write(out_gds)
print(f"merge_gds: wrote {out_gds} with {len(drawn)} drawn cells")
