import pya

# upper levels of the core H-tree are darker and wider
LEVEL_COLORS = [0x081d58, 0x28359a, 0x2b6cb5, 0x1d9bc6, 0x41b6c4, 0x7fcdbb]
LEVEL_WIDTHS = [3.6, 3.1, 2.6, 2.1, 1.7, 1.4]
TEST_WIDTH = 0.7
COLORS = {
    "macro": 0xe4e8ee,
    "core outline": 0xa0a0a0,
    "die outline": 0x303030,
    "local core": 0xc8ced6,
    "local test": 0xf6cfae,
    "gate": 0x2ca02c,
    "feed test": 0xe6550d,
    "branch test": 0xe6550d,
    "tap core": 0xd62728,
    "tap test": 0xe6550d,
    "mux test": 0xe6550d,
    "ink": 0x303030,
}
LOCAL_WIDTH = 0.3
GATE_SIZE = 1.3
TAP_SIZE = 3.4
MUX_SIZE = 3.0
TEXT_HEIGHT = 5.0
MARK = 3.0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gypsum_pnt_clock")
font = pya.TextGenerator.default_generator()
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[name])


def color(name):
    if name.startswith("branch core"):
        return LEVEL_COLORS[int(name.split()[2])]
    return COLORS[name]


def label(text, x, y, anchor="centre", height=TEXT_HEIGHT):
    region = font.text(text, layout.dbu, height / font.dheight())
    box = region.bbox()
    dx = {"left": -box.left, "right": -box.right, "centre": -box.center().x}[anchor]
    region.transform(pya.Trans(dx + round(x / layout.dbu), -box.center().y + round(y / layout.dbu)))
    layer("ink").insert(region)


def text_width(text):
    return font.text(text, layout.dbu, TEXT_HEIGHT / font.dheight()).bbox().width() * layout.dbu


def path(name, points, width):
    layer(name).insert(pya.DPath([pya.DPoint(x, y) for x, y in points], width, width / 2, width / 2))


def square(name, x, y, size):
    layer(name).insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))


def pin_mark(name, box):
    # a triangle outside the edge, its tip at the pin
    if box.top >= die.top:
        tip, outward = pya.DPoint(box.center().x, die.top), pya.DVector(0, 1)
    elif box.bottom <= die.bottom:
        tip, outward = pya.DPoint(box.center().x, die.bottom), pya.DVector(0, -1)
    elif box.left <= die.left:
        tip, outward = pya.DPoint(die.left, box.center().y), pya.DVector(-1, 0)
    else:
        tip, outward = pya.DPoint(die.right, box.center().y), pya.DVector(1, 0)
    tip += outward * 0.5
    across = pya.DVector(outward.y, outward.x) * (MARK / 2)
    layer(name).insert(pya.DPolygon([tip, tip + outward * MARK - across, tip + outward * MARK + across]))
    edge = {(0, 1): "north", (0, -1): "south", (-1, 0): "west", (1, 0): "east"}[(outward.x, outward.y)]
    return tip + outward * MARK, edge


# database table
branches = []
lines = []
marks = []
pins = []
macros = []
with open(table) as rows:
    for row in rows:
        kind, *fields = row.split()
        if kind in ("die", "core"):
            box = pya.DBox(*[float(value) for value in fields])
            if kind == "die":
                die = box
            else:
                core = box
        elif kind == "macro":
            macros.append(pya.DBox(*[float(value) for value in fields]))
        elif kind == "pin":
            pins.append((pya.DBox(*[float(value) for value in fields[:4]]), fields[4], fields[5]))
        elif kind == "branch":
            branches.append((fields[0], int(fields[1]), *[float(value) for value in fields[2:]]))
        elif kind in ("local", "feed"):
            lines.append((f"{kind} {fields[0]}", *[float(value) for value in fields[1:]]))
        else:
            marks.append((f"{kind} {fields[0]}", float(fields[1]), float(fields[2])))

# layers in drawing order, the later over the earlier
for name in ["macro", "core outline", "die outline", "local core", "local test", "gate", "feed test", "branch test"]:
    layer(name)
for depth in reversed(range(len(LEVEL_COLORS))):
    layer(f"branch core {depth}")
