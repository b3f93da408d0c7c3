#!/usr/bin/env python3
"""Picture of an ECO's changes over the released layout.

Draws every cell of the final DEF in grey, the partitions and macros as
outlines, the cells that the ECO added in red and the places of the cells
that it removed in blue, and writes a PNG.

    eco_picture.py START.def FINAL.def OUT.png LEF..
"""

import re
import struct
import sys
import zlib

WIDTH = 2400
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: .*?)?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def sizes(paths):
    found = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                found[name] = (float(words[1]), float(words[3]))
    return found


def read_def(path):
    cells = {}
    die = None
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orientation = match.groups()
                cells[name] = (master, int(x) / units, int(y) / units, orientation)
    if die is None or not cells:
        sys.exit(f"error: {path} has no die area or no placed components")
    return die, cells


def main():
    start_path, final_path, out_path = sys.argv[1:4]
    masters = sizes(sys.argv[4:])
    die, start = read_def(start_path)
    _, final = read_def(final_path)
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(b"\xff\xff\xff" * WIDTH) for _ in range(height)]

    def box(x, y, width, depth, colour, outline=False):
        left = max(0, int((x - die[0]) * scale))
        right = min(WIDTH - 1, int((x + width - die[0]) * scale))
        bottom = max(0, int((y - die[1]) * scale))
        top = min(height - 1, int((y + depth - die[1]) * scale))
        for row in range(bottom, top + 1):
            line = pixels[height - 1 - row]
            for column in range(left, right + 1):
                if outline and bottom < row < top and left < column < right:
                    continue
                line[3 * column:3 * column + 3] = colour

    def extent(master, orientation):
        width, depth = masters.get(master, (0.2, 0.27))
        if orientation in ("E", "W", "FE", "FW"):
            width, depth = depth, width
        return width, depth

    for name, (master, x, y, orientation) in final.items():
        if FILL.match(master):
            continue
        width, depth = extent(master, orientation)
        if width > 20:
            box(x, y, width, depth, b"\x30\x30\x90", outline=True)
        else:
            box(x, y, width, depth, b"\xc8\xc8\xc8")
    removed = [name for name in start if name not in final and not FILL.match(start[name][0])]
    added = [name for name in final if name not in start and not FILL.match(final[name][0])]
    for name in removed:
        master, x, y, orientation = start[name]
        width, depth = extent(master, orientation)
        box(x - 0.3, y - 0.3, width + 0.6, depth + 0.6, b"\x20\x60\xff")
    for name in added:
        master, x, y, orientation = final[name]
        width, depth = extent(master, orientation)
        box(x - 0.3, y - 0.3, width + 0.6, depth + 0.6, b"\xe0\x10\x10")

    raw = b"".join(b"\x00" + bytes(line) for line in pixels)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)) \
        + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(out_path, "wb") as handle:
        handle.write(png)
    print(f"eco picture: {len(added)} cells added in red, {len(removed)} removed in blue, {WIDTH}x{height} pixels")


if __name__ == "__main__":
    main()
