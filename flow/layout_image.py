import math
import os
import sys

import odb
import klayout.db as kdb
import klayout.lay as lay

database_path, image_path = sys.argv[1:3]
if not os.path.isfile(database_path):
    sys.exit(f"layout_image: {database_path} is missing")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def outline(area, width):
    return kdb.Region(area) - kdb.Region(area.enlarged(-round(width * micron)))


def mix(colour, tint, share):
    channels = [(colour >> shift & 255) * (1 - share) + (tint >> shift & 255) * share for shift in (16, 8, 0)]
    return sum(round(value) << shift for value, shift in zip(channels, (16, 8, 0)))


die = box(block.getDieArea())
core = box(block.getCoreArea())

# cells and SRAMs
# Fillers, decaps and well taps would fill every row of the routed database, so only cells
# with a function count.
physical_only = {"CORE_SPACER", "CORE_WELLTAP"}
cells = []
srams = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        srams.append(inst)
    elif master.getType() not in physical_only:
        cells.append(box(inst.getBBox()))
srams.sort(key=lambda inst: inst.getName())
sram_area = kdb.Region([box(inst.getBBox()) for inst in srams])

bands = kdb.Region()
for obstruction in block.getObstructions():
    if obstruction.getBBox().getTechLayer().getName() == "M7":
        bands.insert(box(obstruction.getBBox()))
if bands.is_empty():
    sys.exit("layout_image: the database has no M7 obstructions")
band_count = bands.count()
bands.merge()

# cell density
# Cell area is summed in square bins of eight rows and divided by the part of each bin that
# no SRAM covers.
bin_size = 8 * block.getRows()[0].getSite().getHeight()
bin_columns = math.ceil(core.width() / bin_size)
bin_rows = math.ceil(core.height() / bin_size)
cell_area = [[0] * bin_columns for row in range(bin_rows)]
for cell in cells:
    for row in range((cell.bottom - core.bottom) // bin_size, (cell.top - 1 - core.bottom) // bin_size + 1):
        for column in range((cell.left - core.left) // bin_size, (cell.right - 1 - core.left) // bin_size + 1):
            x = core.left + column * bin_size
            y = core.bottom + row * bin_size
            cell_area[row][column] += (cell & kdb.Box(x, y, x + bin_size, y + bin_size)).area()

steps = [0.05, 0.2, 0.35, 0.5, 0.65, 0.8]
greens = [0xe6f3df, 0xcbe6bd, 0xa9d697, 0x84c26f, 0x5fa84c, 0x3f8a33]
levels = [kdb.Region() for step in steps]
for row in range(bin_rows):
    for column in range(bin_columns):
        x = core.left + column * bin_size
        y = core.bottom + row * bin_size
        square = kdb.Box(x, y, min(x + bin_size, core.right), min(y + bin_size, core.top))
        free = square.area() - (sram_area & kdb.Region(square)).area()
        if free < square.area() / 4:
            continue
        level = sum(cell_area[row][column] >= step * free for step in steps) - 1
        if level >= 0:
            levels[level].insert(square)

layout = kdb.Layout()
layout.dbu = 1 / micron
top = layout.create_cell("layout")
drawing = []
texts = {}


def draw(region, colour):
    layer = layout.layer(len(drawing) + 1, 0)
    top.shapes(layer).insert(region)
    drawing.append((layer, colour))


# The view marks the origin of every text with a dot in its layer's frame colour. Texts are
# therefore grouped by the colour under their origin, which their layer takes as its frame.
def write(string, x, y, size, under=0xffffff, rotated=False):
    text = kdb.Text(string, kdb.Trans(kdb.Trans.R90 if rotated else kdb.Trans.R0, round(x), round(y)))
    text.size = round(size * micron)
    text.halign = kdb.HAlign.HAlignCenter if rotated else kdb.HAlign.HAlignLeft
    text.valign = kdb.VAlign.VAlignCenter
    texts.setdefault(under, []).append(text)


# legend below the die
# The width of a string in the stroke font is taken as 0.8 of its size per character.
def after(string, x, size=3):
    write(string, x, row_y, size)
    return x + round(0.8 * size * len(string) * micron)


row_y = die.bottom - round(7 * micron)
half_height = round(1.8 * micron)
swatch = round(5 * micron)
gap = round(2 * micron)
x = after("cell density 5%", die.left) + gap
legend_density = [kdb.Region() for step in steps]
for level in range(len(steps)):
    legend_density[level].insert(kdb.Box(x, row_y - half_height, x + swatch, row_y + half_height))
    x += swatch
x = after(f"{round(steps[-1] * 100)}% and more", x + gap) + 6 * gap

pitch = bands.bbox().width() // band_count
legend_bands = kdb.Region()
for index in range(4):
    left = x + index * pitch
    legend_bands.insert(kdb.Box(left, row_y - half_height, left + bands[0].bbox().width(), row_y + half_height))
legend_background = kdb.Region(legend_bands.bbox())
x = after("M7 reserved", legend_bands.bbox().right + gap) + 6 * gap

legend_sram = kdb.Box(x, row_y - half_height, x + 2 * swatch, row_y + half_height)
after("SRAM", legend_sram.right + gap)

# The view has no transparency, so every area under an M7 band is drawn in a darker shade
# of its own colour.
shade = 0x303030
background = kdb.Region(die) + legend_background
for level, colour in enumerate(greens):
    area = levels[level] + legend_density[level]
    draw(area - bands, colour)
    draw(area & (bands + legend_bands), mix(colour, shade, 0.25))
    background -= area
draw(background & (bands + legend_bands), mix(0xffffff, shade, 0.25))
sram_all = sram_area + kdb.Region(legend_sram)
sram_fill = 0xeef0f8
draw(sram_all - bands, sram_fill)
draw(sram_all & bands, mix(sram_fill, shade, 0.25))

# SRAM outlines and names
navy = 0x1c2c78
sram_frames = outline(legend_sram, 0.5)
for inst in srams:
    area = box(inst.getBBox())
    sram_frames += outline(area, 0.5)
    centre = area.center()
    under = sram_fill if bands.interacting(kdb.Region(kdb.Box(centre, centre).enlarged(1))).is_empty() \
        else mix(sram_fill, shade, 0.25)
    write(inst.getName(), centre.x, centre.y, 4, under, rotated=True)
draw(sram_frames, navy)

draw(outline(core, 0.25), 0x808080)
draw(outline(die, 0.6), 0x000000)

# Pins are a few tens of nanometres wide, so each is drawn enlarged by 0.4 um.
pins = kdb.Region()
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in port.getBPins():
        pins.insert(box(pin.getBBox()).enlarged(round(0.4 * micron)))
draw(pins, 0x202020)

for under in sorted(texts):
    layer = layout.layer(len(drawing) + 1, 0)
    for text in texts[under]:
        top.shapes(layer).insert(text)
    drawing.append((layer, under))

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for layer, colour in drawing:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# With lazy text rendering on, the view drew none of the names. Font 2 is the plain stroke
# font, which scales and turns with its text.
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#141414")

# The image is drawn at three times its size and reduced. The line width of 6 gives the
# stroke font of the names two pixels after the reduction.
frame = die.enlarged(round(2 * micron)) + kdb.Box(die.left, row_y - round(5 * micron), die.right, die.top)
width = 1000
height = round(width * frame.height() / frame.width())
view.save_image_with_options(image_path, width, height, 6, 3, 0, frame.to_dtype(layout.dbu), False)
print(f"layout_image: {len(srams)} SRAMs, {len(cells)} cells, {band_count} M7 bands, {image_path}")
