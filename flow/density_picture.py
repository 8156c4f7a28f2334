# Placement picture of a routed level without its wires
#
# Draws the die, the macros and the hardened partitions as boxes, and the
# standard cells as a density map (cell area over bin area, fill, taps and
# decap left out), from the DEF's components and the LEF sizes:
#   python3 density_picture.py DEF IMAGE WIDTH LEF...

import re
import struct
import sys
import zlib

import numpy

design, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lefs = sys.argv[4:]
print(f"density picture of {design}")

# macro sizes from the LEF files, in um
sizes = {}
for lef in lefs:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))

# die and placed components from the DEF
with open(design) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die_x0, die_y0, die_x1, die_y1 = (int(value) / units for value in corners.groups())
scale = width / (die_x1 - die_x0)
height = int((die_y1 - die_y0) * scale) + 1
section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section)

# Sort the components into standard cells, macros and partitions, and sum
# the cells in bins of about 4 um.
left_out = ("FILLER", "TAPCELL", "DECAP")
bin_size = max(2, round(4.0 * scale))
cell_area = numpy.zeros((height // bin_size + 1, width // bin_size + 1))
blocks = []
macros = []
missing = set()
for name, master, x, y, orientation in placed:
    if master.startswith(left_out):
        continue
    if master not in sizes:
        missing.add(master)
        continue
    size_x, size_y = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = (int(x) / units, int(y) / units, int(x) / units + size_x, int(y) / units + size_y)
    if master.startswith("ssm_part"):
        blocks.append(box)
    elif master.startswith("fake"):
        macros.append(box)
    else:
        column = min(cell_area.shape[1] - 1, int((box[0] + size_x / 2 - die_x0) * scale) // bin_size)
        row = min(cell_area.shape[0] - 1, int((die_y1 - box[1] - size_y / 2) * scale) // bin_size)
        cell_area[row, column] += size_x * size_y
if missing:
    sys.exit(f"density_picture: no LEF size for {' '.join(sorted(missing))}")
if not blocks and not macros and not cell_area.any():
    sys.exit("density_picture: no instance found")
bin_area = (bin_size / scale) ** 2
density = numpy.clip(cell_area / bin_area, 0.0, 1.0)

# Paint: white background, density from white to dark blue.
pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
for y in range(density.shape[0]):
    for x in range(density.shape[1]):
        level = density[y, x]
        if level > 0:
            colour = (255 - 225 * level, 255 - 200 * level, 255 - 80 * level)
            pixels[y * bin_size:(y + 1) * bin_size, x * bin_size:(x + 1) * bin_size] = colour


# Draw a box, filled or as an outline.
def paint(box, colour, fill):
    x0 = max(0, int((box[0] - die_x0) * scale))
    x1 = min(width - 1, int((box[2] - die_x0) * scale))
    y0 = max(0, int((die_y1 - box[3]) * scale))
    y1 = min(height - 1, int((die_y1 - box[1]) * scale))
    if fill:
        pixels[y0:y1 + 1, x0:x1 + 1] = colour
    else:
        for line in (2, 3):
            pixels[y0:y1 + 1, [x0 + line - 2, x1 - line + 2]] = colour
            pixels[[y0 + line - 2, y1 - line + 2], x0:x1 + 1] = colour


for box in macros:
    paint(box, (150, 150, 150), True)
for box in blocks:
    paint(box, (200, 60, 40), False)
paint((die_x0, die_y0, die_x1, die_y1), (0, 0, 0), False)
print(f"{len(blocks)} partitions, {len(macros)} macros, peak bin density {density.max():.2f}")

# write the PNG
raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"picture written to {image}")
