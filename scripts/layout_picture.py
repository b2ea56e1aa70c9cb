# ---------------------------------------------------------------
# layout_picture.py : README layout picture with its legend
# ---------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------
# Colours
# ---------------------------------------------------------------

UNITS = [
    ("u_bm",        0x332288),
    ("u_list",      0xCC6677),
    ("u_mac",       0x117733),
    ("u_regs",      0x88CCEE),
    ("u_traceback", 0xDDCC77),
    ("u_corr",      0xAA4499),
    ("u_sample_if", 0x44AA99),
    ("u_ctrl",      0x882255),
    ("u_bridge",    0x999933),
    ("u_ahb",       0xEE7733),
    ("spare",       0x000000),
]
OTHER = ("other", 0xBBBBBB)

SRAMS = [
    ("u_bb 256x64", "fakeram_256x64",  0x777777, 15),
    ("u_tb 64x256", "fakeram7_64x256", 0x777777, 5),
]

PIN_GROUPS = [
    ("sample bus",     r"smp_(in|out)",            0x0077BB),
    ("result",         r"res_\w+",                 0xEE3377),
    ("clocks, resets", r"clk|hclk|rst_n|hresetn",  0x009988),
    ("scan",           r"scan_\w+",                0xCC3311),
    ("AHB-Lite, irq",  r"h(addr|wdata|rdata|sel|trans|size|write|ready|readyout|resp)|irq", 0x555555),
]

# ---------------------------------------------------------------
# Sizes in um
# ---------------------------------------------------------------

TEXT_MAG    = 11.0
LINE_PITCH  = 12.0
SWATCH      = 9.0
PIN_LENGTH  = 6.0
PIN_WIDTH   = 0.4
CLOSING     = 0.4
MARGIN      = 4.0
LEGEND_GAP  = 10.0
SCALE_BAR   = 50.0
IMAGE_SCALE = 3.1


def fail(text):
    print(f"ERROR layout_picture: {text}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: layout_picture.py BOXES PNG")
boxes_path, image_path = sys.argv[1:]

# ---------------------------------------------------------------
# Boxes
# ---------------------------------------------------------------

unit_boxes = {name: [] for name, _ in [OTHER] + UNITS}
srams = []
pins = []
die = None
dbu = None
try:
    boxes_file = open(boxes_path)
except OSError as error:
    fail(f"cannot read {boxes_path}: {error.strerror}")
fields_of = {"dbu": 2, "die": 5, "cell": 6, "sram": 7, "pin": 6}
with boxes_file:
    for number, line in enumerate(boxes_file, 1):
        fields = line.split()
        try:
            if not fields or fields_of.get(fields[0]) != len(fields):
                raise ValueError
            if fields[0] == "dbu":
                dbu = 1.0 / int(fields[1])
            elif fields[0] == "die":
                die = db.Box(*map(int, fields[1:5]))
            elif fields[0] == "cell":
                unit = fields[1] if fields[1] in unit_boxes else OTHER[0]
                unit_boxes[unit].append(db.Box(*map(int, fields[2:6])))
            elif fields[0] == "sram":
                srams.append((fields[1], fields[2], db.Box(*map(int, fields[3:7]))))
            else:
                pins.append((fields[1], db.Box(*map(int, fields[2:6]))))
        except (ValueError, ZeroDivisionError):
            fail(f"{boxes_path}:{number}: cannot read '{line.strip()}'")

if dbu is None or die is None:
    fail(f"{boxes_path} gives no dbu or die line")
for name, boxes in unit_boxes.items():
    if not boxes:
        fail(f"unit {name} has no cells")
    print(f"{name:12s} {len(boxes):6d} cells")
if not srams:
    fail("no SRAM in the layout")
if not pins:
    fail("no signal pin in the layout")

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------

layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("usfd_picture")
font = db.TextGenerator.default_generator()
micron = round(1.0 / dbu)
styles = []


def add_layer(fill, frame=None, pattern=0, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, fill if frame is None else frame, pattern, width))
    return index


def text(layer, string, x, y, rotate=False):
    shapes = font.text(string, dbu, TEXT_MAG)
    turn = 1 if rotate else 0
    top.shapes(layer).insert(shapes.transformed(db.Trans(turn, False, round(x * micron), round(y * micron))))


def box(x0, y0, x1, y1):
    return db.Box(round(x0 * micron), round(y0 * micron), round(x1 * micron), round(y1 * micron))


