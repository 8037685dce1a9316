import sys

import pya

# Arguments come as -rd NAME=VALUE: def_file, tech_file, map_file, lef_files,
# gds_files (lists separated by spaces) and out_file.
lef_list = lef_files.split()
gds_list = gds_files.split()

# DEF WITH ITS LEF VIEWS
# The LEF files are named in full, because the technology file would look
# for them beside the DEF and silently drop the vias without them.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"GDS top cell {top.name}, {layout.cells()} cells from the DEF")

# The DEF's metal fill comes in a cell of its own, which is flattened into
# the top cell, as the fill of the GDS is.
fill_cell = layout.cell(f"{top.name}_DEF_FILL")
if fill_cell is not None:
    for instance in list(top.each_inst()):
        if instance.cell_index == fill_cell.cell_index():
            instance.flatten()
    layout.prune_cell(fill_cell.cell_index(), -1)

# CELL LAYOUTS
# Every cell that the DEF places takes its layout from the kit's GDS.
# The two SRAM layouts share sub-cells of the same names and content. A
# plain second read merges each into the first one's cell and doubles its
# shapes, so a cell that is already there is kept as it is.
library = pya.Layout()
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_list:
    library.read(path, library_options)

missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
print(f"GDS {replaced} cells replaced by their layouts")
if missing:
    print(f"GDS no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# ACTIVE AND POLY FILL
# The kit's patterns (Activ 3.4 um squares on a 5 um pitch, GatPoly 5 x 1.4 um
# bars on 10 x 2.5 um) go wherever no instance lies, 1.5 um clear of every
# cell and macro. The rows are full of filler cells, so this is the margin,
# the macro halos and the channels. The shapes go straight into the top cell.
dbu = layout.dbu
keep_out = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        continue
    keep_out.insert(instance.bbox())
keep_out.merge()
die = pya.Region(top.bbox())
open_area = die - keep_out.sized(int(round(1.5 / dbu)))


def fill_boxes(width, height, step_x, step_y, offset_x, offset_y, layer_number):
    layer = layout.layer(layer_number, 22)
    box = die.bbox()
    boxes = pya.Region()
    x = box.left + int(round(offset_x / dbu))
    while x + int(round(width / dbu)) <= box.right:
        y = box.bottom + int(round(offset_y / dbu))
        while y + int(round(height / dbu)) <= box.top:
            boxes.insert(pya.Box(x, y, x + int(round(width / dbu)), y + int(round(height / dbu))))
            y += int(round(step_y / dbu))
        x += int(round(step_x / dbu))
    kept = boxes.inside(open_area)
    top.shapes(layer).insert(kept)
    return kept.count(), kept.area() * dbu * dbu


activ_count, activ_area = fill_boxes(3.4, 3.4, 5.0, 5.0, 0.8, 2.5, 1)
poly_count, poly_area = fill_boxes(5.0, 1.4, 10.0, 2.5, 5.0, 1.0, 5)
die_area = die.area() * dbu * dbu
print(f"GDS activ fill {activ_count} shapes {100 * activ_area / die_area:.2f}% of the die, "
      f"poly fill {poly_count} shapes {100 * poly_area / die_area:.2f}%")

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"GDS wrote {out_file}")
