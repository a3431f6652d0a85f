# Routed layout picture from the GDS

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds_file = os.environ["PICTURE_GDS"]
    png_file = os.environ["PICTURE_PNG"]
    layer_file = os.environ["PICTURE_LYP"]
    width = int(os.environ.get("PICTURE_WIDTH", "1600"))
    for path in (gds_file, layer_file):
        if not os.path.isfile(path):
            raise SystemExit(f"gds_picture: {path} not found")

    # load the layout with the kit's layer colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_file, True)
    view.load_layer_props(layer_file)
    view.max_hier()
    view.zoom_fit()

    # show only the routing metals, M2 to M9, which the cells' own layers would cover
    metals = {20, 30, 40, 50, 60, 70, 80, 90}
    shown = 0
    it = view.begin_layers()
    while not it.at_end():
        node = it.current()
        node.visible = node.source_layer in metals and node.source_datatype == 0
        shown += node.visible
        it.next()
    if shown == 0:
        raise SystemExit("gds_picture: no metal layer in the layer properties")

    top = view.active_cellview().cell
    if top is None:
        raise SystemExit("gds_picture: no top cell")
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png_file, width, height)
    print(f"gds_picture: wrote {png_file} from {top.name}, {shown} layers shown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
