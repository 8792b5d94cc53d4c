#!/usr/bin/env python3
# ============================================================================
# floorplan_figure.py
# Floorplan picture: units, macros and pin groups
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Unit of a cell by the hierarchy in its instance name, first match wins
UNITS = [
    ("track ingress",     0x1f77b4, r"u_ingress\."),
    ("rasterizer lanes",  0x17becf, r"g_lane\[\d+\]\.u_lane\."),
    ("bank arbiter",      0x9467bd, r"u_arbiter\."),
    ("accumulator banks", 0xd62728, r"g_bank\[\d+\]\.u_bank\."),
    ("peak scanner",      0xff7f0e, r"u_readout\.u_scanner\."),
    ("peak ranker",       0xbcbd22, r"u_readout\.u_ranker\."),
    ("vertex egress",     0x2ca02c, r"u_readout\.u_egress\."),
    ("event controller",  0xe377c2, r"u_ctrl\."),
    ("radius table",      0x8c564b, r"u_table\."),
    ("AXI and counters",  0x7f7f00, r"u_(axi|counters)\."),
    ("reset synchronizers", 0x000000, r"u_(core|ctl)_rst\w*\."),
    ("clock and scan buffers", 0x9a9a9a,
     r"(clkbuf_|sram_clock|clock_balance|scan_enable_|scan_in_buffer|scan_out_buffer|scan_lockup)"),
]
UNASSIGNED = ("other", 0xd8d8d8)
MACRO_COLOR = 0x404040
MACRO_AREA = 50.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NET_FANOUT_LIMIT = 64
ROUNDS = 40

PIN_COLORS = [0x1f77b4, 0x2ca02c, 0x9467bd, 0x7f7f00, 0xd62728]


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Draw the block's floorplan from its final DEF: standard cells coloured by RTL unit, "
                    "the macros and the pin groups.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for cell sizes")
    parser.add_argument("--settings", required=True, help="flow settings with the pin groups")
    parser.add_argument("--out", required=True, help="PNG file to write")
    parser.add_argument("--source", default="", help="build and commit named in the picture's note")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Input
# ----------------------------------------------------------------------------
def read_cells(paths):
    """Size and output pins of every cell and macro."""
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


def statements(lines, section):
    inside = False
    words = []
    for line in lines:
        stripped = line.split()
        if not stripped:
            continue
        if not inside:
            inside = stripped[0] == section
            continue
        if stripped[:2] == ["END", section]:
            break
        words.extend(line.replace("(", " ( ").replace(")", " ) ").split())
        if words and words[-1] == ";":
            yield words[:-1]
            words = []


def read_pin_groups(path):
    with open(path) as channel:
        text = channel.read()
    groups = re.search(r"set\s+pin_groups\s+\{(.*?)\n\}", text, re.S)
    clocks = re.search(r"set\s+clock_pins\s+\{([^}]*)\}", text)
    if not groups or not clocks:
        sys.exit(f"floorplan_figure: no pin_groups or clock_pins in {path}")
    patterns = [pattern.strip() for _, pattern in re.findall(r"(\w+)\s+\{([^}]*)\}", groups.group(1))]
    return patterns + [" ".join(clocks.group(1).split())]


