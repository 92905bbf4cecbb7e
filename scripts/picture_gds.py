# needs KLayout's Python module: $PYTHON_EXE scripts/picture_gds.py GDS LYP OUT.png

import sys

import klayout.lay as lay

WIDTH_PX = 1200

# routing and power layers only; the cells' own layers would hide the wires
COLOURS = {"M2": 0x303850, "M3": 0x383050, "M4": 0x2f7fbf, "M5": 0x2fa05f, "M6": 0xd08020, "M7": 0xc03030}


def main():
    if len(sys.argv) != 4:
        print("usage: picture_gds.py GDS LYP OUT.png")
        sys.exit(2)
    gds, lyp, out = sys.argv[1:]
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    view.max_hier()
    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    height = int(WIDTH_PX * box.height() / box.width()) + 1
    shown = 0
    for node in view.each_layer():
        words = node.name.split()
        layer = next((word for word in words if word in COLOURS), None)
        visible = "drawing" in words and layer is not None
        node.visible = visible
        if visible:
            node.fill_color = COLOURS[layer]
            node.frame_color = COLOURS[layer]
            node.dither_pattern = 0
            node.transparent = True
        shown += 1 if visible else 0
    if shown == 0:
        print("picture_gds: no routing layer found in the layer properties")
        sys.exit(2)
    view.set_config("background-color", "#000000")
    view.zoom_box(box)
    view.save_image(out, WIDTH_PX, height)
    print(f"picture_gds: {out} {WIDTH_PX} x {height} px, {shown} layers shown")


main()
