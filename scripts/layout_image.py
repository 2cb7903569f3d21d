# Layout picture from a DEF of scripts/place_def.tcl, for klayout -zz
# klayout -zz -rd input=FILE.def -rd lefs=A.lef,B.lef -rd macros=C.lef,D.lef -rd title=TEXT -rd out=FILE.png \
#   -r scripts/layout_image.py
import os
import re
import pya

WIDTH = 1300
BIN = 1.0
FONT = 2
# Advance of the stick font per character, in text heights
LETTER = 0.9

# Cell density ramps: plain, under an M7 band and under an M9 strap. The first colour is empty ground.
RAMPS = {
    "plain": [0xffffff, 0xe0e0e0, 0xbdbdbd, 0x969696, 0x6e6e6e, 0x464646],
    "band": [0xdeebf7, 0xb3d1ec, 0x7fb0dc, 0x4a8cc7, 0x2166ac, 0x0b3f78],
    "strap": [0xfde6cf, 0xfbc894, 0xf5a35a, 0xe97e26, 0xc85d0c, 0x8a3d05],
}
MACRO = {"plain": 0xefe6c8, "band": 0xd3dde6, "strap": 0xf3d6b0}
MACRO_FRAME = 0x5a4a20
INK = 0x202020

# Read the DEF
options = pya.LoadLayoutOptions()
# LEF paths would otherwise count from the DEF's folder
lef_paths = [os.path.abspath(path) for path in lefs.split(",") + macros.split(",")]
missing = [path for path in lef_paths if not os.path.isfile(path)]
if missing:
    raise RuntimeError(f"no LEF file {', '.join(missing)}")
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

source = pya.Layout()
source.read(input, options)
top = source.top_cell()
outline = source.find_layer(pya.LayerInfo("OUTLINE"))
strap_layer = source.find_layer(pya.LayerInfo("M9"))
band_layer = source.find_layer(pya.LayerInfo("M7.BLK"))
if top is None or outline is None or strap_layer is None or band_layer is None:
    raise RuntimeError(f"{input}: no die, M9 straps or M7 blockages")
die = top.bbox_per_layer(outline)

# Macro masters from their own LEF files
masters = set()
for path in macros.split(","):
    with open(path) as file:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.M))

