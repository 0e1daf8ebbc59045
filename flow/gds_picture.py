import os

import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "800"))

# LAYERS
# M3 shows where the lanes' logic and strips lie, M7 the top's own wiring, and the boundary layer each cell's
# outline. M1, M2 and M5 are left out, because their supply rails and straps cover the whole die.
shown = [((30, 0), 0x4a7fd0, False), ((70, 0), 0xff9020, False), ((235, 0), 0xffffff, True)]

view = lay.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
for (layer, datatype), colour, outline in shown:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if outline else 0
    properties.transparent = outline
    view.insert_layer(view.end_layers(), properties)

# PICTURE
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
outline = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(outline)
view.save_image(png, width, int(width * outline.height() / outline.width()))
print(f"wrote {png}")
