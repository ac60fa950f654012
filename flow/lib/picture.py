#!/usr/bin/env python3
"""Draw the placed layout summary as a small PNG: pads, SRAMs with keep-outs, cell density, spares."""

import json
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(layout_path, png_path, scale=5.0):
    layout = json.load(open(layout_path))
    die = layout["die"]
    width, height = int(die[2] / scale), int(die[3] / scale)
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, color, outline=False):
        x0, x1 = max(0, int(box[0] / scale)), min(width - 1, int(box[2] / scale))
        y0, y1 = max(0, int(box[1] / scale)), min(height - 1, int(box[3] / scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(color)

    # cell density per pixel, white to dark red
    used = [0.0] * (width * height)
    for box in layout["cells"]:
        x, y = int((box[0] + box[2]) / 2 / scale), int((box[1] + box[3]) / 2 / scale)
        if 0 <= x < width and 0 <= y < height:
            used[y * width + x] += (box[2] - box[0]) * (box[3] - box[1])
    for y in range(height):
        for x in range(width):
            share = min(1.0, used[y * width + x] / (scale * scale))
            if share > 0:
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes((255 - int(80 * share), int(230 * (1 - share)), int(230 * (1 - share))))
    for pad in layout["pads"]:
        fill(pad["box"], (120, 120, 120))
    fill(layout["core"], (0, 0, 0), outline=True)
    for macro in layout["macros"]:
        box = macro["box"]
        halo = layout["settings"]
        fill([box[0] - halo["halo_other"], box[1] - halo["halo_other"], box[2] + halo["halo_other"], box[3] + halo["halo_other"]],
             (200, 200, 255), outline=True)
        fill(box, (70, 110, 200))
        pins = box[1] if macro["orient"] in ("R0", "MY") else box[3] - scale
        fill([box[0], pins, box[2], pins + scale], (250, 200, 0))
    for box in layout["spares"]:
        fill([box[0] - scale, box[1] - scale, box[2] + scale, box[3] + scale], (0, 160, 0))
    write_png(png_path, pixels, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
