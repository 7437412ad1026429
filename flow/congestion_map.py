#!/usr/bin/env python3
"""Congestion map of the global route: overflowing gcells over the SRAM outlines."""
import re
import struct
import sys
import zlib

def main(def_path, report_path, png_path, width=480):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(bx0, by0, bx1, by1, colour):
        for row in range(max(0, int((y1 - by1) * scale)), min(height, int((y1 - by0) * scale) + 1)):
            for column in range(max(0, int((bx0 - x0) * scale)), min(width, int((bx1 - x0) * scale) + 1)):
                image[row][column] = colour

    # SRAM outlines from their LEF sizes in the DEF's own macro list
    sizes = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_1P_64x64_c2_bm_bist": (784.48, 64.36)}
    for master, x, y in re.findall(r"- \S+ (RM_IHPSG13\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text):
        w, h = sizes[master]
        fill(int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h, (190, 190, 190))

    # Gcells over capacity, shaded by how far over
    report = open(report_path).read()
    cells = re.findall(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    for over, bx0, by0, bx1, by1 in cells:
        level = min(1.0, int(over) / 16.0)
        fill(float(bx0), float(by0), float(bx1), float(by1), (255, int(200 * (1 - level)), 0))
    print("%d congested gcell edges drawn" % len(cells))

    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) \
        + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(png_path, "wb").write(png)

if __name__ == "__main__":
    main(*sys.argv[1:4])