# Cell area per bin, macros apart
step = round(BIN / source.dbu)
columns = (die.width() + step - 1) // step
rows = (die.height() + step - 1) // step
area = [0] * (columns * rows)
placed_macros = []
cells = 0
for instance in top.each_inst():
    cell = source.cell(instance.cell_index)
    box = cell.bbox_per_layer(outline).transformed(instance.trans).moved(-die.left, -die.bottom)
    if box.empty():
        raise RuntimeError(f"{cell.name}: no outline, so its LEF view was not read")
    if cell.name in masters:
        placed_macros.append((cell.name, box))
        continue
    cells += 1
    for row in range(box.bottom // step, (box.top - 1) // step + 1):
        height = min(box.top, (row + 1) * step) - max(box.bottom, row * step)
        for column in range(box.left // step, (box.right - 1) // step + 1):
            width = min(box.right, (column + 1) * step) - max(box.left, column * step)
            area[row * columns + column] += width * height
if not cells:
    raise RuntimeError(f"{input}: no standard cells")

# Regions, with the die's lower left corner at the origin
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
origin = pya.Trans(-die.left, -die.bottom)
die_box = die.moved(-die.left, -die.bottom)
die_region = pya.Region(die_box)
bands = (pya.Region(top.begin_shapes_rec(band_layer)).transformed(origin) & die_region).merged()
straps = (pya.Region(top.begin_shapes_rec(strap_layer)).transformed(origin) & die_region).merged()
covers = {"plain": die_region - bands - straps, "band": bands - straps, "strap": straps}
macro_region = pya.Region([box for _, box in placed_macros]).merged()

levels = len(RAMPS["plain"]) - 1
level_regions = [pya.Region() for _ in range(levels + 1)]
for row in range(rows):
    for column in range(columns):
        share = area[row * columns + column] / (step * step)
        if share > 0:
            level = min(int(share * levels) + 1, levels)
            level_regions[level].insert(pya.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))
level_regions = [region.merged() & die_region for region in level_regions]
level_regions[0] = die_region - sum(level_regions[1:], pya.Region())

# Shapes and their styles, in drawing order
styles = []


def draw(region, fill, frame, dither):
    layer = picture.layer(len(styles) + 1, 0)
    canvas.shapes(layer).insert(region)
    styles.append((layer, fill, frame, dither))
    return layer


ramp_layers = {}
for cover, region in covers.items():
    ramp_layers[cover] = [draw((level_region & region) - macro_region, colour, colour, 0)
                          for level_region, colour in zip(level_regions, RAMPS[cover])]
macro_layers = {cover: draw(macro_region & region, MACRO[cover], MACRO[cover], 0) for cover, region in covers.items()}
frame_layer = draw(pya.Region(), MACRO_FRAME, MACRO_FRAME, 1)
for _, box in placed_macros:
    canvas.shapes(frame_layer).insert(box)
draw(die_region, INK, INK, 1)
ink_layer = draw(pya.Region(), INK, INK, 0)


# KLayout marks each text origin with a dot. Every origin is put on a dark edge (a macro frame, the
# die frame or a swatch), and two leading spaces keep the letters clear of it.
def write(string, x, y, size, rotation=0, valign=pya.VAlign.VAlignCenter):
    text = pya.Text("  " + string, pya.Trans(rotation, False, x, y))
    text.size = size
    text.font = FONT
    text.valign = valign
    canvas.shapes(ink_layer).insert(text)
    return x + round((len(string) + 2) * LETTER * size)


# Each macro carries its master name, reading from its lower or left edge
for name, box in placed_macros:
    upright = box.height() > box.width()
    long_side = max(box.width(), box.height())
    short_side = min(box.width(), box.height())
    size = round(min(0.3 * short_side, long_side / ((len(name) + 4) * LETTER)))
    if upright:
        write(name, box.center().x, box.bottom, size, 1)
    else:
        write(name, box.left, box.center().y, size)

# Legend under the die, title over it
micron = round(1 / picture.dbu)
text_size = round(3.2 * micron)
swatch = 4 * micron


def legend(layers, string, x, y):
    for layer in layers:
        canvas.shapes(layer).insert(pya.Box(x, y, x + swatch, y + swatch))
        x += swatch
    return write(string, x, y + swatch // 2, text_size) + 10 * micron


first_row = -10 * micron
second_row = -18 * micron
x = legend(ramp_layers["plain"][1:], f"standard-cell density in {BIN:g} um squares, 0 to 100%, no fill or taps", 0,
           first_row)
canvas.shapes(frame_layer).insert(pya.Box(x, first_row, x + swatch, first_row + swatch))
legend([macro_layers["plain"]], "macro", x, first_row)
x = legend(ramp_layers["band"], "M7 reserved band, with the cells under it", 0, second_row)
legend(ramp_layers["strap"], "M9 power strap, with the cells under it", x, second_row)
write(title, 0, die_box.top, text_size, valign=pya.VAlign.VAlignBottom)
title_row = die_box.top + text_size + micron

# Render, later layers on top
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.clear_layers()
for layer, fill, edge, dither in styles:
    info = picture.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = edge
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 3 * micron
window = pya.Box(-margin, second_row - margin, die_box.right + margin, title_row + margin).to_dtype(picture.dbu)
height = round(WIDTH * window.height() / window.width())
view.zoom_box(window)
view.save_image(out, WIDTH, height)
print(f"{out}: {cells} standard cells, {len(placed_macros)} macros, {straps.count()} M9 straps, "
      f"{bands.count()} M7 bands, {WIDTH} x {height} px")
