#!/usr/bin/env python3
"""Picture of the ECO's routed DEF: the grafted cells in red over the cells of release 1.1 in grey."""
import argparse
import re
import struct
import zlib

GRAFT = re.compile(r"\.eco|^eco_|disable_q|col_open|col_disable|xfer_wdata\\\[([1-9]|1[0-5])\\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the SRAMs, for their sizes")
    options = parser.parse_args()
    sizes = {}
    for lef in options.lef:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
            sizes[name] = (float(width), float(height))
    text = open(options.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
    scale = options.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = [bytearray(b"\xff\xff\xff" * options.width) for _ in range(height)]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    grafted = 0
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", section):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if "fill" in master or "FILLER" in name:
            continue
        if master in sizes:
            width, tall = (int(size * units * scale) for size in sizes[master])
            px0, py0 = int((x - x0) * scale), int((y - y0) * scale)
            for row in range(max(0, py0), min(height, py0 + tall)):
                image[height - 1 - row][px0 * 3:(px0 + width) * 3] = bytes((90, 90, 160)) * width
            continue
        graft = bool(GRAFT.search(name))
        grafted += graft
        colour = (220, 20, 20) if graft else (200, 200, 200)
        px, py = int((x - x0) * scale), int((y - y0) * scale)
        for dx in range(2 if graft else 1):
            for dy in range(2 if graft else 1):
                if 0 <= px + dx < options.width and 0 <= py + dy < height:
                    image[height - 1 - py - dy][(px + dx) * 3:(px + dx) * 3 + 3] = bytes(colour)
    raw = b"".join(b"\x00" + bytes(row) for row in image)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", options.width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(options.png, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            png.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
    print(f"{grafted} grafted cells drawn in {options.png}")


if __name__ == "__main__":
    main()
