import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run of the top")
parser.add_argument("--output", required=True)
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--scale-pct", type=float, default=2.2)
parser.add_argument("--width-um", type=float, default=401.976)
parser.add_argument("--height-um", type=float, default=307.8)
parser.add_argument("--um-per-pixel", type=float, default=1.0)
parser.add_argument("--worst", type=int, default=5)
parser.add_argument("--box", nargs=3, action="append", default=[], metavar=("PATTERN", "WIDTH", "HEIGHT"),
                    help="draw each point of an instance whose name matches as a box of this size around it")
args = parser.parse_args()
boxes = [(re.compile(pattern), float(width), float(height)) for pattern, width, height in args.box]

columns = int(args.width_um / args.um_per_pixel) + 1
rows = int(args.height_um / args.um_per_pixel) + 1
gap = 12


def read_drops(net):
    path = pathlib.Path(args.ir) / f"{net}.voltage.csv"
    if not path.is_file():
        sys.exit(f"drop map: no {path}")
    reference = args.volts if net == "VDD" else 0.0
    points = []
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop map: unexpected header in {path}: {header}")
        for line in reader:
            if len(line) != 6:
                sys.exit(f"drop map: unparsed line in {path}: {line}")
            drop = abs(reference - float(line[5])) / args.volts * 100
            points.append((drop, float(line[3]), float(line[4]), line[0]))
    if not points:
        sys.exit(f"drop map: {path} holds no point")
    return points


# blue through green and yellow to red, red at the scale's top
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 40, 160)), (0.35, (40, 170, 70)), (0.7, (235, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


panels = []
for net in ("VDD", "VSS"):
    points = read_drops(net)
    grid = [[-1.0] * columns for _ in range(rows)]
    for drop, x, y, name in points:
        half_width = half_height = 0.0
        for pattern, width, height in boxes:
            if pattern.search(name):
                half_width, half_height = width / 2, height / 2
        first_column = max(0, int((x - half_width) / args.um_per_pixel))
        last_column = min(columns - 1, int((x + half_width) / args.um_per_pixel))
        first_row = max(0, int((args.height_um - y - half_height) / args.um_per_pixel))
        last_row = min(rows - 1, int((args.height_um - y + half_height) / args.um_per_pixel))
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                grid[row][column] = max(grid[row][column], drop)
    worst = sorted(points, reverse=True)[:args.worst]
    for drop, x, y, _ in worst[:1]:
        column = int(x / args.um_per_pixel)
        row = int((args.height_um - y) / args.um_per_pixel)
        for offset in range(-6, 7):
            for r, c in ((row + offset, column), (row, column + offset)):
                if 0 <= r < rows and 0 <= c < columns:
                    grid[r][c] = -2.0
    panels.append(grid)
    print(f"{net}: {len(points)} points, worst {worst[0][0]:.3f}%")
    for drop, x, y, name in worst:
        print(f"  {drop:.3f}%  ({x:.3f}, {y:.3f})  {name}")

image = []
for row in range(rows):
    line = bytearray([0])
    for index, grid in enumerate(panels):
        if index:
            line += bytes((255, 255, 255)) * gap
        for value in grid[row]:
            if value == -2.0:
                line += bytes((255, 255, 255))
            elif value < 0:
                line += bytes((20, 20, 20))
            else:
                line += bytes(colour(value / args.scale_pct))
    image.append(bytes(line))

width = columns * 2 + gap


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, rows, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(b"".join(image), 9)) + chunk(b"IEND", b"")
pathlib.Path(args.output).write_bytes(png)
