# Routing picture of a final GDS, run as: klayout -zz -r flow/lib/layout_picture.py
# GDS names the layout, LYP the kit's layer properties (for the layer numbers), MACRO_LEFS the
# macros' LEF files, PNG the picture and PNG_WIDTH its width in pixels.
import os
import sys

import pya

# Routing layers in drawing order, later ones on top
COLOURS = {
    "M2": 0x3366cc, "M3": 0x00b8d4, "M4": 0x33a02c, "M5": 0xff7f00, "M6": 0xe31a1c, "M7": 0x6a3d9a,
}
OUTLINE = 0x000000
TEXT = 0x202020
LEGEND_SIZE = 4.0


# klayout exits with 0 from a SystemExit that carries a message, so the status is given
def fail(message):
    print("layout_picture.py: " + message, file=sys.stderr)
    sys.exit(1)


for name in ("GDS", "LYP", "MACRO_LEFS", "PNG"):
    if not os.environ.get(name):
        fail("%s is not set" % name)
for path in [os.environ["GDS"], os.environ["LYP"]] + os.environ["MACRO_LEFS"].split():
    if not os.path.isfile(path):
        fail("no file %s" % path)

# Macro sizes in um
sizes = {}
for path in os.environ["MACRO_LEFS"].split():
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
if not sizes:
    fail("no MACRO with a SIZE in %s" % os.environ["MACRO_LEFS"])

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(os.environ["GDS"], True)
layout = view.cellview(index).layout()
if len(layout.top_cells()) != 1:
    fail("%s has %d top cells" % (os.environ["GDS"], len(layout.top_cells())))
top = layout.top_cell()

# Layer numbers of the routing layers, from the names in the kit's layer properties
view.load_layer_props(os.environ["LYP"])
sources = {}
node = view.begin_layers()
while not node.at_end():
    words = node.current().name.split()
    if len(words) >= 2 and words[-2] in COLOURS and words[-1] == "drawing":
        sources[words[-2]] = (node.current().source_layer, node.current().source_datatype)
    node.next()
missing = [name for name in COLOURS if name not in sources]
if missing:
    fail("no drawing layer of %s in %s" % (" ".join(missing), os.environ["LYP"]))
view.clear_layers()

styles = []


def layer(colour, outlined=False):
    styles.append((layout.layer(1000 + len(styles), 0), colour, outlined))
    return styles[-1][0]


# Wires of the top cell
# Only the top cell's shapes are drawn, so that the via and cell geometry stays out. The M2
# followpins lie on every row, about a pixel apart, and would colour the whole core as M2, so
# the supplies' shapes on M2 are left out too.
counts = []
for name, colour in COLOURS.items():
    number, datatype = sources[name]
    metal = layout.find_layer(number, datatype)
    wires = top.shapes(layer(colour))
    if metal is not None:
        for shape in top.shapes(metal).each():
            if name != "M2" or shape.property(1) not in ("VDD", "VSS"):
                wires.insert(shape)
    counts.append("%s %d" % (name, wires.size()))
print("wires:", ", ".join(counts))
if all(count.endswith(" 0") for count in counts):
    fail("no wires on %s in %s" % (" ".join(COLOURS), os.environ["GDS"]))

# Outlines of the die and the macros
# The fake SRAMs have no layout in the kit, so their cells are empty and the outline comes
# from the LEF size.
frames = top.shapes(layer(OUTLINE, True))
die = top.dbbox()
frames.insert(die)
macros = 0
for inst in top.each_inst():
    if inst.cell.name in sizes:
        frames.insert(inst.dcplx_trans * pya.DBox(0, 0, *sizes[inst.cell.name]))
        macros += 1
if not macros:
    fail("no instance of %s in %s" % (" ".join(sorted(sizes)), os.environ["GDS"]))

# Legend under the die
generator = pya.TextGenerator.default_generator()
words = top.shapes(layer(TEXT))
x = die.left
y = die.bottom - 2.0 - LEGEND_SIZE
for label, colour, outlined in [(name, colour, False) for name, colour in COLOURS.items()] + [("macro", OUTLINE, True)]:
    top.shapes(layer(colour, outlined)).insert(pya.DBox(x, y, x + LEGEND_SIZE, y + LEGEND_SIZE))
    height = LEGEND_SIZE * 0.9
    region = generator.text(label, layout.dbu, height / generator.dheight(), False, 0.05 * height)
    region.move(int((x + 1.4 * LEGEND_SIZE) / layout.dbu), int((y + 0.05 * LEGEND_SIZE) / layout.dbu))
    words.insert(region)
    x += 2.4 * LEGEND_SIZE + region.bbox().width() * layout.dbu
extent = pya.DBox(die.left - 2.0, y - 1.5, max(die.right, x) + 2.0, die.top + 2.0)

for layer_index, colour, outlined in styles:
    properties = pya.LayerPropertiesNode()
    information = layout.get_info(layer_index)
    properties.source = "%d/%d@%d" % (information.layer, information.datatype, index + 1)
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

# Share of the die in metal colours
# The outlines are not counted. Under 1% is taken as an empty picture.
scale = width / extent.width()
columns = range(int((die.left - extent.left) * scale) + 3, int((die.right - extent.left) * scale) - 3, 2)
rows = range(int((extent.top - die.top) * scale) + 3, int((extent.top - die.bottom) * scale) - 3, 2)
metal_colours = set(COLOURS.values())
inked = sum(pixels.pixel(column, row) & 0xffffff in metal_colours for row in rows for column in columns)
share = inked / (len(rows) * len(columns))
if share < 0.01:
    fail("empty picture: wires cover %.2f%% of the die" % (100 * share))
pixels.write_png(os.environ["PNG"])
print("saved %s, %d x %d, wires cover %.0f%% of the die, %d macros" % (os.environ["PNG"], width, height, 100 * share, macros))
