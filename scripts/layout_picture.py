import collections
import math
import os
import sys

import numpy
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_layout as fl

PIN_COLOURS = {
    "cmd_": "#b00020",
    "prq_": "#e65100",
    "fill_": "#0d47a1",
    "axi_": "#6a1b9a",
    "reg_": "#5d4037",
    "scan_": "#1b5e20",
    "other": "#000000",
}
MACRO_FILL = "#aac8ec"
MACRO_FRAME = "#102a43"

# a pixel shows fill only where logic covers less than this share of it
LOGIC_SHARE = 0.25

def_file = os.environ["DEF_FILE"]
lef_files = os.environ["LEFS"].split()
picture = os.environ["PICTURE"]
source = os.environ["SOURCE"]
width_px = int(os.environ.get("WIDTH", "1000"))

layout, macros, cells = fl.load(def_file, lef_files)
die = layout.die

# canvas in microns: pin labels round the die, the legend east of it, the caption below
margin = 14.0
legend_um = 92.0
caption_um = 12.0
left, right = die[0] - margin, die[2] + margin + legend_um
bottom, top = die[1] - margin - caption_um, die[3] + margin
scale = width_px / (right - left)
height_px = math.ceil((top - bottom) * scale)
font_px = 11


def px(x):
    return (x - left) * scale


def py(y):
    return (top - y) * scale


# standard cells: each pixel takes the unit with the most cell area in it
units = [unit for unit, _, _ in fl.UNITS]
fill_index = units.index("fill")
category = numpy.array([units.index(fl.unit_of(cell, layout.wrappers)) for cell in cells])
counts = collections.Counter(units[index] for index in category)
x1 = numpy.array([px(cell.x) for cell in cells])
x2 = numpy.array([px(cell.x + cell.width) for cell in cells])
y1 = numpy.array([py(cell.y + cell.height) for cell in cells])
y2 = numpy.array([py(cell.y) for cell in cells])
coverage = numpy.zeros((len(units), height_px, width_px))
span_x = int(numpy.max(numpy.ceil(x2) - numpy.floor(x1)))
span_y = int(numpy.max(numpy.ceil(y2) - numpy.floor(y1)))
for step_x in range(span_x):
    column = numpy.floor(x1) + step_x
    overlap_x = numpy.minimum(x2, column + 1) - numpy.maximum(x1, column)
    for step_y in range(span_y):
        row = numpy.floor(y1) + step_y
        overlap_y = numpy.minimum(y2, row + 1) - numpy.maximum(y1, row)
        keep = (overlap_x > 0) & (overlap_y > 0)
        numpy.add.at(coverage, (category[keep], row[keep].astype(int), column[keep].astype(int)),
                     overlap_x[keep] * overlap_y[keep])

logic = coverage.copy()
logic[fill_index] = 0
winner = numpy.where(logic.sum(axis=0) >= LOGIC_SHARE, logic.argmax(axis=0), fill_index)
covered = coverage.sum(axis=0) > 0.2
palette = numpy.array([[int(colour[i:i + 2], 16) for i in (1, 3, 5)] for _, _, colour in fl.UNITS], dtype=numpy.uint8)
pixels = numpy.full((height_px, width_px, 3), 255, dtype=numpy.uint8)
pixels[covered] = palette[winner[covered]]
image = pya.QImage.fromData(b"P6 %d %d 255\n" % (width_px, height_px) + pixels.tobytes())

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(font_px)
painter.setFont(font)
metrics = pya.QFontMetrics(font)


def pen(colour, width=1.0):
    line = pya.QPen(pya.QColor(colour))
    line.setWidthF(width)
    return line


def text(string, x, y, anchor="left", vertical=False, colour="#000000", ground=None):
    width = metrics.horizontalAdvance(string)
    shift = {"left": 0, "centre": -width / 2, "right": -width}[anchor]
    painter.save()
    painter.translate(x, y)
    if vertical:
        painter.rotate(-90)
    if ground:
        painter.fillRect(pya.QRectF(shift - 2, -metrics.ascent() / 2 - 3, width + 4, metrics.ascent() + 6),
                         pya.QColor(ground))
    painter.setPen(pen(colour))
    painter.drawText(pya.QPointF(shift, metrics.ascent() / 2 - 1), string)
    painter.restore()


# die
painter.setBrush(pya.QBrush())
painter.setPen(pen("#000000"))
painter.drawRect(pya.QRectF(px(die[0]), py(die[3]), (die[2] - die[0]) * scale, (die[3] - die[1]) * scale))

# macros with their wrapper names
painter.setBrush(pya.QBrush(pya.QColor(MACRO_FILL)))
for macro in macros:
    painter.setPen(pen(MACRO_FRAME, 1.5))
    rectangle = pya.QRectF(px(macro.x), py(macro.y + macro.height), macro.width * scale, macro.height * scale)
    painter.drawRect(rectangle)
    name = fl.wrapper_of(macro)
    width = metrics.horizontalAdvance(name)
    centre = rectangle.center()
    if rectangle.height > width + 6 and rectangle.width > font_px + 4:
        text(name, centre.x, centre.y, anchor="centre", vertical=True, colour=MACRO_FRAME)
    elif rectangle.width > width + 6:
        text(name, centre.x, centre.y, anchor="centre", colour=MACRO_FRAME)
    else:
        text(name, rectangle.right + 5, centre.y, colour=MACRO_FRAME, ground="#ffffff")
