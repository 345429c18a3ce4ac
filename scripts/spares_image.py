import csv

import pya

# Variables come from klayout's -rd options: gds_file, spares_csv, image_file, width, height.
# M2 and M3 in grey show where the logic lies, and each spare set is drawn as a red square over its cells.
LAYERS = [
    ("20/0", 0xc8c8c8),  # M2
    ("30/0", 0xa0b4d0),  # M3
]
MARKER_LAYER = (1000, 0)
MARKER_HALF_UM = 2.5

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
marker = layout.layer(*MARKER_LAYER)
sets = {}
with open(spares_csv) as handle:
    for row in csv.DictReader(handle):
        sets[row["set"]] = (float(row["centre_x_um"]), float(row["centre_y_um"]))
if not sets:
    raise SystemExit(f"no spares in {spares_csv}")
for x, y in sets.values():
    top.shapes(marker).insert(pya.DBox(x - MARKER_HALF_UM, y - MARKER_HALF_UM, x + MARKER_HALF_UM, y + MARKER_HALF_UM))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "4")
view.show_layout(layout, False)
view.clear_layers()
for source, color in LAYERS + [(f"{MARKER_LAYER[0]}/{MARKER_LAYER[1]}", 0xd02020)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{source}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, int(width), int(height))
print(f"wrote {image_file}: {len(sets)} spare sets on {gds_file}")
