# Congestion map of a global route: wire demand over track capacity in each routing tile
# klayout -zz -r flow/congestion_map.py -rd segments=FILE -rd in_def=DEF -rd platform_dir=DIR
#   -rd adjustments="M2 0.4 .." -rd out_png=PNG
import os
import re
from collections import defaultdict

import pya

kit = platform_dir
pitch = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
horizontal = {"M2", "M4", "M6"}
blocked_by_macros = {"M1", "M2", "M3", "M4"}
words = adjustments.split()
adjustment = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}

# Die and queue RAMs from the DEF, the RAM size from its LEF
with open(os.path.join(kit, "lef", "fakeram7_64x256.lef")) as lef:
    size_line = next(line for line in lef if line.strip().startswith("SIZE")).split()
width, height = float(size_line[1]), float(size_line[3])
with open(in_def) as text:
    definition = text.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
corners = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", definition).groups()]
die = pya.DBox(*corners)
macros = []
for x, y in re.findall(r"fakeram7_64x256 \+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \)", definition):
    macros.append(pya.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))

# Route segments, in database units of 1 nm between tile centres
demand = defaultdict(float)
tile = None
with open(segments) as routes:
    for line in routes:
        fields = line.split()
        if len(fields) != 6 or fields[2] != fields[5]:
            continue
        x1, y1, layer, x2, y2 = int(fields[0]), int(fields[1]), fields[2], int(fields[3]), int(fields[4])
        step = abs(x2 - x1) or abs(y2 - y1)
        if step and (tile is None or step < tile):
            tile = step
        demand[(layer, x1, y1, x2, y2)] += 1
size = tile / 1000.0
columns = int(die.width() / size) + 1
rows = int(die.height() / size) + 1

# A wire between two tile centres uses the tile edges between them; each tile takes its east or north edge
usage = defaultdict(float)
for (layer, x1, y1, x2, y2), count in demand.items():
    i1, i2 = sorted((x1 // tile, x2 // tile))
    j1, j2 = sorted((y1 // tile, y2 // tile))
    if layer in horizontal:
        for i in range(i1, i2):
            usage[("h", i, j1)] += count
    else:
        for j in range(j1, j2):
            usage[("v", i1, j)] += count


def capacity(direction, i, j):
    centre = pya.DPoint((i + 0.5) * size, (j + 0.5) * size)
    covered = any(box.contains(centre) for box in macros)
    total = 0.0
    for layer, track in pitch.items():
        if layer not in adjustment or (layer in horizontal) != (direction == "h"):
            continue
        if covered and layer in blocked_by_macros:
            continue
        total += size / track * (1.0 - adjustment[layer])
    return total


# One box per tile, on a layer per tenth of the ratio
canvas = pya.Layout()
canvas.dbu = 0.001
buckets = [canvas.layer(1000 + level, 0) for level in range(12)]
picture = canvas.create_cell("congestion")
for i in range(columns):
    for j in range(rows):
        ratio = max(usage[(direction, i, j)] / max(capacity(direction, i, j), 1e-9) for direction in ("h", "v"))
        level = min(int(ratio * 10), 11)
        picture.shapes(buckets[level]).insert(pya.DBox(i * size, j * size, (i + 1) * size, (j + 1) * size))
outline = canvas.layer(2000, 0)
for box in macros + [die]:
    picture.shapes(outline).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(canvas, False)
view.max_hier()
view.clear_layers()
for level, layer in enumerate(buckets):
    node = pya.LayerPropertiesNode()
    node.source = f"{1000 + level}/0@1"
    red = min(255, 51 * level)
    green = 200 if level < 6 else max(0, 200 - 50 * (level - 5))
    colour = (red << 16) | (green << 8) | 40 if level < 10 else 0xFF00FF
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "2000/0@1"
node.frame_color = 0xFFFFFF
node.width = 2
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
view.zoom_fit()
height = 800
width = int(height * die.width() / die.height())
view.save_image(out_png, width, height)
print(f"congestion_map: {columns} x {rows} tiles of {size:.2f} um, wrote {out_png}")
