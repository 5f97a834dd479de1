#!/usr/bin/env python3
"""Renders the dump of scripts/layout_picture.tcl as a small PNG (cell density, macros, clock cells, pins)."""
import struct
import sys
import zlib

WIDTH = 720
BIN = 4
COLOURS = {"background": (20, 20, 28), "core": (40, 40, 52), "macro": (90, 160, 220),
           "clock": (255, 80, 60), "pin": (255, 220, 80)}


def main(data_path, png_path):
    boxes = [line.split("\t") for line in open(data_path) if line.strip()]
    boxes = [(kind, *map(float, rest)) for kind, *rest in boxes]
    die = next(box for box in boxes if box[0] == "die")
    scale = WIDTH / (die[3] - die[1])
    height = int((die[4] - die[2]) * scale) + 1
    density = [[0.0] * WIDTH for _ in range(height)]
    pixels = [[COLOURS["background"]] * WIDTH for _ in range(height)]

    def rect(box):
        x0 = int((box[1] - die[1]) * scale)
        x1 = max(x0 + 1, int((box[3] - die[1]) * scale))
        y0 = int((box[2] - die[2]) * scale)
        y1 = max(y0 + 1, int((box[4] - die[2]) * scale))
        return range(max(x0, 0), min(x1, WIDTH)), range(max(y0, 0), min(y1, height))

    for box in boxes:
        if box[0] == "core":
            xs, ys = rect(box)
            for y in ys:
                for x in xs:
                    pixels[y][x] = COLOURS["core"]
    for box in boxes:
        if box[0] == "cell":
            area = (box[3] - box[1]) * (box[4] - box[2]) * scale * scale
            x = int(((box[1] + box[3]) / 2 - die[1]) * scale) // BIN * BIN
            y = int(((box[2] + box[4]) / 2 - die[2]) * scale) // BIN * BIN
            if 0 <= x < WIDTH and 0 <= y < height:
                density[y][x] += area / (BIN * BIN)
    for y in range(height):
        for x in range(WIDTH):
            level = density[y // BIN * BIN][x // BIN * BIN]
            if level > 0:
                level = min(1.0, level)
                grey = int(70 + 150 * level)
                pixels[y][x] = (grey, grey, grey)
    for kind in ("macro", "clock", "pin"):
        for box in boxes:
            if box[0] == kind:
                xs, ys = rect(box)
                if kind == "clock":
                    xs = range(max(xs.start - 1, 0), min(xs.stop + 1, WIDTH))
                    ys = range(max(ys.start - 1, 0), min(ys.stop + 1, height))
                for y in ys:
                    for x in xs:
                        pixels[y][x] = COLOURS[kind]

    # rows of the PNG run from the top, the layout's y from the bottom
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in reversed(pixels))

    def chunk(name, payload):
        return struct.pack(">I", len(payload)) + name + payload + struct.pack(">I", zlib.crc32(name + payload) & 0xFFFFFFFF)

    with open(png_path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
