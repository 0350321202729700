# Placement picture of a placed level: macros, cell density, the port buffer columns and spare cells
# klayout -zz -r flow/placement_map.py -rd in_def=DEF -rd lef_files="A.lef B.lef .." -rd out_png=PNG
#   [-rd used_spares=LIST]   spares that a metal-only change used, drawn apart
import re
from collections import defaultdict

import pya

# Cell and macro sizes
size = {}
for path in lef_files.split():
    with open(path) as lef:
        master = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                size[master] = (float(words[1]), float(words[3]))

with open(in_def) as text:
    definition = text.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
corners = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", definition).groups()]
die = pya.DBox(*corners)

# Spares used by a metal-only change, from its list (a header line, then instance and master)
used_names = set()
if globals().get("used_spares"):
    with open(used_spares) as listing:
        used_names = {line.split()[0] for line in listing.read().splitlines()[1:] if line.strip()}

# Cells by kind; a tile's colour is its share of cell area
tile = 2.0
density = defaultdict(float)
macros = []
column_cells = []
spares = []
used = []
pattern = r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM|LOCKED) \( (\S+) (\S+) \) (\S+)"
for name, master, x, y, orient in re.findall(pattern, definition, re.M):
    if master not in size:
        continue
    width, height = size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    box = pya.DBox(left, bottom, left + width, bottom + height)
    if width > 10 or height > 10:
        macros.append(box)
    elif name in used_names:
        used.append(box)
    elif name.startswith("spare_"):
        spares.append(box)
    elif name.startswith("port_buffer_") or name.startswith("column_tap_"):
        column_cells.append(box)
    else:
        density[(int(box.center().x // tile), int(box.center().y // tile))] += width * height

canvas = pya.Layout()
canvas.dbu = 0.001
picture = canvas.create_cell("placement")
levels = [canvas.layer(1000 + level, 0) for level in range(6)]
for (i, j), area in density.items():
    level = min(int(area / (tile * tile) * 10), 5)
    picture.shapes(levels[level]).insert(pya.DBox(i * tile, j * tile, (i + 1) * tile, (j + 1) * tile))
macro_layer = canvas.layer(2000, 0)
for box in macros:
    picture.shapes(macro_layer).insert(box)
column_layer = canvas.layer(3000, 0)
for box in column_cells:
    picture.shapes(column_layer).insert(box)
# A spare is a few sites wide, so each gets a marker large enough to see
spare_layer = canvas.layer(5000, 0)
for box in spares:
    picture.shapes(spare_layer).insert(box.enlarged(1.0, 1.0))
used_layer = canvas.layer(6000, 0)
for box in used:
    picture.shapes(used_layer).insert(box.enlarged(1.0, 1.0))
die_layer = canvas.layer(4000, 0)
picture.shapes(die_layer).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(canvas, False)
view.max_hier()
view.clear_layers()


def show(source, colour, fill=True, width=1):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


show("2000/0@1", 0x4A6A8A)
for level in range(6):
    show(f"{1000 + level}/0@1", (40 + 40 * level) << 16 | (40 + 40 * level) << 8 | 60)
show("3000/0@1", 0xFFB000, width=2)
show("5000/0@1", 0x00E060, width=2)
show("6000/0@1", 0xFF3030, width=2)
show("4000/0@1", 0xFFFFFF, fill=False, width=2)
view.zoom_fit()
height = 800
width = int(height * die.width() / die.height())
view.save_image(out_png, width, height)
print(f"placement_map: {len(macros)} macros, {len(column_cells)} column cells, {len(spares)} spares, "
      f"{len(used)} of them used, wrote {out_png}")