def unit_of(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


# ----------------------------------------------------------------------------
# Units by name, then by connection
# ----------------------------------------------------------------------------
# Synthesis flattens the design, so only registers and a few named cells
# keep their unit in the name. Every other cell takes the unit met most
# often among the cells that its outputs drive, round by round, so logic
# belongs to the registers that it feeds. Cells still left over then take
# the unit met most often on any of their nets. High-fanout nets are left
# out of both.
def assign_units(cells, masters, outputs, lines):
    units = {name: unit_of(name) for name in cells}
    sinks = defaultdict(list)
    neighbours = defaultdict(list)
    for words in statements(lines, "NETS"):
        members = []
        for index, word in enumerate(words):
            if word == "(" and words[index + 1] != "PIN":
                members.append((words[index + 1].replace("\\", ""), words[index + 2]))
        members = [(name, pin) for name, pin in members if name in cells]
        if len(members) > NET_FANOUT_LIMIT:
            continue
        drivers = [name for name, pin in members if pin in outputs[masters[name]]]
        for name, _ in members:
            neighbours[name].extend(other for other, _ in members if other != name)
        for driver in drivers:
            sinks[driver].extend(name for name, _ in members if name not in drivers)

    for links in (sinks, neighbours):
        for _ in range(ROUNDS):
            changes = {}
            for name, unit in units.items():
                if unit is not None:
                    continue
                votes = Counter(units[other] for other in links[name] if units[other] is not None)
                if votes:
                    changes[name] = votes.most_common(1)[0][0]
            if not changes:
                break
            units.update(changes)
    return units


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
# A PNG has no comment line, so the note that it is generated goes into a
# text chunk right after the header chunk.
def add_png_note(path, note):
    with open(path, "rb") as channel:
        data = channel.read()
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"Comment\0" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as channel:
        channel.write(data[:header_end] + chunk + data[header_end:])


def text_region(text, x, y, size, dbu):
    region = db.TextGenerator.default_generator().text(text, dbu, size)
    return region.moved(round(x / dbu), round(y / dbu))


def main():
    arguments = parse_arguments()
    sizes, outputs = read_cells(arguments.lef)
    patterns = read_pin_groups(arguments.settings)
    with open(arguments.def_file) as channel:
        lines = channel.readlines()

    units_per_um = die = None
    for line in lines:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units_per_um = int(found.group(1))
        found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) for value in found.groups()]
    if units_per_um is None or die is None:
        sys.exit(f"floorplan_figure: no units or die area in {arguments.def_file}")

    # Components
    cells = {}
    masters = {}
    macros = []
    for words in statements(lines, "COMPONENTS"):
        name, master = words[1].replace("\\", ""), words[2]
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"floorplan_figure: no size for {master}, add its LEF")
        status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if status is None:
            sys.exit(f"floorplan_figure: {name} is not placed")
        x, y, orient = int(words[status + 2]), int(words[status + 3]), words[status + 5]
        width, height = (round(value * units_per_um) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if width * height > MACRO_AREA * units_per_um ** 2:
            macros.append((name, box))
        else:
            cells[name] = box
            masters[name] = master

    units = assign_units(cells, masters, outputs, lines)

    # Pins
    pins = defaultdict(list)
    for words in statements(lines, "PINS"):
        name = words[1].replace("\\", "")
        if "POWER" in words or "GROUND" in words:
            continue
        status = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
        x, y = int(words[status + 2]), int(words[status + 3])
        group = next((pattern for pattern in patterns
                      if any(re.fullmatch(re.escape(word).replace(r"\*", ".*"), name) for word in pattern.split())),
                     None)
        if group is None:
            sys.exit(f"floorplan_figure: pin {name} is in no pin group")
        pins[group].append((x, y))

    # Layout
    view = lay.LayoutView()
    cellview = view.cellview(view.create_layout(False))
    layout = cellview.layout()
    layout.dbu = 1.0 / units_per_um
    top = layout.create_cell("dvf_floorplan")

    colors = []

    def new_layer(color):
        colors.append(color)
        return layout.layer(len(colors), 0)

    outline_layer = new_layer(0x000000)
    corners = [(die[0], die[1]), (die[2], die[1]), (die[2], die[3]), (die[0], die[3]), (die[0], die[1])]
    top.shapes(outline_layer).insert(db.Path([db.Point(x, y) for x, y in corners], 100))

    unit_layers = [new_layer(color) for _, color, _ in UNITS]
    other_layer = new_layer(UNASSIGNED[1])
    counts = Counter()
    for name, box in cells.items():
        unit = units[name]
        counts[unit] += 1
        top.shapes(other_layer if unit is None else unit_layers[unit]).insert(db.Box(*box))

    macro_layer = new_layer(MACRO_COLOR)
    label_layer = new_layer(0xffffff)
    for name, box in macros:
        top.shapes(macro_layer).insert(db.Box(*box))
        found = re.search(r"g_bank\[(\d+)\].*g_copy\[(\d+)\]", name)
        label = f"{found.group(1)}.{found.group(2)}" if found else "RF"
        top.shapes(label_layer).insert(
            text_region(label, (box[0] + box[2]) / 2 / units_per_um - 2.4, (box[1] + box[3]) / 2 / units_per_um,
                        2.5, layout.dbu))

    # Pin groups: a tick outside the die for each pin, and the group's name
    text_layer = new_layer(0x000000)
    tick = round(1.5 * units_per_um)
    half = round(0.15 * units_per_um)
    for index, pattern in enumerate(patterns):
        layer = new_layer(PIN_COLORS[index % len(PIN_COLORS)])
        points = pins.get(pattern, [])
        sides = Counter()
        for x, y in points:
            side = min(("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y),
                       key=lambda item: item[1])[0]
            sides[side] += 1
            box = {"west": db.Box(die[0] - tick, y - half, die[0], y + half),
                   "east": db.Box(die[2], y - half, die[2] + tick, y + half),
                   "south": db.Box(x - half, die[1] - tick, x + half, die[1]),
                   "north": db.Box(x - half, die[3], x + half, die[3] + tick)}[side]
            top.shapes(layer).insert(box)
        if not points:
            continue
        side = sides.most_common(1)[0][0]
        low_x = min(x for x, _ in points) / units_per_um
        low_y = min(y for _, y in points) / units_per_um
        high_y = max(y for _, y in points) / units_per_um
        # The clock pins sit beside the AXI pins, so their label goes a line lower.
        label = pattern.replace(" ", ", ")
        width = 2.0 * len(label)
        spot = {"west": (die[0] / units_per_um - 3.0 - width, (low_y + high_y) / 2),
                "east": (die[2] / units_per_um + 3.0, (low_y + high_y) / 2),
                "south": (low_x, die[1] / units_per_um - 6.0 - 4.0 * ("clk" in pattern)),
                "north": (low_x, die[3] / units_per_um + 3.0)}[side]
        top.shapes(layer).insert(text_region(label, spot[0], spot[1], 2.5, layout.dbu))

    # Legend
    legend_x = die[2] / units_per_um + 24.0
    legend_y = die[3] / units_per_um - 4.0
    entries = [(name, color, counts[index]) for index, (name, color, _) in enumerate(UNITS)]
    entries += [(UNASSIGNED[0], UNASSIGNED[1], counts[None]), ("register file macro", MACRO_COLOR, len(macros))]
    for row, (name, color, count) in enumerate(entries):
        y = legend_y - 6.0 * row
        layer = new_layer(color)
        top.shapes(layer).insert(db.Box(round(legend_x * units_per_um), round(y * units_per_um),
                                        round((legend_x + 4.0) * units_per_um), round((y + 4.0) * units_per_um)))
        top.shapes(text_layer).insert(text_region(f"{name} ({count})", legend_x + 6.0, y + 0.5, 3.0, layout.dbu))

    # Picture
    cellview.cell = top
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        color = colors[properties.source_layer - 1]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "cell-box-visible": "false",
                       "text-visible": "false"}.items():
        view.set_config(key, value)
    view.max_hier()

    bounds = top.dbbox().enlarged(4.0, 4.0)
    view.zoom_box(bounds)
    width = round(bounds.width() * arguments.scale)
    height = round(bounds.height() * arguments.scale)
    view.save_image(arguments.out, width, height)
    add_png_note(arguments.out, f"Generated by scripts/floorplan_figure.py (make floorplan-figure) from "
                                f"{arguments.def_file}{f' ({arguments.source})' if arguments.source else ''}")

    named = sum(1 for name in cells if unit_of(name) is not None)
    print(f"floorplan_figure: {len(cells)} cells, {named} named by unit, {len(cells) - named - counts[None]} "
          f"by connection, {counts[None]} left over; {len(macros)} macros; {sum(map(len, pins.values()))} pins; "
          f"{width} x {height} px in {arguments.out}")


if __name__ == "__main__":
    main()
