# -----------------------------------------------------------------------------
# fill_picture.py  Picture of a filled detail of the GDS
# -----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
window = db.DBox(*(float(value) for value in sys.argv[3:7]))

source = db.Layout()
source.read(gds)
top = source.top_cell()
clip = db.Region(window.to_itype(source.dbu))

# name, source layers, frame and fill colour
SHOWN = [
    ("Metal3",      [(30, 0)],  0x3060c0, 0x3060c0),
    ("Metal3 fill", [(30, 22)], 0xf0a030, 0xf0a030),
    ("Activ fill",  [(1, 22)],  0x30c060, 0x30c060),
    ("SRAM",        [],         0xffffff, 0x000000),
]

detail = db.Layout()
detail.dbu = source.dbu
cell = detail.create_cell("detail")
for number, (name, layers, _, _) in enumerate(SHOWN, 1):
    region = db.Region()
    for layer, datatype in layers:
        index = source.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    if name == "SRAM":
        region = db.Region([inst.bbox() for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13")])
    cell.shapes(detail.layer(number, 0)).insert(region & clip)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(detail, False)
for number, (name, _, frame, fill) in enumerate(SHOWN, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if name == "SRAM" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
view.save_image(picture, 1200, 800)
print(f"fill_picture: {picture}")
