import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

unit_map, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# UNITS, IN THE ORDER OF THE DATA FLOW
units = [
    ('stream_in', 'stream in', '#44bbdd'),
    ('memory_port', 'memory ports', '#f4c2d7'),
    ('macro', 'SRAM macros', '#d0d0d0'),
    ('sequencer', 'sequencer', '#ff7f0e'),
    ('lanes', 'MAC lanes', '#4477aa'),
    ('transform', 'transform', '#99dd55'),
    ('controller', 'controller', '#cc3311'),
    ('plant', 'plant', '#9467bd'),
    ('stream_out', 'stream out', '#117733'),
    ('apb', 'APB and resets', '#ddcc22'),
    ('probe', 'probe', '#222222'),
    ('clock', 'clock tree', '#888888'),
    ('other', 'no unit found', '#ff00ff'),
]
ink = '#000000'

# CELLS
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('avm_bank_units')
layer_of = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(units)}
text_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)

regions = {name: db.Region() for name, _, _ in units}
macros = []
with open(unit_map) as lines:
    for line in lines:
        unit, name, *corners = line.split()
        if unit == 'die':
            die = db.Box(*map(int, corners[:4]))
            scale = 1000 / int(corners[4])
            continue
        box = db.Box(*map(int, corners)) * scale
        regions[unit].insert(box)
        if unit == 'macro':
            macros.append((name, box))
die = die * scale
for name, region in regions.items():
    top.shapes(layer_of[name]).insert(region.merged())
top.shapes(die_layer).insert(db.Region(die).edges())

# LABELS
# Text is drawn as polygons, so that its size follows the picture and not the screen font.
glyphs = db.TextGenerator.default_generator()


def text(string, height, rotate=False):
    region = glyphs.text(string, layout.dbu, height * layout.dbu / glyphs.dheight())
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    return region


def place(region, x, y):
    bbox = region.bbox()
    top.shapes(text_layer).insert(region.moved(x - bbox.left, y - bbox.bottom))


for name, box in macros:
    label = text(name.replace('.u_macro', '').removeprefix('u_').replace('_', ' '), 36000, rotate=True)
    place(label, box.center().x - label.bbox().width() // 2, box.center().y - label.bbox().height() // 2)

# LEGEND
swatch = 40000
columns = 5
column_width = (die.width() + 200000) // columns
legend_top = die.bottom - 70000
shown = [unit for unit in units if regions[unit[0]].count()]
for index, (name, label, _) in enumerate(shown):
    x = die.left - 100000 + (index % columns) * column_width
    y = legend_top - (index // columns + 1) * 70000
    top.shapes(layer_of[name]).insert(db.Box(x, y, x + swatch, y + swatch))
    top.shapes(die_layer).insert(db.Region(db.Box(x, y, x + swatch, y + swatch)).edges())
    place(text(label, 32000), x + swatch + 20000, y + 4000)

# DRAWING
view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, color):
    props = lay.LayerProperties()
    props.source = f'{layout.get_info(layer).layer}/0@1'
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)


for name, _, color in units:
    show(layer_of[name], color)
show(text_layer, ink)
show(die_layer, ink)

area = top.bbox().enlarged(40000, 40000)
height = round(width * area.height() / area.width())
pixels = view.get_pixels_with_options(width, height, 1, 1, 0, area.to_dtype(layout.dbu))

# PALETTE PNG
# The renderer draws without anti-aliasing, so every pixel is one of the colours above and an
# 8-bit palette keeps the file small. The ARGB words are little-endian, so a pixel's bytes read
# blue, green, red and alpha.
raw = pixels.to_bytes()[8:]
palette = {}
rows = bytearray()
for y in range(height):
    rows.append(0)
    line = raw[y * width * 4:(y + 1) * width * 4]
    for x in range(0, width * 4, 4):
        bgr = line[x:x + 3]
        index = palette.get(bgr)
        if index is None:
            index = palette[bgr] = len(palette)
            if index > 255:
                sys.exit(f'{png_path}: more than 256 colours')
        rows.append(index)
colors = sorted(palette, key=palette.get)


def chunk(kind, data):
    body = kind + data
    return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body))


with open(png_path, 'wb') as out:
    out.write(b'\x89PNG\r\n\x1a\n')
    out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0)))
    out.write(chunk(b'PLTE', b''.join(bytes(reversed(c)) for c in colors)))
    out.write(chunk(b'IDAT', zlib.compress(bytes(rows), 9)))
    out.write(chunk(b'IEND', b''))
print(f'{png_path}: {width} x {height} px, {len(colors)} colours')
