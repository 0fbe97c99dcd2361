import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

# FONT
# 5 x 7 glyphs, one string of five bits a row.
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "m": "00000 00000 11010 10101 10101 10101 10101", "x": "00000 00000 10001 01010 00100 01010 10001",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "_": "00000 00000 00000 00000 00000 00000 11111", "-": "00000 00000 00000 11111 00000 00000 00000",
    ":": "00000 01100 01100 00000 01100 01100 00000", "%": "11001 11010 00010 00100 01000 01011 10011",
    "/": "00001 00010 00010 00100 01000 01000 10000", " ": "00000 00000 00000 00000 00000 00000 00000",
}

# PALETTE
# Index 0 is the background, 1 text, 2 no pin, 3 the marker's ring, 16 to 255 the ramp.
RAMP_FIRST, RAMP_LAST = 16, 255
STOPS = [(0.0, (48, 18, 59)), (0.25, (50, 128, 220)), (0.5, (40, 200, 130)), (0.75, (245, 200, 40)), (1.0, (200, 20, 20))]


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (175, 175, 175), (255, 255, 255)] + [(0, 0, 0)] * (RAMP_FIRST - 4)
    for index in range(RAMP_FIRST, RAMP_LAST + 1):
        share = (index - RAMP_FIRST) / (RAMP_LAST - RAMP_FIRST)
        for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
            if share <= high:
                part = (share - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * part) for a, b in zip(first, second)))
                break
    return colours


def write_png(path, pixels, colours):
    height, width = len(pixels), len(pixels[0])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in colours)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def text(pixels, x, y, string, scale=1, colour=1):
    for character in string:
        rows = GLYPHS.get(character, GLYPHS.get(character.upper(), GLYPHS[" "])).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            pixels[y + row * scale + dy][x + column * scale + dx] = colour
        x += 6 * scale
    return x


def text_width(string, scale=1):
    return 6 * scale * len(string) - scale


def read_drops(files, nominal):
    points, worst = [], None
    for name in files:
        if not name.exists():
            sys.exit(f"ERROR: {name} is missing")
        with open(name) as stream:
            reader = csv.DictReader(stream)
            for row in reader:
                try:
                    x, y = float(row["X location"]), float(row["Y location"])
                    drop = abs(float(row["Voltage"]) - nominal) * 1e3
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"ERROR: {name} line {reader.line_num} cannot be read")
                points.append((x, y, drop))
                if worst is None or drop > worst[2]:
                    worst = (x, y, drop, row["Instance"].replace("\\", ""))
    if not points:
        sys.exit(f"ERROR: no voltage in {', '.join(str(name) for name in files)}")
    return points, worst


