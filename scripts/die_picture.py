"""Small picture of a whole routed die from its merged GDS, with the hardened partitions' layout inside.

    $PYTHON_EXE scripts/die_picture.py GDS PNG [WIDTH]

The routing layers are drawn from the GDS, the partitions' and SRAMs' own layout included.
Written for the README (doc/images/warbler_rru_die.png), which names the run that gave the GDS.
"""
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: die_picture.py GDS PNG [WIDTH]")
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    if top is None:
        raise SystemExit(f"{gds}: no top cell")
    view.max_hier()
    # Only the routing layers are drawn, each in one colour, Metal2 (10) to TopMetal2 (134), datatype 0 (drawing):
    # the device layers and the fill hide the routing at this scale.
    colours = {10: 0x6fa8dc, 30: 0x93c47d, 50: 0xe69138, 67: 0xc27ba0, 126: 0x999999, 134: 0xcccccc}
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
        visible = info is not None and info.datatype == 0 and info.layer in colours
        props.visible = visible
        if visible:
            props.fill_color = colours[info.layer]
            props.frame_color = colours[info.layer]
            props.dither_pattern = 0
            props.transparent = True
            shown += 1
        view.set_layer_properties(layer, props)
        layer.next()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(png, width, height)
    print(f"{png}: {top.name}, {box.width():.2f} x {box.height():.2f} um, {width} x {height} px, "
          f"{shown} layers drawn")


main()
