# ------------------------------------------------------------------
# gds_picture.py
# Layout picture of a GDS, drawn by KLayout
# ------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, datatype and colour, lowest first: M2 to M7 and the cell
# boundaries that mark the macros
LAYERS = [
    (20, 0, 0xb0c8e8),
    (30, 0, 0x88c088),
    (40, 0, 0xe0b060),
    (50, 0, 0xd07070),
    (60, 0, 0x9070c0),
    (70, 0, 0x404040),
    (100, 0, 0x606060),
]


def main(gds_path, png_path, width=1600):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_path, False)
    view.clear_layers()
    for layer, datatype, colour in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/%d@%d" % (layer, datatype, index + 1)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    if top is None or layout.cells() == 0:
        raise SystemExit("gds_picture: no top cell in " + gds_path)
    box = top.dbbox()
    if box.empty():
        raise SystemExit("gds_picture: the top cell is empty")
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(png_path, width, height)
    print("gds_picture: %s, %.1f x %.1f um, %d x %d pixels" % (png_path, box.width(), box.height(), width, height))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: gds_picture.py GDS PNG")
    main(sys.argv[1], sys.argv[2])
