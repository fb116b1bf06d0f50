#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_map.py : PNG of global-route overflow over the floorplan
# ---------------------------------------------------------------------------
import argparse
import re
import struct
import zlib

SRAM_SIZE = (685.49, 219.77)


def read_def(path):
    units, die, macros, blockages = 1000, None, [], []
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and "RM_IHPSG13" in line:
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                width, height = SRAM_SIZE
                if match.group(3) in ("W", "E", "FW", "FE"):
                    width, height = height, width
                macros.append((x, y, x + width, y + height))
            elif section == "BLOCKAGES" and "RECT" in line and "PLACEMENT" in line:
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                if "SOFT" not in line:
                    blockages.append(numbers[-4:])
    return die, macros, blockages


def read_markers(path):
    markers = []
    value = 1
    with open(path) as text:
        for line in text:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                value = int(match.group(2)) - int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                markers.append(([float(group) for group in match.groups()], value))
    return markers


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.5, help="microns per pixel")
    args = parser.parse_args()

    die, macros, blockages = read_def(args.def_file)
    markers = read_markers(args.report)
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def fill(box, colour, grow=0):
        x0 = max(0, int((box[0] - die[0]) / args.scale) - grow)
        x1 = min(width - 1, int((box[2] - die[0]) / args.scale) + grow)
        y0 = max(0, int((box[1] - die[1]) / args.scale) - grow)
        y1 = min(height - 1, int((box[3] - die[1]) / args.scale) + grow)
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * width
            for x in range(x0, x1 + 1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for box in blockages:
        fill(box, (90, 50, 90))
    for box in macros:
        fill(box, (120, 140, 90))
    colours = {1: (255, 200, 0), 2: (255, 120, 0)}
    for box, value in markers:
        fill(box, colours.get(value, (255, 0, 0)), grow=1)
    write_png(args.png, pixels, width, height)
    print(f"{len(markers)} overflowing gcells drawn into {args.png}")


if __name__ == "__main__":
    main()
