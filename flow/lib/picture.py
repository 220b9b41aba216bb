# Picture of a box file of flow/lib/boxes.tcl, run as: klayout -zz -r flow/lib/picture.py
# BOXES names the box file, PNG the picture and PNG_WIDTH its width in pixels.
import itertools
import os
import re
import sys

import pya

# Kinds in drawing order, later ones on top
# The first group is the placement report's, the second the cell picture's units.
COLOURS = {
    "fill": 0xe4e4e4, "tap": 0xb0b0b0,
    "cell": 0x7090b0, "flop": 0x30a050,
    "centre": 0x4e79a7, "order": 0x9c755f, "west": 0x76b7b2, "ids": 0xf28e2b, "mal": 0x59a14f,
    "dlp": 0xb07aa1, "app": 0xedc948, "other": 0x707070,
    "spare": 0xe02020, "clock": 0x000000, "pin": 0xd000d0,
    "macro": 0x303060, "die": 0x000000,
}
OUTLINED = ("macro", "die")
# Pins are a few nanometres wide, so they are drawn this much larger on each side, in um
GROWN = {"pin": 0.25}
TEXT = 0x202020
# Sizes in um, and the line pitch of a label in text heights
LABEL_MARGIN = 0.6
LABEL_LARGEST = 3.2
LINE_PITCH = 1.3
LEGEND_SIZE = 4.0


# klayout exits with 0 from a SystemExit that carries a message, so the status is given
def fail(message):
    print("picture.py: " + message, file=sys.stderr)
    sys.exit(1)


def read_boxes(path):
    boxes = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) not in (5, 6) or words[0] not in COLOURS or (len(words) == 6) != (words[0] == "macro"):
                fail("%s:%d: unparsed line %r" % (path, number, line))
            box = pya.DBox(*(int(word) / 1000.0 for word in words[1:5]))
            boxes.setdefault(words[0], []).append((box, words[5] if len(words) == 6 else ""))
    cells = sum(len(found) for kind, found in boxes.items() if kind not in ("die", "macro", "pin", "fill", "tap"))
    if len(boxes.get("die", [])) != 1 or not boxes.get("macro") or not cells:
        fail("%s holds no die, no macros or no standard cells" % path)
    return boxes


# Text as polygons, so that it scales with the picture
generator = pya.TextGenerator.default_generator()


def text_region(words, height):
    return generator.text(words, 0.001, height / generator.dheight(), False, 0.05 * height)


# The largest label of an instance name that fits in a box: the name's parts on one line or
# split over several, across or along the box
def label(name, box):
    # The SRAM wrappers call their macro u_macro, which the label leaves out
    parts = re.sub(r"\.u_macro$", "", name).split(".")
    width = box.width() - 2 * LABEL_MARGIN
    height = box.height() - 2 * LABEL_MARGIN
    best = None
    for cuts in itertools.product((False, True), repeat=len(parts) - 1):
        lines = [parts[0]]
        for part, cut in zip(parts[1:], cuts):
            if cut:
                lines.append(part)
            else:
                lines[-1] += "." + part
        along = max(text_region(line, 1.0).bbox().width() for line in lines) / 1000.0
        across = len(lines) * LINE_PITCH - (LINE_PITCH - 1.0)
        for turned in (False, True):
            room_along, room_across = (height, width) if turned else (width, height)
            size = min(room_along / along, room_across / across, LABEL_LARGEST)
            if best is None or size > best[0]:
                best = (size, lines, turned)
    size, lines, turned = best
    region = pya.Region()
    pitch = LINE_PITCH * size
    for number, line in enumerate(lines):
        words = text_region(line, size)
        words.move(-words.bbox().center().x, int(((len(lines) - 1) / 2.0 - number) * pitch * 1000) - words.bbox().center().y)
        region += words
    if turned:
        region.transform(pya.Trans(pya.Trans.R90))
    centre = box.center()
    region.move(int(centre.x * 1000), int(centre.y * 1000))
    return region


for name in ("BOXES", "PNG"):
    if not os.environ.get(name):
        fail("%s is not set" % name)
if not os.path.isfile(os.environ["BOXES"]):
    fail("no file %s" % os.environ["BOXES"])
boxes = read_boxes(os.environ["BOXES"])
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(colour, outlined=False):
    styles.append((colour, outlined))
    return layout.layer(len(styles), 0)


counts = []
for kind, colour in COLOURS.items():
    if kind not in boxes:
        continue
    shapes = top.shapes(layer(colour, kind in OUTLINED))
    for box, name in boxes[kind]:
        shapes.insert(box.enlarged(GROWN.get(kind, 0.0)))
    counts.append("%s %d" % (kind, len(boxes[kind])))
print("boxes:", ", ".join(counts))

words = top.shapes(layer(TEXT))
for box, name in boxes["macro"]:
    words.insert(label(name, box))

# Legend under the die
die = boxes["die"][0][0]
x = die.left
y = die.bottom - 2.0 - LEGEND_SIZE
for kind, colour in COLOURS.items():
    if kind == "die" or kind not in boxes:
        continue
    swatch = pya.DBox(x, y, x + LEGEND_SIZE, y + LEGEND_SIZE)
    top.shapes(layer(colour, kind in OUTLINED)).insert(swatch)
    region = text_region(kind, LEGEND_SIZE * 0.9)
    region.move(int((x + 1.4 * LEGEND_SIZE) * 1000), int((y + 0.05 * LEGEND_SIZE) * 1000))
    words.insert(region)
    x += 2.4 * LEGEND_SIZE + region.bbox().width() / 1000.0
extent = pya.DBox(die.left - 2.0, y - 1.5, max(die.right, x) + 2.0, die.top + 2.0)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, (colour, outlined) in enumerate(styles, start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if outlined else 0
    properties.width = 2 if outlined else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(extent)
width = int(os.environ.get("PNG_WIDTH", "1800"))
height = int(round(width * extent.height() / extent.width()))
pixels = view.get_pixels(width, height)

# Share of the die in cell colours
# Outlines, labels and pins are not counted, since they alone cover several percent of the
# die. Under 1% is taken as an empty picture.
cell_colours = {colour for kind, colour in COLOURS.items() if kind not in OUTLINED + ("pin",)}
scale = width / extent.width()
columns = range(int((die.left - extent.left) * scale) + 3, int((die.right - extent.left) * scale) - 3, 2)
rows = range(int((extent.top - die.top) * scale) + 3, int((extent.top - die.bottom) * scale) - 3, 2)
inked = sum(pixels.pixel(column, row) & 0xffffff in cell_colours for row in rows for column in columns)
share = inked / (len(rows) * len(columns))
if share < 0.01:
    fail("empty picture: cells cover %.2f%% of the die" % (100 * share))
pixels.write_png(os.environ["PNG"])
print("saved %s, %d x %d, cells cover %.0f%% of the die" % (os.environ["PNG"], width, height, 100 * share))
