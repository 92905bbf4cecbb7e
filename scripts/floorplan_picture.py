# runs under OpenROAD's interpreter, which has odb and KLayout's modules:
#   openroad -python -no_splash -exit scripts/floorplan_picture.py --odb build/sse/6_final.odb --out runs/floorplan.png

import argparse
import fnmatch
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402

WIDTH_PX = 1200
TEXT_UM = 4.4
MACRO_TEXT_UM = 3.6
TICK_UM = 2.0
CLOSE_UM = 0.6
MARK_UM = 2.5
MARK_COLOUR = 0xd00000
TEXT_FONT = 2
# advance of one glyph of the font, in text heights
CHAR_EM = 0.85
LEGEND_TITLE_UM = 18.0

# cell shading, one colour per group of units
CELL_GROUPS = [
    ("u_ingress", 0x4e79a7, ["u_ingress"]),
    ("u_egress.u_pbuf", 0xf28e2b, ["u_egress.u_pbuf"]),
    ("other u_egress", 0xe8c547, ["u_egress.u_credit", "u_egress.u_tags", "u_egress, rest"]),
    ("u_expect", 0xb07aa1, ["u_expect"]),
    ("u_rob", 0x59a14f, ["u_rob"]),
    ("u_compare", 0xe15759, ["u_compare.gen_slice", "u_compare.u_log", "u_compare.u_return",
                             "u_compare.u_transmit", "u_compare, rest"]),
    ("registers and ring", 0x76b7b2, ["u_regs", "u_link_regs", "u_ring", "reset synchronizers"]),
    ("top level and clock tree", 0xa8a8a8, [unit_cells.TOP, unit_cells.UNREACHED]),
]

# macro labels by instance path
MACRO_NAMES = [
    (r"^u_ingress\.", "ingress"),
    (r"\.u_expected\.", "expected"),
    (r"\.u_mask\.", "mask"),
    (r"^u_rob\.", "rob"),
    (r"^u_compare\.u_log\.", "log"),
    (r"^u_compare\.u_return\.", "return"),
]

# pin interfaces, first match wins
INTERFACES = [
    ("clocks and resets", 0x000000, r"^(core|link|ring)_(clk|rst_n)$"),
    ("phy", 0x1f3a93, r"^phy_"),
    ("fab", 0x9b1c1c, r"^fab_"),
    ("ring", 0x6a3d9a, r"^ring_"),
    ("scan and test_mode", 0x1b7837, r"^(scan_|test_mode$)"),
]
GRID_COLOUR = 0xd4d4d4
GRID_LINE_UM = 0.25
OUTLINE_COLOUR = 0x000000
CORE_COLOUR = 0x808080


def interface_of(name):
    for label, colour, pattern in INTERFACES:
        if re.match(pattern, name):
            return label, colour
    return None, None


def clock_or_reset(name):
    return re.match(INTERFACES[0][2], name) is not None


def pin_group(name):
    if name.startswith(("scan_", "test_mode")):
        return "scan"
    words = name.split("_")
    return "_".join(words[:2])