for name in ["tap core", "tap test", "mux test", "ink"]:
    layer(name)

for box in macros:
    layer("macro").insert(box)
layer("core outline").insert(core)
layer("die outline").insert(die)

# local trees and clock gates
for name, x0, y0, x1, y1 in lines:
    path(name, [(x0, y0), (x1, y1)], LOCAL_WIDTH)
for name, x, y in marks:
    if name.startswith("gate"):
        square("gate", x, y, GATE_SIZE)

# H-trees
# A branch is drawn as an L, across and then up or down, from the driver
# to its load. A buffer placed off the centre of its box shows as a short
# foot on the L.
for domain, depth, x0, y0, x1, y1 in branches:
    if domain == "core":
        name = f"branch core {min(depth, len(LEVEL_COLORS) - 1)}"
        thickness = LEVEL_WIDTHS[min(depth, len(LEVEL_WIDTHS) - 1)]
    else:
        name = "branch test"
        thickness = TEST_WIDTH
    path(name, [(x0, y0), (x1, y0), (x1, y1)], thickness)
for name, x, y in marks:
    if name.startswith("tap"):
        square(name, x, y, TAP_SIZE)
    elif name.startswith("mux"):
        square(name, x, y, MUX_SIZE)

# clock pins
# A pin on a long edge is named beside its mark. Pins on the short edges
# lie too close together for that, so they are named under the die.
side_names = {}
for box, name, domain in pins:
    base, edge = pin_mark("ink" if domain == "core" else "feed test", box)
    if edge in ("north", "south"):
        label(name, base.x, base.y + (1.5 + TEXT_HEIGHT / 2) * (1 if edge == "north" else -1))
    else:
        side_names.setdefault(edge, []).append(name)
notes = [" and ".join(names) + f" on the {edge} edge" for edge, names in side_names.items()]
if notes:
    label(", ".join(notes), die.left - 0.5 - MARK, die.bottom - 2.0 - TEXT_HEIGHT / 2, anchor="left")

# legend in one row under the die
row = die.bottom - 2 * TEXT_HEIGHT - 6.0
x = die.left
label("H-tree level", x, row, anchor="left")
x += text_width("H-tree level") + 4.0
for depth, thickness in enumerate(LEVEL_WIDTHS):
    path(f"branch core {depth}", [(x + thickness / 2, row), (x + 6.0 - thickness / 2, row)], thickness)
    label(str(depth), x + 7.5, row, anchor="left")
    x += 7.5 + text_width(str(depth)) + 4.0
x += 4.0
entries = [
    ("core tap", lambda x: square("tap core", x + 3.0, row, TAP_SIZE)),
    ("local tree", lambda x: path("local core", [(x, row), (x + 6.0, row)], 0.6)),
    ("clock gate", lambda x: square("gate", x + 3.0, row, GATE_SIZE)),
    ("test mux trees", lambda x: path("branch test", [(x, row), (x + 6.0, row)], TEST_WIDTH)),
    ("test tap", lambda x: square("tap test", x + 3.0, row, TAP_SIZE)),
    ("test mux", lambda x: square("mux test", x + 3.0, row, MUX_SIZE)),
    ("SRAM macro", lambda x: layer("macro").insert(pya.DBox(x, row - 2.5, x + 6.0, row + 2.5))),
]
for text, draw in entries:
    draw(x)
    label(text, x + 7.5, row, anchor="left")
    x += 7.5 + text_width(text) + 7.0

# view
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, index in layers.items():
    properties = pya.LayerProperties()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = color(name)
    properties.frame_color = COLORS["ink"] if name.startswith(("tap", "mux")) else color(name)
    properties.dither_pattern = 1 if name.endswith("outline") else 0
    properties.width = 1 if name.startswith(("tap", "mux", "local")) or name.endswith("outline") else 0
    view.insert_layer(view.end_layers(), properties)

extent = top.dbbox().enlarged(3.0, 3.0)
height = round(int(width) * extent.height() / extent.width())
view.save_image_with_options(png_file, int(width), height, 0, 3, 0, extent, False)
print(f"{png_file}: {int(width)} x {height} px, {len(branches)} H-tree branches, {len(lines)} local lines")