def main():
    parser = argparse.ArgumentParser(description="Raster map of a net's static drop from the solver's voltage files.")
    parser.add_argument("folder", help="an IR run's folder")
    parser.add_argument("net")
    parser.add_argument("--nominal", type=float, required=True, help="net voltage in V")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=380, help="longest side of the map in pixels")
    options = parser.parse_args()
    folder = Path(options.folder)

    # A top run may have solved a net as several islands, which its summary names.
    try:
        with open(folder / "loads.tsv") as stream:
            items = {row["item"]: row["value"] for row in csv.DictReader(stream, delimiter="\t")}
        die = [float(value) for value in items["die_um"].split(",")]
        files = [folder / f"{options.net}.voltage.csv"]
        if (folder / "summary.tsv").exists():
            with open(folder / "summary.tsv") as stream:
                files = [folder / f"{row['island']}.voltage.csv" for row in csv.DictReader(stream, delimiter="\t")
                         if row["net"] == options.net and row["worst_mv"] != "-"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"ERROR: {folder} gives no die or no voltage file for {options.net} ({error})")
    if not files:
        sys.exit(f"ERROR: {folder} has no analysed island of {options.net}")
    points, worst = read_drops(files, options.nominal)
    low, high = min(point[2] for point in points), worst[2]

    # RASTER
    # Each pixel takes the worst pin in it. A pixel with no pin takes the worst
    # of its neighbours, and a lone pin (a macro's, which the solver reports at
    # one point) is drawn as a square of 7 pixels so that it shows.
    span_x, span_y = die[2] - die[0], die[3] - die[1]
    scale = options.size / max(span_x, span_y)
    columns, rows = max(1, math.ceil(span_x * scale)), max(1, math.ceil(span_y * scale))
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(columns - 1, max(0, int((x - die[0]) * scale)))
        row = min(rows - 1, max(0, rows - 1 - int((y - die[1]) * scale)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    def around(row, column, reach):
        return [(r, c) for r in range(max(0, row - reach), min(rows, row + reach + 1))
                for c in range(max(0, column - reach), min(columns, column + reach + 1))]

    filled = [line[:] for line in grid]
    for row in range(rows):
        for column in range(columns):
            if grid[row][column] is None:
                near = [grid[r][c] for r, c in around(row, column, 1) if grid[r][c] is not None]
                if near:
                    filled[row][column] = max(near)
            elif all(grid[r][c] is None for r, c in around(row, column, 3) if (r, c) != (row, column)):
                for r, c in around(row, column, 3):
                    filled[r][c] = grid[row][column]

    def shade(drop):
        share = (drop - low) / (high - low) if high > low else 1.0
        return RAMP_FIRST + round(share * (RAMP_LAST - RAMP_FIRST))

    # LAYOUT
    margin, bar, gap = 10, 14, 8
    title_height = 7 * 2 + 8
    labels = [f"{high:.2f} mV", f"{low:.2f} mV"]
    label_width = max(text_width(label) for label in labels)
    notes = [f"worst {worst[2]:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f})", worst[3][:60], "grey: no supply pin"]
    width = max(margin + columns + gap + bar + 4 + label_width + margin,
                margin + max(text_width(note) for note in notes) + margin,
                margin + text_width(options.title, 2) + margin)
    height = margin + title_height + rows + 6 + len(notes) * 10 + margin
    pixels = [[0] * width for _ in range(height)]
    text(pixels, margin, margin, options.title, scale=2)

    # MAP AND FRAME
    top, left = margin + title_height, margin
    for row in range(rows):
        for column in range(columns):
            drop = filled[row][column]
            pixels[top + row][left + column] = 2 if drop is None else shade(drop)
    for column in range(-1, columns + 1):
        pixels[top - 1][left + column] = pixels[top + rows][left + column] = 1
    for row in range(-1, rows + 1):
        pixels[top + row][left - 1] = pixels[top + row][left + columns] = 1

    # WORST POINT
    centre_x = left + min(columns - 1, max(0, int((worst[0] - die[0]) * scale)))
    centre_y = top + min(rows - 1, max(0, rows - 1 - int((worst[1] - die[1]) * scale)))
    for step in range(-9, 10):
        for colour, offset in ((3, -1), (3, 1), (1, 0)):
            for x, y in ((centre_x + step, centre_y + offset), (centre_x + offset, centre_y + step)):
                if abs(step) > 2 and 0 <= x < width and 0 <= y < height:
                    pixels[y][x] = colour

    # COLOUR BAR
    bar_left = left + columns + gap
    for row in range(rows):
        index = RAMP_LAST - round(row / max(1, rows - 1) * (RAMP_LAST - RAMP_FIRST))
        for column in range(bar):
            pixels[top + row][bar_left + column] = index
    text(pixels, bar_left + bar + 4, top, labels[0])
    text(pixels, bar_left + bar + 4, top + rows - 7, labels[1])

    for number, note in enumerate(notes):
        text(pixels, margin, top + rows + 6 + number * 10, note)

    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    write_png(options.out, pixels, palette())
    print(f"{options.out}: {width} x {height} px, {Path(options.out).stat().st_size / 1024:.0f} KB, "
          f"{low:.2f} to {high:.2f} mV, worst at ({worst[0]:.1f}, {worst[1]:.1f})")


main()
