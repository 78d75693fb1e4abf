# ======================================================================
# picture.py    Layout picture of tme from its shape list
# ======================================================================
# Usage: $PYTHON_EXE flow/picture.py placed|routed SHAPES PNG [WIDTH]

import collections
import sys

import klayout.db as db
import klayout.lay as lay

mode = sys.argv[1]
shapes_path = sys.argv[2]
png_path = sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000

if mode not in ("placed", "routed"):
    sys.exit("picture.py: mode must be placed or routed, not %s" % mode)

# ----------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------

UNITS = [
    ("ingress",  "ingress",               0x1f77b4),
    ("post",     "post",                  0x17becf),
    ("bind",     "bind",                  0xd62728),
    ("template", "template",              0xff7f0e),
    ("counter",  "counter",               0x8c564b),
    ("arrival",  "arrival",               0x2ca02c),
    ("complete", "complete",              0x9467bd),
    ("address",  "address",               0xe377c2),
    ("egress",   "egress",                0xbcbd22),
    ("ring",     "ring",                  0x393b79),
    ("tap",      "TAP",                   0x637939),
    ("bist",     "BIST",                  0x303030),
    ("buffer",   "clock tree and repair", 0x9a9a9a),
]

CLOCKS = {
    "clk":      ("clk (core)",  0xd62728),
    "ring_clk": ("ring_clk",    0x1f77b4),
    "tck":      ("tck (TAP)",   0x2ca02c),
}
OTHER_CLOCK = 0xff7f0e

BLACK = 0x000000
WHITE = 0xffffff
CELL_GREY = 0xd0d0d0
MACRO_FILL = 0xf4f4f4


def lighter(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]

# ----------------------------------------------------------------------
# Shape list
# ----------------------------------------------------------------------

records = collections.defaultdict(list)
with open(shapes_path) as stream:
    for line in stream:
        fields = line.split()
        if fields:
            records[fields[0]].append(fields[1:])

if not records["die"] or not records["design"]:
    sys.exit("picture.py: %s has no die or design line" % shapes_path)
if not records["cell"] or not records["macro"]:
    sys.exit("picture.py: %s has no placed cells or macros" % shapes_path)

design, database = records["design"][0]
die = db.DBox(*[float(value) for value in records["die"][0]])


def box_of(fields):
    return db.DBox(*[float(value) for value in fields[-4:]])

# ----------------------------------------------------------------------
# Page geometry
# ----------------------------------------------------------------------
# The die fills the page width less a margin for the pin marks. The
# legend goes below the die and the title above it, all in microns.

margin = 0.035 * die.width()
scale = (die.width() + 2 * margin) / width
text_height = 12 * scale
CHARACTER_WIDTH = 0.82
line_height = 22 * scale

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
layers = {}
styles = {}


# Layers stack in the order in which they are made, the last on top
def layer(name, fill, frame=None, pattern=0, line_width=1):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
        styles[name] = (fill, frame if frame is not None else fill, pattern, line_width)
    return layers[name]


def text(string, x, y, height, rotate=False, centre=False):
    label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
    label.size = height
    if centre:
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter

    # The view draws every text in its own text colour, and it marks the
    # origin in the layer colour, so the layer is white to hide that dot.
    top.shapes(layer("text", WHITE)).insert(label)


def fitted_label(string, box, largest):
    # Macro names are set in the largest size that fits, across or along
    # the macro, on one line or broken after the wrapper's name.
    choices = [[string]]
    if "." in string:
        head, tail = string.split(".", 1)
        choices.append([head + ".", tail])
    best = None
    for lines in choices:
        for rotate in (False, True):
            along = box.height() if rotate else box.width()
            across = box.width() if rotate else box.height()
            widest = max(len(part) for part in lines) * CHARACTER_WIDTH
            height = min(largest, 0.92 * along / widest, 0.8 * across / (1.5 * len(lines)))
            if best is None or height > best[0] + 1e-6:
                best = (height, lines, rotate)
    height, lines, rotate = best
    for index, part in enumerate(lines):
        offset = ((len(lines) - 1) / 2 - index) * 1.5 * height
        if rotate:
            text(part, box.center().x - offset, box.center().y, height, rotate=True, centre=True)
        else:
            text(part, box.center().x, box.center().y + offset, height, centre=True)


def swatch(x, y, name, label):
    top.shapes(layers[name]).insert(db.DBox(x, y, x + 1.6 * text_height, y + text_height))
    text(label, x + 2.3 * text_height, y, text_height)

# ----------------------------------------------------------------------
# Die, macros and pins
# ----------------------------------------------------------------------

top.shapes(layer("die", WHITE, BLACK, pattern=1)).insert(die)

if mode == "placed":
    for key, _, colour in UNITS:
        layer("cell " + key, colour)
        layer("pin " + key, colour)
        layer("macro " + key, lighter(colour, 0.55), BLACK, line_width=2)
layer("cell", CELL_GREY)
layer("macro", MACRO_FILL, BLACK, line_width=2)

for unit, name, *rest in records["macro"]:
    top.shapes(layers["macro " + unit if mode == "placed" else "macro"]).insert(box_of(rest))