def lighter(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [int(value + (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


class Picture:
    def __init__(self, db, um):
        self.db = db
        self.um = um
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / um
        self.top = self.layout.create_cell("floorplan")
        self.styles = []

    def layer(self, name, fill, frame=None, dither=0, width=1):
        index = self.layout.layer(self.db.LayerInfo(len(self.styles) + 1, 0, name))
        self.styles.append((index, fill, fill if frame is None else frame, dither, width))
        return index

    def text(self, layer, string, x, y, size_um, anchor="centre", rotate=False):
        db = self.db
        rotation = db.Trans.R90 if rotate else db.Trans.R0
        label = db.Text(string, db.Trans(rotation, int(x), int(y)), int(size_um * self.um), TEXT_FONT)
        label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[anchor]
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(label)


def draw(block, classes, units, out_path, mark=None):
    import klayout.db as db
    import klayout.lay as lay

    um = block.getDbUnitsPerMicron()
    picture = Picture(db, um)
    top = picture.top
    die = block.getDieArea()
    core = block.getCoreArea()
    text = int(TEXT_UM * um)

    # layers, later ones drawn over earlier ones
    group_of = {}
    cell_layers = []
    for label, colour, members in CELL_GROUPS:
        for member in members:
            group_of[member] = len(cell_layers)
        cell_layers.append(picture.layer(f"cells {label}", lighter(colour, 0.25)))
    grid_layer = picture.layer("grid", GRID_COLOUR)
    macro_layers = [picture.layer(f"macros {label}", lighter(colour, 0.65), frame=0x202020)
                    for label, colour, _ in CELL_GROUPS]
    core_layer = picture.layer("core", CORE_COLOUR, dither=1)
    die_layer = picture.layer("die", OUTLINE_COLOUR, dither=1, width=2)
    pin_layers = {colour: picture.layer(f"pins {label}", colour) for label, colour, _ in INTERFACES}
    # the view marks every text origin with a dot in the layer's colour, so the layer is white
    # and the text takes its colour from the view
    text_layer = picture.layer("text", 0xffffff)
    mark_layer = picture.layer("marked", MARK_COLOUR, frame=MARK_COLOUR)

    # cells shaded by unit, closed over the gaps left by fill
    boxes = [[] for _ in CELL_GROUPS]
    macros = []
    for inst in block.getInsts():
        kind = classes[inst.getId()]
        if kind == "fill and tap" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        shape = db.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if kind == "macros":
            macros.append((unit_cells.plain(inst.getName()), shape, units[inst.getId()]))
            continue
        boxes[group_of[units[inst.getId()]]].append(shape)
    close = int(CLOSE_UM * um)
    for layer, shapes in zip(cell_layers, boxes):
        region = db.Region(shapes)
        region.merge()
        top.shapes(layer).insert(region.sized(close).sized(-close))

    # cells named by --mark, as squares large enough to see at this scale
    marked = 0
    if mark:
        half = int(MARK_UM * um / 2)
        for inst in block.getInsts():
            if inst.isPlaced() and fnmatch.fnmatchcase(unit_cells.plain(inst.getName()), mark):
                centre_x, centre_y = (inst.getBBox().xMin() + inst.getBBox().xMax()) // 2, (inst.getBBox().yMin() + inst.getBBox().yMax()) // 2
                top.shapes(mark_layer).insert(db.Box(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
                marked += 1
        if marked == 0:
            raise unit_cells.InputError(f"no placed cell matches {mark}")

    # power straps on M6 and M7, as thin lines along their centres
    line_half = int(GRID_LINE_UM * um / 2)
    straps = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() not in ("M6", "M7"):
                    continue
                box = db.Box(wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())
                centre = box.center()
                if box.width() > box.height():
                    line = db.Box(box.left, centre.y - line_half, box.right, centre.y + line_half)
                else:
                    line = db.Box(centre.x - line_half, box.bottom, centre.x + line_half, box.top)
                top.shapes(grid_layer).insert(line)
                straps += 1

    # macros outlined and labelled
    for name, shape, unit in macros:
        group = group_of[unit]
        top.shapes(macro_layers[group]).insert(shape)
        label = next((label for pattern, label in MACRO_NAMES if re.search(pattern, name)), "macro")
        index = re.findall(r"\[(\d+)\]", name)
        label = f"{label} {index[-1]}" if index else label
        centre = shape.center()
        rotate = shape.height() > shape.width() and len(label) * CHAR_EM * MACRO_TEXT_UM * um > shape.width()
        picture.text(text_layer, label, centre.x, centre.y, MACRO_TEXT_UM, rotate=rotate)

    # outlines
    top.shapes(die_layer).insert(db.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    top.shapes(core_layer).insert(db.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax()))

    # pins as ticks outside the die, coloured by interface
    tick = int(TICK_UM * um)
    near = tick + int(0.7 * text)
    far = near + int(1.2 * text)
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        label, colour = interface_of(name)
        if label is None:
            raise unit_cells.InputError(f"pin {name} belongs to no interface")
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            if box.yMax() >= die.yMax():
                side, position = "north", (box.xMin() + box.xMax()) // 2
            elif box.yMin() <= die.yMin():
                side, position = "south", (box.xMin() + box.xMax()) // 2
            elif box.xMin() <= die.xMin():
                side, position = "west", (box.yMin() + box.yMax()) // 2
            else:
                side, position = "east", (box.yMin() + box.yMax()) // 2
            pins.append((side, position, name, colour))
    pins.sort()
    half = int(0.12 * um)
    for side, position, name, colour in pins:
        length = far - int(0.7 * text) if clock_or_reset(name) else tick
        if side == "north":
            shape = db.Box(position - half, die.yMax(), position + half, die.yMax() + length)
        elif side == "south":
            shape = db.Box(position - half, die.yMin() - length, position + half, die.yMin())
        elif side == "west":
            shape = db.Box(die.xMin() - length, position - half, die.xMin(), position + half)
        else:
            shape = db.Box(die.xMax(), position - half, die.xMax() + length, position + half)
        top.shapes(pin_layers[colour]).insert(shape)

    # a label for every run of pins of one group, clocks and resets further out
    # The west edge is too short for turned labels, so its labels lie flat to the left of it,
    # one line apart at least.
    west_labels = []
    for side, side_pins in itertools.groupby(pins, key=lambda pin: pin[0]):
        side_pins = list(side_pins)
        runs = itertools.groupby(side_pins, key=lambda pin: "clock" if clock_or_reset(pin[2]) else pin_group(pin[2]))
        for group, run in runs:
            run = list(run)
            if group == "clock":
                label, offset = " ".join(pin[2] for pin in run), far
            elif len(run) >= 4:
                label, offset = group, near
            else:
                continue
            centre = (run[0][1] + run[-1][1]) // 2
            if side == "north":
                picture.text(text_layer, label, centre, die.yMax() + offset, TEXT_UM)
            elif side == "south":
                picture.text(text_layer, label, centre, die.yMin() - offset, TEXT_UM)
            elif side == "west":
                west_labels.append((centre, label))
            else:
                picture.text(text_layer, label, die.xMax() + offset, centre, TEXT_UM, rotate=True)

    line = int(1.15 * text)
    placed = []
    for centre, label in sorted(west_labels, reverse=True):
        y = min(centre, placed[-1] - line) if placed else centre
        placed.append(y)
        picture.text(text_layer, label, die.xMin() - near, y, TEXT_UM, anchor="right")
    west_width = max((len(label) for _, label in west_labels), default=0) * CHAR_EM * text

    # legend below the die, cells on the first row, pins and straps on the second
    rows = [
        [(label, layer) for (label, _, _), layer in zip(CELL_GROUPS, cell_layers)],
        [(label, pin_layers[colour]) for label, colour, _ in INTERFACES] + [("M6 and M7 straps", grid_layer)],
    ]
    titles = ["cells", "pins"]
    if marked:
        rows.append([(f"{marked} cells {mark}", mark_layer)])
        titles.append("ECO")
    swatch = text
    y = die.yMin() - far - int(1.8 * text)
    for title, row in zip(titles, rows):
        picture.text(text_layer, title, die.xMin(), y, TEXT_UM, anchor="left")
        x = die.xMin() + int(LEGEND_TITLE_UM * um)
        for label, layer in row:
            width = int((len(label) * CHAR_EM + 2.5) * text)
            if x + width > die.xMax() + text:
                x = die.xMin() + int(LEGEND_TITLE_UM * um)
                y -= int(1.7 * text)
            top.shapes(layer).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
            picture.text(text_layer, label, x + swatch + text // 3, y, TEXT_UM, anchor="left")
            x += width
        y -= int(1.7 * text)
    bottom = y + int(0.5 * text)
    left = min(die.xMin() - far - text, die.xMin() - near - int(west_width) - text)
    right = die.xMax() + text
    upper = die.yMax() + far + text

    # render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", str(TEXT_FONT))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-color", "#000000")
    index = view.show_layout(picture.layout, False)
    view.active_cellview_index = index
    view.max_hier()
    view.clear_layers()
    for layer, fill, frame, dither, width in picture.styles:
        info = picture.layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    frame = db.Box(left, bottom, right, upper).to_dtype(picture.layout.dbu)
    height = int(round(WIDTH_PX * frame.height() / frame.width()))
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    view.save_image_with_options(out_path, WIDTH_PX, height, 0, 3, 0, frame, False)
    if not os.path.isfile(out_path):
        raise unit_cells.InputError(f"{out_path} was not written")
    return len(macros), len(pins), straps, WIDTH_PX, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/sse/6_final.odb")
    parser.add_argument("--out", default="runs/floorplan.png")
    parser.add_argument("--mark", help="cells to mark, by a glob on their names")
    options = parser.parse_args()
    try:
        import klayout.lay  # noqa: F401
    except ImportError:
        print("floorplan_picture: klayout.lay cannot be imported")
        sys.exit(2)
    try:
        block = unit_cells.read_odb(options.odb)
        if not any(inst.isPlaced() for inst in block.getInsts()):
            raise unit_cells.InputError(f"{options.odb} holds no placed cell")
        classes, units = unit_cells.attribute(block)
        macros, pins, straps, width, height = draw(block, classes, units, options.out, options.mark)
    except unit_cells.InputError as error:
        print(f"floorplan_picture: {error}")
        sys.exit(2)
    size = os.path.getsize(options.out) // 1024
    print(f"floorplan_picture: {options.out}, {width} x {height} px, {size} KB, "
          f"{macros} macros, {pins} pins, {straps} straps on M6 and M7")


if __name__ == "__main__":
    main()
