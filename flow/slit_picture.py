import sys

import pya

# Run by klayout -zz with -rd gds_file, layer_file and out_file.
TOP = "porrima"
TABLE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WIDTH_PX = 1200
# Metal1 to Metal5 drawn, NWell, and the macro outlines
LAYERS = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (31, 0), (189, 4)}


def fail(message):
    print(f"FAIL slit-picture: {message}")
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"can't read {gds_file}: {error}")
top = layout.cell(TOP)
table = layout.cell(TABLE)
if top is None or table is None:
    fail(f"{gds_file} lacks {TOP if top is None else TABLE}")

# SLIT
# The middle macro of each row, and the slit between them at its west edge
boxes = sorted((instance.dbbox() for instance in top.each_inst() if instance.cell_index == table.cell_index()),
               key=lambda box: (box.left, box.bottom))
if len(boxes) != 6:
    fail(f"{TOP} places {TABLE} {len(boxes)} times, not six")
lower, upper = sorted(boxes[2:4], key=lambda box: box.bottom)
slit = upper.bottom - lower.top
window = pya.DBox(lower.left - 8.0, lower.top - 4.0, lower.left + 16.0, upper.bottom + 4.0)
for box in (lower, upper):
    top.shapes(layout.layer(189, 4)).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(layer_file)
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = (properties.source_layer, properties.source_datatype) in LAYERS
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
height = int(round(WIDTH_PX * window.height() / window.width()))
view.save_image_with_options(out_file, WIDTH_PX, height, 0, 1, 0, window, False)
if pya.QImage(out_file).isNull():
    fail(f"no picture written to {out_file}")
print(f"PASS slit-picture: {out_file}, slit {slit:.3f} um between the table rows at x = {lower.left:.2f} um")