painter.setBrush(pya.QBrush())

# pin groups: a tick outward from the edge for each pin, and a label for each run of pins
tick = 3.0 * scale
runs = collections.defaultdict(list)
for pin in layout.pins:
    group = fl.pin_group(pin.name)
    edge = fl.pin_edge(pin, die)
    painter.setPen(pen(PIN_COLOURS[group], 1.0))
    x, y = px(pin.x), py(pin.y)
    if edge == "west":
        painter.drawLine(pya.QPointF(px(die[0]) - tick, y), pya.QPointF(px(die[0]), y))
        runs[edge].append((pin.y, group, pin.name))
    elif edge == "east":
        painter.drawLine(pya.QPointF(px(die[2]), y), pya.QPointF(px(die[2]) + tick, y))
        runs[edge].append((pin.y, group, pin.name))
    elif edge == "south":
        painter.drawLine(pya.QPointF(x, py(die[1])), pya.QPointF(x, py(die[1]) + tick))
        runs[edge].append((pin.x, group, pin.name))
    else:
        painter.drawLine(pya.QPointF(x, py(die[3]) - tick), pya.QPointF(x, py(die[3])))
        runs[edge].append((pin.x, group, pin.name))

for edge, members in runs.items():
    labels = []
    for group in sorted({member[1] for member in members}):
        places = sorted(member for member in members if member[1] == group)
        clusters = [[places[0]]]
        for place in places[1:]:
            if place[0] - clusters[-1][-1][0] > 25.0:
                clusters.append([])
            clusters[-1].append(place)
        for cluster in clusters:
            if group == "other":
                name = ", ".join(sorted(member[2] for member in cluster))
            else:
                name = f"{group}* ({len(cluster)})"
            labels.append(((cluster[0][0] + cluster[-1][0]) / 2, name, group))
    # labels that would overlap move one line further out
    lines = []
    low, high = (die[1], die[3]) if edge in ("west", "east") else (die[0] - margin, die[2] + margin)
    for along, name, group in sorted(labels):
        half = (metrics.horizontalAdvance(name) / 2 + 6) / scale
        along = min(max(along, low + half), high - half)
        level = 0
        while level < len(lines) and lines[level] > along - half:
            level += 1
        if level == len(lines):
            lines.append(0)
        lines[level] = along + half
        out = tick + 2 + font_px * (level + 0.7) * 1.1
        colour = PIN_COLOURS[group]
        if edge == "west":
            text(name, px(die[0]) - out, py(along), anchor="centre", vertical=True, colour=colour)
        elif edge == "east":
            text(name, px(die[2]) + out, py(along), anchor="centre", vertical=True, colour=colour)
        elif edge == "south":
            text(name, px(along), py(die[1]) + out, anchor="centre", colour=colour)
        else:
            text(name, px(along), py(die[3]) - out, anchor="centre", colour=colour)

# legend
x = px(die[2] + margin) + 8
y = py(die[3]) + 4
step = font_px * 1.6
text("standard cells by unit", x, y)
y += step
for unit, title, colour in fl.UNITS:
    if not counts[unit]:
        continue
    painter.fillRect(pya.QRectF(x, y - 5, 12, 10), pya.QColor(colour))
    name = unit if unit.startswith("u_") else title
    text(f"{name} ({counts[unit]:,})", x + 18, y)
    y += step
y += step / 2
painter.setBrush(pya.QBrush(pya.QColor(MACRO_FILL)))
painter.setPen(pen(MACRO_FRAME, 1.5))
painter.drawRect(pya.QRectF(x, y - 5, 12, 10))
painter.setBrush(pya.QBrush())
text(f"SRAM macro, wrapper name ({len(macros)})", x + 18, y)
y += step
painter.setPen(pen(PIN_COLOURS["fill_"], 1.0))
for offset in range(0, 12, 2):
    painter.drawLine(pya.QPointF(x + offset, y - 5), pya.QPointF(x + offset, y + 5))
text("pins by port prefix (count)", x + 18, y)

# caption
logic_cells = sum(count for unit, count in counts.items() if unit != "fill")
caption = [
    f"{layout.design}, {source}. {logic_cells:,} cells without fill, {len(macros)} SRAM macros, "
    f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um.",
    "Drawn by scripts/layout_picture.py (make picture) from the layout's DEF; each pixel takes the unit with "
    "the most cell area in it. No wires or supply mesh.",
]
for number, line in enumerate(caption):
    text(line, 6, py(die[1] - margin) + 4 + number * step)
painter.end()

# a palette image keeps the file small
indexed = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
if not indexed.save(picture, "PNG"):
    raise SystemExit(f"could not write {picture}")
print(f"{picture}: {width_px} x {height_px} px, {os.path.getsize(picture):,} bytes")
for unit, _, _ in fl.UNITS:
    print(f"{unit}\t{counts[unit]}")
