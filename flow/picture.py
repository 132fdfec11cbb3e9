import glob
import os
import re
import numpy
import pya

# read the database
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [platform + "/lef/fakeram7_256x256.lef"]
# the default resolution mode leaves every master an empty ghost cell, so
# the LEF abstracts are asked for to get the cell outlines
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_via_geometry = False
config.produce_labels = False
config.produce_pin_names = False

layout = pya.Layout()
layout.read(placed, options)
top = layout.top_cell()
dbu = layout.dbu
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
die = top.bbox_per_layer(outline) if outline is not None else pya.Box()
if die.empty():
    raise RuntimeError("no DIEAREA in " + placed)

# canvas
text_height = 6.0
margin = int(4.0 / dbu)
frame = die.enlarged(margin, margin)
frame.top += margin + int(text_height / dbu)
frame.bottom -= margin + int(text_height / dbu)
pixel = -(-max(frame.width(), frame.height()) // 1000)
width = -(-frame.width() // pixel)
height = -(-frame.height() // pixel)
image = numpy.ones((height, width, 3))
font = pya.TextGenerator.default_generator()


def paint(region, color, saturation=1.0, limit=1.0, blur=1, exponent=1.0):
    coverage = numpy.array(region.rasterize(frame.p1, pya.Vector(pixel, pixel), width, height)) / pixel ** 2
    if blur > 1:
        kernel = numpy.ones(blur) / blur
        coverage = numpy.apply_along_axis(numpy.convolve, 0, coverage, kernel, "same")
        coverage = numpy.apply_along_axis(numpy.convolve, 1, coverage, kernel, "same")
    alpha = limit * numpy.clip(coverage / saturation, 0.0, 1.0)[::-1, :, None] ** exponent
    rgb = numpy.array([color >> 16, (color >> 8) & 255, color & 255]) / 255.0
    image[:] = image * (1.0 - alpha) + rgb * alpha


def text(line, height, x, y):
    region = font.text(line, dbu, height)
    return region.moved(pya.Vector(x - region.bbox().left, y - region.bbox().bottom))


# standard cells
masters = [cell.cell_index() for cell in layout.each_cell()
           if "_ASAP7_75t_" in cell.name and not cell.name.startswith(("FILLER", "TAPCELL", "DECAP"))]
shapes = top.begin_shapes_rec(outline)
shapes.unselect_all_cells()
shapes.select_cells(masters)
paint(pya.Region(shapes), 0xa89c88, 0.7, 0.85, 5)
legend = [("CELLS", 0xa89c88)]

# signal routing
# sparse wires are lifted by the square root so that a single wire stays
# visible, while dense channels are capped to keep the cells readable
routing = ((("M1", "M2", "M3"), 0x4f86c6, 0.4, 0.15, 3, 1.0),
           (("M4", "M5"), 0x2f9e6f, 0.4, 0.2, 1, 0.5),
           (("M6", "M7"), 0xd07a2a, 0.3, 0.35, 1, 0.5))
for names, color, saturation, limit, blur, exponent in routing:
    wires = pya.Region()
    for name in names:
        index = layout.find_layer(pya.LayerInfo(name))
        if index is not None:
            wires.insert(top.shapes(index))
    if not wires.is_empty():
        paint(wires, color, saturation, limit, blur, exponent)
        legend.append((names[0] + "-" + names[-1], color))

# macros
macro = layout.cell("fakeram7_256x256")
if macro is None or macro.parent_cells() == 0:
    raise RuntimeError("no fakeram7_256x256 instance in " + placed)
boxes = pya.Region()
edges = pya.Region()
labels = pya.Region()
for parent in macro.each_parent_inst():
    instance = parent.child_inst()
    box = instance.bbox()
    boxes.insert(box)
    edges.insert(pya.Region(box) - pya.Region(box.enlarged(-pixel, -pixel)))
    name = instance.property(1) or ""
    bank = re.search(r"u_bank(\d+)", name)
    sram = re.search(r"u_sram(\d+)", name)
    lines = ["BANK " + bank.group(1), "SRAM " + sram.group(1)] if bank and sram else [name]
    for row, line in enumerate(lines):
        region = font.text(line, dbu, 5.0)
        shift = int((0.5 * (len(lines) - 1) - row) * 8.5 / dbu)
        labels.insert(region.moved(box.center() - region.bbox().center() + pya.Vector(0, shift)))
paint(boxes, 0xe4e9f2)
paint(edges, 0x3c4658)
paint(labels, 0x202530)

# signal pins
# a pin is narrower than a pixel, so it is marked by a 2.4 um square
marker = int(1.2 / dbu)
pins = pya.Region()
for index in layout.layer_indexes():
    if re.fullmatch(r"M[1-7]\.PIN", layout.get_info(index).name):
        for shape in top.shapes(index).each():
            pins.insert(pya.Box(shape.bbox().center(), shape.bbox().center()).enlarged(marker, marker))
paint(pins.merged(), 0xd03020)
legend.append(("PINS", 0xd03020))

# die outline
paint(pya.Region(die) - pya.Region(die.enlarged(-2 * pixel, -2 * pixel)), 0x000000)

# title and legend
title = "%s  %s  %.2f X %.2f UM" % (top.name, os.path.basename(placed), die.width() * dbu, die.height() * dbu)
paint(text(title, text_height, die.left, die.top + margin), 0x202530)
x = die.left
y = frame.bottom + margin // 2
swatch = int(text_height / dbu)
for label, color in legend:
    paint(pya.Region(pya.Box(x, y, x + swatch, y + swatch)), color, limit=0.7)
    region = text(label, text_height, x + swatch + margin // 2, y)
    paint(region, 0x202530)
    x = region.bbox().right + 2 * margin

# colours are rounded to 6 bits a channel, which keeps the routed layout
# under 300 KB for the README
colors = numpy.clip(numpy.round(image * 63.75) * 4.0, 0, 255).astype(numpy.uint32)
colors = 0xff000000 | colors[:, :, 0] << 16 | colors[:, :, 1] << 8 | colors[:, :, 2]
buffer = pya.PixelBuffer(width, height)
for y, row in enumerate(colors.tolist()):
    for x, color in enumerate(row):
        buffer.set_pixel(x, y, color)
buffer.write_png(picture)