pin_depth = 0.5 * margin
for unit, name, *rest in records["pin"] if mode == "placed" else []:
    box = box_of(rest)
    if box.left <= die.left:
        box = db.DBox(die.left - pin_depth, box.bottom, die.left, box.top)
    elif box.right >= die.right:
        box = db.DBox(die.right, box.bottom, die.right + pin_depth, box.top)
    elif box.bottom <= die.bottom:
        box = db.DBox(box.left, die.bottom - pin_depth, box.right, die.bottom)
    else:
        box = db.DBox(box.left, die.top, box.right, die.top + pin_depth)
    top.shapes(layers["pin " + unit]).insert(box)

# ----------------------------------------------------------------------
# Standard cells and clock shapes
# ----------------------------------------------------------------------

counts = collections.Counter()
for kind in ("cell", "clock"):
    for unit, *rest in records[kind]:
        counts[unit] += 1
        if mode == "placed":
            top.shapes(layers["cell " + unit]).insert(box_of(rest))
        elif kind == "cell":
            top.shapes(layers["cell"]).insert(box_of(rest))

clock_nets = collections.defaultdict(set)
clock_cells = collections.Counter()
wire_kind = None
if mode == "routed":
    for level in ("leaf", "trunk"):
        for kind in ("wire", "guide"):
            for root, wire_level, metal, *rest in records[kind]:
                if wire_level != level:
                    continue
                wire_kind = wire_kind or kind
                colour = CLOCKS.get(root, (root, OTHER_CLOCK))[1]
                if level == "leaf":
                    style = layer("clock %s leaf" % root, lighter(colour, 0.3))
                else:
                    style = layer("clock %s trunk" % root, colour, line_width=2)
                top.shapes(style).insert(box_of(rest))
                clock_nets[root, level].add(metal)
    for unit, *rest in records["clock"]:
        clock_cells["all"] += 1
        top.shapes(layer("clock cell", BLACK)).insert(box_of(rest).enlarged(0.15, 0.15))
    if wire_kind is None:
        sys.exit("picture.py: %s has no clock wires or route guides" % shapes_path)

for unit, name, *rest in records["macro"]:
    fitted_label(name, box_of(rest), text_height * 1.25)

# ----------------------------------------------------------------------
# Title and legend
# ----------------------------------------------------------------------

total = sum(counts.values())
if mode == "placed":
    title = "%s placed (%s): %s standard cells by unit, %d macros" % (
        design, database, "{:,}".format(total), len(records["macro"]))
else:
    title = "%s routed (%s): clock %s, %s standard cells, %d macros" % (
        design, database, "wires" if wire_kind == "wire" else "route guides", "{:,}".format(total), len(records["macro"]))
text(title, die.left - margin + text_height, die.top + margin + 0.6 * text_height, text_height)

entries = []
if mode == "placed":
    for key, label, _ in UNITS:
        entries.append(("cell " + key, "%s  %s" % (label, "{:,}".format(counts[key]))))
    entries.append(("macro bind", "macro, tinted by unit"))
else:
    entries.append(("cell", "standard cell  %s" % "{:,}".format(total)))
    entries.append(("macro", "macro"))
    entries.append(("clock cell", "clock buffer or gate  %s" % "{:,}".format(clock_cells["all"])))
    shapes = "wires" if wire_kind == "wire" else "route guides"
    for root, level in sorted(clock_nets):
        label = CLOCKS.get(root, (root, OTHER_CLOCK))[0]
        reach = "to registers" if level == "leaf" else "between buffers"
        entries.append(("clock %s %s" % (root, level), "%s %s %s" % (label, shapes, reach)))

rows = 5 if len(entries) > 8 else 3
columns = (len(entries) + rows - 1) // rows
legend_top = die.bottom - margin - 0.4 * line_height
x = die.left - margin + text_height
for column in range(columns):
    group = entries[column * rows:(column + 1) * rows]
    for row, (name, label) in enumerate(group):
        swatch(x, legend_top - (row + 1) * line_height, name, label)
    x += (3.5 + CHARACTER_WIDTH * max(len(label) for _, label in group)) * text_height

if mode == "placed":
    notes = ["Gates that synthesis left unnamed take the unit of the registers that they feed.",
             "Pin marks outside the die take the unit that they connect to."]
    for note in notes:
        text(note, die.left - margin + text_height, legend_top - (rows + 1) * line_height, text_height)
        rows += 1

# Scale bar right of the legend, or below it when the legend is wide
bar = max(length for length in (1, 2, 5, 10, 20, 50, 100, 200, 500) if length <= 0.25 * die.width())
bar_right = die.right + margin - text_height
bar_bottom = legend_top - line_height
if bar_right - bar < x:
    rows += 1
    bar_bottom = legend_top - rows * line_height
top.shapes(layer("scale", BLACK)).insert(db.DBox(bar_right - bar, bar_bottom, bar_right, bar_bottom + 0.35 * text_height))
text("%g um" % bar, bar_right - bar / 2, bar_bottom + 1.3 * text_height, text_height, centre=True)

page = db.DBox(die.left - margin, legend_top - (rows + 0.6) * line_height,
               die.right + margin, die.top + margin + 2.0 * line_height)

# ----------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

for name in sorted(layers, key=lambda name: layers[name]):
    fill, frame, pattern, line_width = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(layers[name]).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(page)
height = int(round(width * page.height() / page.width()))
view.save_image_with_options(png_path, width, height, 0, 1, 0, page, False)
print("picture.py: %s %dx%d from %s" % (png_path, width, height, database))
