import pya

# Variables come from klayout's -rd options.
# Signal metals only. M1 rails, the M6 straps and the M8 and M9 mesh would cover the cells at this size, and
# so would the boundary layer of every standard cell.
LAYERS = [
    ("20/0", 0xb0b0b0),  # M2
    ("30/0", 0x4f7fc0),  # M3
    ("40/0", 0xe08a3c),  # M4
    ("50/0", 0x3f9f5f),  # M5
    ("70/0", 0x8a5fbf),  # M7
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "4")
view.load_layout(gds_file, True)

view.clear_layers()
for source, color in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = f"{source}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image_file, int(width), int(height))
print(f"wrote {image_file} from {gds_file}")
