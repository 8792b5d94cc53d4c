#!/usr/bin/env python3
# ============================================================================
# eco_figure.py
# Picture of the cells that an ECO added
# ============================================================================

import argparse
import re
import struct
import zlib

import klayout.db as db

KINDS = [
    ("registers",       (214, 39, 40),  lambda name, master: master.startswith("SDFH")),
    ("scan buffers",    (31, 119, 180), lambda name, master: "scan_buffer" in name),
    ("logic",           (255, 127, 14), lambda name, master: name.startswith("eco1_cell")),
    ("repair buffers",  (44, 160, 44),  lambda name, master: True),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCALE = 5


def parse_arguments():
    parser = argparse.ArgumentParser(description="Picture of the cells that an ECO added")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macro sizes")
    parser.add_argument("--source", required=True, help="text naming the layout, written into the PNG")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size and re.search(r"CLASS BLOCK", match.group(2)):
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, float(x) / units, float(y) / units, orient)
    return die, cells


def write_png(path, pixels, width, height, note):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + note.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    arguments = parse_arguments()
    sizes = macro_sizes(arguments.lef)
    _, start = components(arguments.start)
    die, final = components(arguments.final)
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = bytearray([255] * width * height * 3)

    def paint(x0, y0, x1, y1, color):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(color)

    # Start cells in grey, macros darker, new cells on top by kind
    for name, (master, x, y, orient) in final.items():
        if master in sizes:
            w, h = sizes[master]
            paint(x, y, x + w, y + h, (90, 90, 90))
        elif name in start and not PHYSICAL.match(master):
            paint(x, y, x + 0.2, y + 0.2, (205, 205, 205))
    counts = {kind: 0 for kind, _, _ in KINDS}
    for name, (master, x, y, orient) in final.items():
        if name in start or PHYSICAL.match(master):
            continue
        for kind, color, test in KINDS:
            if test(name, master):
                paint(x - 0.6, y - 0.6, x + 0.6, y + 0.6, color)
                counts[kind] += 1
                break

    # Legend in the top left corner: one swatch a kind, with its name and
    # count beside it in black.
    def label(text, x, y, size):
        dbu = 0.001
        region = db.TextGenerator.default_generator().text(text, dbu, size).moved(round(x / dbu), round(y / dbu))
        box = region.bbox()
        for py in range(int(box.bottom * dbu * SCALE), int(box.top * dbu * SCALE) + 1):
            for px in range(int(box.left * dbu * SCALE), int(box.right * dbu * SCALE) + 1):
                pixel = db.Box(round(px / SCALE / dbu), round(py / SCALE / dbu),
                               round((px + 1) / SCALE / dbu), round((py + 1) / SCALE / dbu))
                if not (region & db.Region(pixel)).is_empty():
                    paint(px / SCALE, py / SCALE, px / SCALE, py / SCALE, (0, 0, 0))

    entries = [(f"added {kind} ({counts[kind]})", color) for kind, color, _ in KINDS]
    entries += [("start cells", (205, 205, 205)), ("register files", (90, 90, 90))]
    for index, (text, color) in enumerate(entries):
        paint(2, die[3] - 4 - 4 * index, 5, die[3] - 2 - 4 * index, color)
        label(text, 6, die[3] - 4 - 4 * index, 2.2)
    summary = ", ".join(f"{kind} {counts[kind]}" for kind, _, _ in KINDS)
    note = (f"Generated by 'make eco-figure' (scripts/eco_figure.py) from {arguments.source}. "
            f"Legend top left, top down: added " + ", ".join(kind for kind, _, _ in KINDS)
            + f", start cells, register files. {summary}.")
    write_png(arguments.out, pixels, width, height, note)
    print(f"eco figure: {summary}, written to {arguments.out}")


if __name__ == "__main__":
    main()
