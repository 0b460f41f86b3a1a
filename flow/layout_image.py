import pya

COLORS = {
    "ingress": 0x1f77b4,
    "estimator array": 0xff7f0e,
    "solver": 0xe377c2,
    "compensator": 0x2ca02c,
    "re-equalizer": 0xd62728,
    "control": 0x17becf,
    "test": 0x9467bd,
    "clock and repair buffers": 0xc7c7c7,
    "other": 0x000000,
}
LEGEND = {"test": "test and MBIST"}
MACRO_FILL = 0xe4e8ee
INK = 0x303030
TEXT_HEIGHT = 5.0
PIN_GAP = 1.0
PIN_DEPTH = 1.6
MARK = 3.0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gypsum_pnt")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLORS)}
macro_layer = layout.layer(20, 0)
pin_layer = layout.layer(21, 0)
ink_layer = layout.layer(22, 0)
outline_layer = layout.layer(23, 0)
font = pya.TextGenerator.default_generator()


def label(text, x, y, height=TEXT_HEIGHT, anchor="centre", rotate=False):
    region = font.text(text, layout.dbu, height / font.dheight())
    box = region.bbox()
    dx = {"left": -box.left, "right": -box.right, "centre": -box.center().x}[anchor]
    region.transform(pya.ICplxTrans(1.0, 90 if rotate else 0, False, 0, 0) * pya.Trans(dx, -box.center().y))
    region.transform(pya.Trans(round(x / layout.dbu), round(y / layout.dbu)))
    top.shapes(ink_layer).insert(region)


def text_width(text):
    return font.text(text, layout.dbu, TEXT_HEIGHT / font.dheight()).bbox().width() * layout.dbu


def line(points, width=0.3):
    top.shapes(ink_layer).insert(pya.DPath([pya.DPoint(x, y) for x, y in points], width))


def mark(edge, centre, base):
    # a triangle whose tip touches the bar
    if edge == "west":
        points = [(base, centre), (base - MARK, centre - MARK / 2), (base - MARK, centre + MARK / 2)]
    else:
        outward = 1 if edge == "north" else -1
        points = [(centre, base), (centre - MARK / 2, base + outward * MARK), (centre + MARK / 2, base + outward * MARK)]
    top.shapes(ink_layer).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in points]))


def spread(centres, widths, gap):
    # push overlapping labels apart along the edge, keeping their order
    order = sorted(range(len(centres)), key=lambda index: centres[index])
    placed = list(centres)
    for before, after in zip(order, order[1:]):
        least = placed[before] + (widths[before] + widths[after]) / 2 + gap
        placed[after] = max(placed[after], least)
    shift = (sum(placed) - sum(centres)) / len(centres)
    return [position - shift for position in placed]


# database table
cells = {name: [] for name in COLORS}
macros = []
pins = {}
with open(table) as lines:
    for row in lines:
        kind, *fields = row.split(maxsplit=5)
        box = pya.DBox(*[float(value) for value in fields[:4]])
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append((box, fields[4].strip()))
        elif kind == "pin":
            pins.setdefault(fields[4].strip(), []).append(box)
        elif kind == "cell":
            cells[fields[4].strip()].append(box)

# cells by unit, then macros over them
for name, boxes in cells.items():
    shapes = top.shapes(layers[name])
    for box in boxes:
        shapes.insert(box)
for box, name in macros:
    top.shapes(macro_layer).insert(box)
    top.shapes(outline_layer).insert(box)
    size = min(TEXT_HEIGHT, 0.9 * TEXT_HEIGHT * max(box.width(), box.height()) / text_width(name))
    label(name, box.center().x, box.center().y, size, rotate=box.height() > box.width())
top.shapes(outline_layer).insert(die)

# port groups, as a bar or a single mark outside the edge with its name
edges = {"north": [], "south": [], "west": []}
for name, boxes in pins.items():
    span = boxes[0]
    for box in boxes[1:]:
        span += box
    if span.top >= die.top:
        edges["north"].append((name, span.left, span.right))
    elif span.bottom <= die.bottom:
        edges["south"].append((name, span.left, span.right))
    else:
        edges["west"].append((name, span.bottom, span.top))

for edge, groups in edges.items():
    if not groups:
        continue
    centres = [(low + high) / 2 for name, low, high in groups]
    if edge == "west":
        sizes = [TEXT_HEIGHT for group in groups]
    else:
        sizes = [text_width(name) for name, low, high in groups]
    placed = spread(centres, sizes, 4.0)
    outward = -1 if edge in ("south", "west") else 1
    for (name, low, high), centre, position in zip(groups, centres, placed):
        base = {"north": die.top, "south": die.bottom, "west": die.left}[edge]
        near = base + outward * PIN_GAP
        far = near + outward * PIN_DEPTH
        text_at = far + outward * (PIN_GAP + MARK + 1.0)
        if high - low < 2.0:
            mark(edge, centre, far)
            start = far + outward * MARK
        elif edge == "west":
            top.shapes(pin_layer).insert(pya.DBox(far, low, near, high))
            start = far
        else:
            top.shapes(pin_layer).insert(pya.DBox(low, min(near, far), high, max(near, far)))
            start = far
        if edge == "west":
            line([(start, centre), (text_at + 1.0, position)])
            label(name, text_at, position, anchor="right")
        else:
            line([(centre, start), (position, text_at)])
            label(name, position, text_at + outward * TEXT_HEIGHT / 2)

# legend in one row under the south labels
entries = [(layers[name], LEGEND.get(name, name)) for name in COLORS if cells[name]]
entries.append((macro_layer, "SRAM macro"))
widths = [TEXT_HEIGHT + 1.5 + text_width(text) for layer, text in entries]
x = die.center().x - (sum(widths) + 7.0 * (len(entries) - 1)) / 2
row = die.bottom - 2 * PIN_GAP - PIN_DEPTH - MARK - 2 * TEXT_HEIGHT - 8.0
for (layer, text), size in zip(entries, widths):
    swatch = pya.DBox(x, row - TEXT_HEIGHT / 2, x + TEXT_HEIGHT, row + TEXT_HEIGHT / 2)
    top.shapes(layer).insert(swatch)
    top.shapes(outline_layer).insert(swatch)
    label(text, x + TEXT_HEIGHT + 1.5, row, anchor="left")
    x += size + 7.0

# view
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(layer, fill, frame, dither=0, width=0):
    properties = pya.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# later layers of the list are drawn over earlier ones
for name, color in COLORS.items():
    show(layers[name], color, color)
show(macro_layer, MACRO_FILL, MACRO_FILL)
show(pin_layer, INK, INK)
show(outline_layer, INK, INK, dither=1, width=1)
show(ink_layer, INK, INK)

extent = top.dbbox().enlarged(4.0, 3.0)
height = round(int(width) * extent.height() / extent.width())
view.save_image_with_options(png_file, int(width), height, 0, 3, 0, extent, False)
print(f"{png_file}: {int(width)} x {height} px, {sum(len(boxes) for boxes in cells.values())} cells, {len(macros)} macros")
