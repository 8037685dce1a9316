import sys

import pya

# Run by klayout -zz with -rd gds_file, top, layer_file and out_file.
BLOCK = "porrima"
FILL = 22
BLOCK_LAYERS = {(126, 0), (126, 2), (189, 4)} | {(number, 2) for number in (8, 10, 30, 50, 67)}
WIDTH_PX = 1200
MARGIN_UM = 60.0


def fail(message):
    print(f"FAIL trial-picture: {message}")
    sys.exit(1)


source = pya.Layout()
try:
    source.read(gds_file)
except RuntimeError as error:
    fail(f"can't read {gds_file}: {error}")
trial = source.cell(top)
block = source.cell(BLOCK)
if trial is None or block is None:
    fail(f"{gds_file} lacks {top if trial is None else BLOCK}")
placements = [instance for instance in trial.each_inst() if instance.cell_index == block.cell_index()]
if len(placements) != 1:
    fail(f"{top} places {BLOCK} {len(placements)} times, not once")
placement = placements[0]

# PICTURE LAYOUT
# The top's own shapes, flattened and without fill, and of the block only
# its pins, TopMetal1 straps and outline, so that neither the fill nor the
# block's wiring hides the top's.
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top)
for index in source.layer_indexes():
    info = source.get_info(index)
    key = (info.layer, info.datatype)
    target = picture.layer(info)
    if info.datatype != FILL:
        shapes = pya.RecursiveShapeIterator(source, trial, index)
        shapes.unselect_cells(BLOCK)
        while not shapes.at_end():
            canvas.shapes(target).insert(shapes.shape(), shapes.trans())
            shapes.next()
    if key in BLOCK_LAYERS:
        for shape in block.shapes(index).each():
            canvas.shapes(target).insert(shape, placement.cplx_trans)
outline = picture.layer(189, 4)
canvas.shapes(outline).insert(placement.bbox())

# WEST END
# From the die's west edge to a little past the first TopVia2 array
die = trial.dbbox()
vias = pya.Region(canvas.shapes(picture.layer(133, 0)))
if vias.is_empty():
    fail(f"{gds_file}: no TopVia2 in {top}")
east = vias.bbox().left * source.dbu + MARGIN_UM
window = pya.DBox(die.left - 5, die.bottom - 5, east, die.top + 5)

view = pya.LayoutView()
view.show_layout(picture, False)
view.load_layer_props(layer_file)
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = True
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
height = int(round(WIDTH_PX * window.height() / window.width()))
view.save_image_with_options(out_file, WIDTH_PX, height, 0, 1, 0, window, False)
if pya.QImage(out_file).isNull():
    fail(f"no picture in {out_file}")
print(f"PASS trial-picture: {out_file}, the west {window.width():.0f} x {window.height():.0f} um "
      f"at {WIDTH_PX} x {height} px with {(vias & pya.Region(window.to_itype(source.dbu))).count()} TopVia2")
