import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (3, 4):
    sys.exit("usage: $PYTHON_EXE flow/checks/hold_buffers_picture.py BOXES.tsv OUTPUT.png [WIDTH]")

# style by kind or group: colour, dither pattern
# Pattern 1 is hollow, so the die and the macros show as outlines.
STYLE = {
    "die": (0x000000, 1),
    "macro": (0x606060, 1),
    "text": (0x000000, 0),
    "out": (0xd02020, 0),
    "sram": (0x2050d0, 0),
    "scan": (0x20a040, 0),
    "other": (0xe09000, 0),
}
GROUPS = ("out", "sram", "scan", "other")

die = None
macros = []
holds = {group: [] for group in GROUPS}
with open(sys.argv[1]) as boxes:
    header = boxes.readline().rstrip("\n").split("\t")
    if header != ["kind", "group", "name", "x0", "y0", "x1", "y1"]:
        sys.exit(f"hold_buffers_picture: {sys.argv[1]} is no box list of hold_buffers.py")
    for line in boxes:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            sys.exit(f"hold_buffers_picture: unparsed line: {line.strip()}")
        kind, group = fields[:2]
        box = db.DBox(*(float(value) for value in fields[3:]))
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append(box)
        elif kind == "hold" and group in holds:
            holds[group].append(box)
        else:
            sys.exit(f"hold_buffers_picture: unknown kind or group in: {line.strip()}")
if die is None or not any(holds.values()):
    sys.exit(f"hold_buffers_picture: no die or no hold buffer in {sys.argv[1]}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hold_buffers")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE, start=1)}

top.shapes(layers["die"]).insert(die)
for box in macros:
    top.shapes(layers["macro"]).insert(box)

# A buffer is a fraction of a pixel at this scale, so each one is drawn as a
# dot of fixed size at its centre.
radius = die.width() * 0.0025
for group in GROUPS:
    for box in holds[group]:
        dot = db.DBox(box.center().x - radius, box.center().y - radius, box.center().x + radius, box.center().y + radius)
        top.shapes(layers[group]).insert(db.DPolygon.ellipse(dot, 12))

# legend below the die
text_height = die.width() * 0.016
font = db.TextGenerator.default_generator()
magnification = text_height / (font.height() * font.dbu())
x = die.left
y = die.bottom - 2.5 * text_height
for group in GROUPS:
    dot = db.DBox(x, y, x + text_height, y + text_height)
    top.shapes(layers[group]).insert(db.DPolygon.ellipse(dot, 16))
    label = font.text(f"{group} {len(holds[group])}", layout.dbu, magnification)
    label.move(int((x + 1.6 * text_height) / layout.dbu), int(y / layout.dbu))
    top.shapes(layers["text"]).insert(label)
    x += label.bbox().width() * layout.dbu + 4.0 * text_height

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name("hold_buffers")
for kind, (colour, dither) in STYLE.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind])}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 1 if kind in ("die", "macro") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
frame = top.dbbox().enlarged(text_height, text_height)
height = max(1, int(width * frame.height() / frame.width()))
view.save_image_with_options(sys.argv[2], width, height, 0, 0, 0, frame, False)
