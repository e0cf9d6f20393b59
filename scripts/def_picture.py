import re
import struct
import sys
import zlib

# pictures of a routed DEF without the power grid: "routed" draws every signal
# wire by layer, "clock" the clock nets alone, trunks from the clock ports in
# red and gated trees in blue, with the clock gates as black dots; macros are
# grey with a black frame in both
macro_sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram7_64x256": (33.25, 46.8)}
layer_colours = {
    "M2": (215, 215, 215),
    "M3": (120, 170, 230),
    "M4": (110, 190, 120),
    "M5": (235, 170, 80),
    "M6": (190, 120, 200),
    "M7": (220, 80, 80),
}
width = 900

kind, def_path, png_path = sys.argv[1:4]
if kind not in ("routed", "clock"):
    sys.exit(f"unknown picture {kind}")
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def paint(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        line = image[height - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            line[column] = colour


components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
macros = []
gates = []
for name, master, x, y, orient in pattern.findall(components):
    x = int(x) / units
    y = int(y) / units
    if master in macro_sizes:
        w, h = macro_sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        macros.append((x, y, x + w, y + h))
    elif master.startswith("ICG"):
        gates.append((x, y))
for x0, y0, x1, y1 in macros:
    paint(x0, y0, x1, y1, (185, 185, 185))

nets = text[text.index("\nNETS"):text.index("END NETS")]
drawn = 0
for net in nets.split(";"):
    clock = "+ USE CLOCK" in net
    if kind == "clock" and not clock:
        continue
    header = net.strip().split()
    trunk = len(header) > 1 and re.search(r"vclk|hclk", header[1]) is not None
    for segment in re.split(r"\+ ROUTED|\bNEW\b", net)[1:]:
        words = segment.split()
        if not words or words[0] not in layer_colours:
            continue
        if kind == "clock":
            colour = (210, 40, 40) if trunk else (60, 110, 220)
        else:
            colour = layer_colours[words[0]]
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            paint(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), colour)
            drawn += 1
if drawn == 0:
    sys.exit(f"{def_path}: no routed {'clock ' if kind == 'clock' else ''}net")

for x0, y0, x1, y1 in macros:
    paint(x0, y0, x1, y0 + 0.4, (0, 0, 0))
    paint(x0, y1 - 0.4, x1, y1, (0, 0, 0))
    paint(x0, y0, x0 + 0.4, y1, (0, 0, 0))
    paint(x1 - 0.4, y0, x1, y1, (0, 0, 0))
if kind == "clock":
    for x, y in gates:
        paint(x - 0.6, y - 0.6, x + 0.6, y + 0.6, (0, 0, 0))

raw = b"".join(b"\x00" + bytes(v for pixel in line for v in pixel) for line in image)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