die_layer = add_layer(0xF4F4F4, 0x202020, 0, 2)
top.shapes(die_layer).insert(die)

# Cells of one unit are closed by a fraction of a micron, so the filler
# gaps in a row don't break the unit into speckles at this scale. Smaller
# units are drawn later, on top.
unit_layers = {}
closing = round(CLOSING * micron)
for name, colour in [OTHER] + UNITS:
    unit_layers[name] = add_layer(colour)
    region = db.Region(unit_boxes[name]).merged().sized(closing).sized(-closing)
    top.shapes(unit_layers[name]).insert(region)

sram_layers = {}
for label, master, colour, pattern in SRAMS:
    sram_layers[master] = add_layer(colour, 0x000000, pattern, 2)
text_layer = add_layer(0x000000)
for instance, master, outline in srams:
    if master not in sram_layers:
        fail(f"SRAM {instance} has an unknown master {master}")
    top.shapes(sram_layers[master]).insert(outline)
    name = instance.split("/")[0]
    x = outline.center().x * dbu + 0.35 * TEXT_MAG
    y = outline.center().y * dbu - 0.3 * TEXT_MAG * len(name)
    text(text_layer, name, x, y, rotate=True)

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

# A pin is drawn as a mark outside its die edge, widened to be seen.
pin_layers = {}
for label, pattern, colour in PIN_GROUPS:
    pin_layers[label] = add_layer(colour)
length = round(PIN_LENGTH * micron)
half = round(PIN_WIDTH * micron / 2)
for name, outline in pins:
    port = name.split("[")[0]
    group = next((label for label, pattern, colour in PIN_GROUPS if re.fullmatch(pattern, port)), None)
    if group is None:
        fail(f"pin {name} belongs to no pin group")
    center = outline.center()
    if outline.left <= die.left:
        mark = db.Box(die.left - length, center.y - half, die.left, center.y + half)
    elif outline.right >= die.right:
        mark = db.Box(die.right, center.y - half, die.right + length, center.y + half)
    elif outline.bottom <= die.bottom:
        mark = db.Box(center.x - half, die.bottom - length, center.x + half, die.bottom)
    elif outline.top >= die.top:
        mark = db.Box(center.x - half, die.top, center.x + half, die.top + length)
    else:
        fail(f"pin {name} is not on the die edge")
    top.shapes(pin_layers[group]).insert(mark)

# ---------------------------------------------------------------
# Legend
# ---------------------------------------------------------------

left = die.right * dbu + PIN_LENGTH + LEGEND_GAP
y = die.top * dbu + PIN_LENGTH - 0.7 * TEXT_MAG
for heading, entries in (
    ("Units", [(name, unit_layers[name]) for name, _ in UNITS + [OTHER]]),
    ("SRAMs", [(label, sram_layers[master]) for label, master, _, _ in SRAMS]),
    ("Pins", [(label, pin_layers[label]) for label, _, _ in PIN_GROUPS]),
):
    text(text_layer, heading, left, y)
    y -= LINE_PITCH
    for label, layer in entries:
        top.shapes(layer).insert(box(left, y - 1.0, left + SWATCH, y - 1.0 + SWATCH))
        text(text_layer, label, left + SWATCH + 3.0, y)
        y -= LINE_PITCH
    y -= 0.4 * LINE_PITCH

# Scale bar under the die, clear of the south pins
scale_layer = add_layer(0x000000)
scale_x = die.left * dbu
scale_y = die.bottom * dbu - PIN_LENGTH - 12.0
top.shapes(scale_layer).insert(box(scale_x, scale_y - 1.5, scale_x + SCALE_BAR, scale_y))
top.shapes(scale_layer).insert(box(scale_x, scale_y - 1.5, scale_x + 1.0, scale_y + 2.0))
top.shapes(scale_layer).insert(box(scale_x + SCALE_BAR - 1.0, scale_y - 1.5, scale_x + SCALE_BAR, scale_y + 2.0))
text(text_layer, f"{SCALE_BAR:.0f} um", scale_x + SCALE_BAR + 3.0, scale_y - 1.5)

# ---------------------------------------------------------------
# Image
# ---------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = top.dbbox().enlarged(MARGIN, MARGIN)
width = round(frame.width() * IMAGE_SCALE)
height = round(frame.height() * IMAGE_SCALE)
view.save_image_with_options(image_path, width, height, 0, 3, 0, frame, False)
print(f"layout_picture: {image_path} {width} x {height} px")
