#!/usr/bin/env python3
# ============================================================================
# spare_figure.py
# Picture of the spare cell clusters and their reach
# ============================================================================

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

COLUMNS = ["instance", "cell", "x_um", "y_um", "orientation", "cluster", "clock_leaf", "leaf_driver"]
GRID_CLUSTER = re.compile(r"^g\d+r\d+$")
CHANNEL_CLUSTER = re.compile(r"^ch\d+[ab]$")
BANK_COPY = re.compile(r"g_bank\[(\d+)\].*g_copy\[(\d+)\]")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(SDF|DFF)")
ROTATED = ("E", "W", "FE", "FW")

# Orientation names of the spare list (OpenDB) against those of the DEF
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

# The leaf net names end in the name of the root port. The longer suffix
# is tested first because "_ctl_clk" also ends in "_clk".
CLOCKS = [("ctl_clk", "_ctl_clk"), ("clk", "_clk")]

REACH = 15.0
DENSITY_BIN = 1.08
WIDTH_PX = 1600
OVERSAMPLING = 3

DIE_COLOR = 0x000000
CORE_COLOR = 0x909090
MACRO_COLOR = 0x7a7a7a
MACRO_TEXT_COLOR = 0xffffff
CHANNEL_COLOR = 0x9ecae1
DENSITY_COLORS = [0xf2f2f2, 0xe6e6e6, 0xdadada, 0xcecece, 0xc2c2c2]
GRID_COLORS = (0xe08a00, 0xfde0b0)
CHANNEL_CLUSTER_COLORS = (0x7b3fb8, 0xdcc8f0)
FLOP_COLORS = {"clk": 0xd62728, "ctl_clk": 0x1f77b4}
REACH_COLOR = 0x2ca02c
TEXT_COLOR = 0x000000
SOURCE_COLOR = 0x606060


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the spare cell clusters of a layout over its macros, bank "
                                                 "channels and cell density.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeatable")
    parser.add_argument("--spares", required=True, help="spare cell list (CSV)")
    parser.add_argument("--source", required=True, help="layout named in the picture")
    parser.add_argument("--out", required=True, help="PNG file to write")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    try:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read the size of {macro}")
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise InputError(f"no cell sizes in {', '.join(paths)}")
    return sizes, blocks


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path, sizes, spare_flops):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.cells = {}
        self.clock_nets = {}
        with open(path) as channel:
            self.read(channel, sizes, spare_flops)
        if self.units is None or self.die is None:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA")
        if not self.rows:
            raise InputError(f"{path}: no ROW statements to take the core from")
        if not self.cells:
            raise InputError(f"{path}: no placed components")

    def um(self, value):
        return int(value) / self.units

    def read(self, channel, sizes, spare_flops):
        section = None
        statement = []
        net = None
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(words) < 4 or not words[3].isdigit():
                        raise InputError(f"{self.path}:{number}: cannot read the units")
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line.strip())
                    if not found or self.units is None:
                        raise InputError(f"{self.path}:{number}: cannot read the die area")
                    self.die = tuple(self.um(value) for value in found.groups())
                elif words[0] == "ROW":
                    self.read_row(words, number)
                continue
            if words[:2] == ["END", section]:
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(line.replace("(", " ( ").replace(")", " ) ").split())
                if statement[-1] == ";":
                    self.read_component(statement, sizes, number)
                    statement = []
                continue

            # Only the connections ahead of the first "+" are read, and only
            # the clock pins of the spare flops, because the routing makes
            # up most of the file.
            if words[0] == "-":
                net = words[1].replace("\\", "")
            if net is None:
                continue
            head = line.split("+")[0].split(";")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if pin == "CLK" and instance in spare_flops:
                    self.clock_nets[instance] = net
            if "+" in line or ";" in line:
                net = None

    def read_row(self, words, number):
        try:
            x, y = self.um(words[3]), self.um(words[4])
            count, step = int(words[7]), self.um(words[11])
        except (IndexError, ValueError):
            raise InputError(f"{self.path}:{number}: cannot read the row")
        self.rows.append((x, y, x + count * step))

    def read_component(self, words, sizes, number):
        name, master = words[1].replace("\\", ""), words[2]
        status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if status is None:
            return
        if master not in sizes:
            raise InputError(f"{self.path}:{number}: no LEF size for {master} ({name}), add its LEF")
        try:
            x, y, orientation = self.um(words[status + 2]), self.um(words[status + 3]), words[status + 5]
        except (IndexError, ValueError):
            raise InputError(f"{self.path}:{number}: cannot read the place of {name}")
        width, height = sizes[master]
        if orientation in ROTATED:
            width, height = height, width
        self.cells[name] = (master, orientation, (x, y, x + width, y + height))

    def core(self):
        heights = sorted({y for _, y, _ in self.rows})
        pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
        return (min(row[0] for row in self.rows), heights[0], max(row[2] for row in self.rows), heights[-1] + pitch)


# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------
def read_spares(path):
    with open(path, newline="") as channel:
        lines = [(number, line) for number, line in enumerate(channel, 1) if line.strip()]
    while lines and lines[0][1].startswith("#"):
        lines.pop(0)
    if not lines:
        raise InputError(f"{path}: no header line")
    header = next(csv.reader([lines[0][1]]))
    if header != COLUMNS:
        raise InputError(f"{path}:{lines[0][0]}: columns are {','.join(header)}, expected {','.join(COLUMNS)}")
    spares = []
    for number, line in lines[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read the place of {row['instance']}")
        if not (GRID_CLUSTER.match(row["cluster"]) or CHANNEL_CLUSTER.match(row["cluster"])):
            raise InputError(f"{path}:{number}: cluster {row['cluster']} is neither a grid nor a channel cluster")
        row["line"] = number
        spares.append(row)
    if not spares:
        raise InputError(f"{path}: no spare cells")
    return spares


def clock_of(leaf):
    for clock, suffix in CLOCKS:
        if leaf.endswith(suffix):
            return clock
    return None


def check_spares(spares, layout, path):
    for row in spares:
        where = f"{path}:{row['line']}: {row['instance']}"
        if row["instance"] not in layout.cells:
            raise InputError(f"{where} is not a placed component of {layout.path}")
        master, orientation, box = layout.cells[row["instance"]]
        if master != row["cell"]:
            raise InputError(f"{where} is a {row['cell']} in the list and a {master} in the DEF")
        if abs(box[0] - row["x_um"]) > 0.0005 or abs(box[1] - row["y_um"]) > 0.0005:
            raise InputError(f"{where} is at ({row['x_um']:.3f}, {row['y_um']:.3f}) in the list and at "
                             f"({box[0]:.3f}, {box[1]:.3f}) in the DEF")
        if ORIENTATIONS.get(row["orientation"], row["orientation"]) != orientation:
            raise InputError(f"{where} is {row['orientation']} in the list and {orientation} in the DEF")
        if not FLOP.match(master):
            continue
        if clock_of(row["clock_leaf"]) is None:
            raise InputError(f"{where} has clock leaf '{row['clock_leaf']}', which names neither clk nor ctl_clk")
        if layout.clock_nets.get(row["instance"]) != row["clock_leaf"]:
            raise InputError(f"{where} has its CLK on {layout.clock_nets.get(row['instance'], 'no net')} in the "
                             f"DEF, not on {row['clock_leaf']}")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def bank_channels(macros):
    banks = defaultdict(list)
    for name, box in macros:
        found = BANK_COPY.search(name)
        if not found:
            raise InputError(f"macro {name} is in no bank")
        banks[int(found.group(1))].append(box)
    channels = []
    for bank in sorted(banks):
        if len(banks[bank]) != 2:
            raise InputError(f"bank {bank} has {len(banks[bank])} macros, expected 2")
        west, east = sorted(banks[bank])
        channels.append((west[2], west[1], east[0], west[3]))
    return channels


def density(layout, core, excluded):
    columns = math.ceil((core[2] - core[0]) / DENSITY_BIN)
    lines = math.ceil((core[3] - core[1]) / DENSITY_BIN)
    area = [[0.0] * columns for _ in range(lines)]
    count = 0
    for name, (master, _, box) in layout.cells.items():
        if name in excluded or PHYSICAL.match(master):
            continue
        count += 1
        x0, y0 = (box[0] - core[0]) / DENSITY_BIN, (box[1] - core[1]) / DENSITY_BIN
        x1, y1 = (box[2] - core[0]) / DENSITY_BIN, (box[3] - core[1]) / DENSITY_BIN
        for line in range(max(0, int(y0)), min(lines, math.ceil(y1))):
            height = min(y1, line + 1) - max(y0, line)
            for column in range(max(0, int(x0)), min(columns, math.ceil(x1))):
                area[line][column] += height * (min(x1, column + 1) - max(x0, column))
    bins = []
    for line in range(lines):
        for column in range(columns):
            if area[line][column] <= 0.0:
                continue
            level = min(len(DENSITY_COLORS), math.ceil(area[line][column] * len(DENSITY_COLORS))) - 1
            bins.append((level, (core[0] + column * DENSITY_BIN, core[1] + line * DENSITY_BIN,
                                 min(core[2], core[0] + (column + 1) * DENSITY_BIN),
                                 min(core[3], core[1] + (line + 1) * DENSITY_BIN))))
    return bins, count


def nearest(clusters, kind, x, y):
    candidates = [(abs(box_centre(box)[0] - x) + abs(box_centre(box)[1] - y), name)
                  for name, box in clusters.items() if kind.match(name)]
    return min(candidates)[1] if candidates else None


def box_centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
class Picture:
    def __init__(self):
        self.view = lay.LayoutView()
        self.cellview = self.view.cellview(self.view.create_layout(False))
        self.layout = self.cellview.layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("spares")
        self.colors = []

    def layer(self, color):
        self.colors.append(color)
        return self.layout.layer(len(self.colors), 0)

    def point(self, x, y):
        return db.Point(round(x / self.layout.dbu), round(y / self.layout.dbu))

    def box(self, layer, box):
        self.top.shapes(layer).insert(db.Box(self.point(box[0], box[1]), self.point(box[2], box[3])))

    def frame(self, layer, box, width):
        outer = db.Region(db.Box(self.point(box[0] - width / 2, box[1] - width / 2),
                                 self.point(box[2] + width / 2, box[3] + width / 2)))
        inner = db.Region(db.Box(self.point(box[0] + width / 2, box[1] + width / 2),
                                 self.point(box[2] - width / 2, box[3] - width / 2)))
        self.top.shapes(layer).insert(outer - inner)

    def diamond(self, layer, x, y, radius, width, clip=None):
        def shape(size):
            return db.Region(db.Polygon([self.point(x - size, y), self.point(x, y - size),
                                         self.point(x + size, y), self.point(x, y + size)]))
        # The band is measured across its sides, which run at 45 degrees.
        half = width / 2 * math.sqrt(2)
        band = shape(radius + half) - shape(radius - half)
        if clip:
            band &= db.Region(db.Box(self.point(clip[0], clip[1]), self.point(clip[2], clip[3])))
        self.top.shapes(layer).insert(band)

    def text(self, layer, text, x, y, size):
        region = db.TextGenerator.default_generator().text(text, self.layout.dbu, size)
        self.top.shapes(layer).insert(region.moved(self.point(x, y)))

    def save(self, path, bounds):
        self.cellview.cell = self.top
        self.view.add_missing_layers()
        iterator = self.view.begin_layers()
        while not iterator.at_end():
            properties = iterator.current().dup()
            color = self.colors[properties.source_layer - 1]
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = 0
            self.view.set_layer_properties(iterator, properties)
            iterator.next()
        for key, value in {"background-color": "#ffffff", "grid-visible": "false", "cell-box-visible": "false",
                           "text-visible": "false"}.items():
            self.view.set_config(key, value)
        self.view.max_hier()
        box = db.DBox(*bounds)
        self.view.zoom_box(box)
        width = WIDTH_PX
        height = round(WIDTH_PX * box.height() / box.width())
        self.view.save_image_with_options(path, width, height, 0, OVERSAMPLING, 0.0, box, False)
        return width, height


# A PNG has no comment line, so the note that it is generated goes into a
# text chunk right after the header chunk.
def add_png_note(path, note):
    with open(path, "rb") as channel:
        data = channel.read()
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"Comment\0" + note.encode("latin-1", "replace")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as channel:
        channel.write(data[:header_end] + chunk + data[header_end:])


def draw(arguments, layout, spares, macros, channels, bins, clusters, examples):
    picture = Picture()
    die, core = layout.die, layout.core()

    # Cell density and macros
    density_layers = [picture.layer(color) for color in DENSITY_COLORS]
    for level, box in bins:
        picture.box(density_layers[level], box)
    channel_layer = picture.layer(CHANNEL_COLOR)
    for box in channels:
        picture.frame(channel_layer, box, 0.25)
    macro_layer = picture.layer(MACRO_COLOR)
    macro_text_layer = picture.layer(MACRO_TEXT_COLOR)
    for name, box in macros:
        picture.box(macro_layer, box)
        found = BANK_COPY.search(name)
        label = f"{found.group(1)}.{found.group(2)}"
        x, y = box_centre(box)
        picture.text(macro_text_layer, label, x - 2.0, y - 1.0, 2.5)

    # Clusters, then their flops on top
    fills = {kind: picture.layer(colors[1]) for kind, colors in (("grid", GRID_COLORS),
                                                                  ("channel", CHANNEL_CLUSTER_COLORS))}
    frames = {kind: picture.layer(colors[0]) for kind, colors in (("grid", GRID_COLORS),
                                                                   ("channel", CHANNEL_CLUSTER_COLORS))}
    for name, box in clusters.items():
        kind = "grid" if GRID_CLUSTER.match(name) else "channel"
        marked = (box[0] - 0.5, box[1] - 0.5, box[2] + 0.5, box[3] + 0.5)
        picture.box(fills[kind], marked)
        picture.frame(frames[kind], marked, 0.3)
    flop_layers = {clock: picture.layer(color) for clock, color in FLOP_COLORS.items()}
    for row in spares:
        if row["clock_leaf"] and FLOP.match(row["cell"]):
            box = layout.cells[row["instance"]][2]
            picture.box(flop_layers[clock_of(row["clock_leaf"])], (box[0], box[1] - 0.05, box[2], box[3] + 0.05))

    # Reach of the example clusters
    reach_layer = picture.layer(REACH_COLOR)
    reach_text_layer = picture.layer(REACH_COLOR)
    for name in examples:
        x, y = box_centre(clusters[name])
        picture.diamond(reach_layer, x, y, REACH, 0.3, clip=core)
        picture.text(reach_text_layer, name, x + 1.5, y + 1.5, 2.0)

    # Outlines
    core_layer = picture.layer(CORE_COLOR)
    picture.frame(core_layer, core, 0.2)
    die_layer = picture.layer(DIE_COLOR)
    picture.frame(die_layer, die, 0.3)

    # Legend below the die
    counts = defaultdict(int)
    for row in spares:
        if FLOP.match(row["cell"]):
            counts[clock_of(row["clock_leaf"])] += 1
    grid_count = sum(1 for name in clusters if GRID_CLUSTER.match(name))
    text_layer = picture.layer(TEXT_COLOR)
    entries = [
        ("frame", die_layer, "die and core outline"),
        ("box", macro_layer, f"register file macro ({len(macros)})"),
        ("frame", channel_layer, f"bank channel ({len(channels)})"),
        ("box", density_layers[2], "other standard cells, density"),
        ("cluster", "grid", f"grid cluster ({grid_count})"),
        ("cluster", "channel", f"channel cluster ({len(clusters) - grid_count})"),
        ("box", flop_layers["clk"], f"spare flop on clk ({counts['clk']})"),
        ("box", flop_layers["ctl_clk"], f"spare flop on ctl_clk ({counts['ctl_clk']})"),
        ("diamond", reach_layer, f"{REACH:g} um reach in x plus y"),
    ]
    legend_top = die[1] - 4.0
    column_width = (die[2] - die[0]) / 3
    for index, (style, layer, label) in enumerate(entries):
        x = die[0] + (index // 3) * column_width
        y = legend_top - 4.0 * (index % 3) - 2.4
        swatch = (x, y, x + 3.6, y + 2.4)
        if style == "box":
            picture.box(layer, swatch)
        elif style == "frame":
            picture.frame(layer, swatch, 0.3)
        elif style == "cluster":
            picture.box(fills[layer], swatch)
            picture.frame(frames[layer], swatch, 0.3)
        else:
            picture.diamond(layer, x + 1.8, y + 1.2, 1.2, 0.3)
        picture.text(text_layer, label, x + 5.0, y + 0.4, 2.2)

    source_layer = picture.layer(SOURCE_COLOR)
    source_y = legend_top - 4.0 * 3 - 2.0
    picture.text(source_layer, f"spare clusters, {arguments.source}", die[0], source_y, 1.6)

    bounds = (die[0] - 2.0, source_y - 1.5, die[2] + 2.0, die[3] + 2.0)
    width, height = picture.save(arguments.out, bounds)
    add_png_note(arguments.out, f"Generated by scripts/spare_figure.py (make spare-figure) from "
                                f"{arguments.def_file} and {arguments.spares} ({arguments.source})")
    return width, height, counts, grid_count


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    folder = os.path.dirname(os.path.abspath(arguments.out))
    if not os.path.isdir(folder):
        raise InputError(f"no folder {folder} for {arguments.out}")

    sizes, blocks = read_lefs(arguments.lef)
    spares = read_spares(arguments.spares)
    spare_flops = {row["instance"] for row in spares if FLOP.match(row["cell"])}
    layout = Layout(arguments.def_file, sizes, spare_flops)
    check_spares(spares, layout, arguments.spares)

    macros = sorted((name, box) for name, (master, _, box) in layout.cells.items() if master in blocks)
    if not macros:
        raise InputError(f"{layout.path}: no macros of LEF class BLOCK")
    channels = bank_channels(macros)

    clusters = {}
    for row in spares:
        box = layout.cells[row["instance"]][2]
        old = clusters.get(row["cluster"], box)
        clusters[row["cluster"]] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    clusters = dict(sorted(clusters.items()))

    # Reach is shown around the grid cluster nearest the middle of the core,
    # the one nearest its south-west corner and the first channel cluster.
    core = layout.core()
    examples = [nearest(clusters, GRID_CLUSTER, *box_centre(core)), nearest(clusters, GRID_CLUSTER, core[0], core[1]),
                next((name for name in clusters if CHANNEL_CLUSTER.match(name)), None)]
    examples = [name for name in dict.fromkeys(examples) if name]

    excluded = {row["instance"] for row in spares} | {name for name, _ in macros}
    bins, other_count = density(layout, core, excluded)
    width, height, counts, grid_count = draw(arguments, layout, spares, macros, channels, bins, clusters, examples)

    print(f"spare_figure: {len(clusters)} clusters ({grid_count} grid, {len(clusters) - grid_count} channel), "
          f"{len(spares)} spare cells, flops {counts['clk']} on clk and {counts['ctl_clk']} on ctl_clk; "
          f"{len(macros)} macros, {other_count} other cells; reach shown around {', '.join(examples)}; "
          f"{width} x {height} px in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        print(f"spare_figure: cannot read or write {error.filename}: {error.strerror}", file=sys.stderr)
        sys.exit(1)
    except (InputError, UnicodeDecodeError) as error:
        print(f"spare_figure: {error}", file=sys.stderr)
        sys.exit(1)
