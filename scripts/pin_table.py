#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin, supply strap and M7 track tables from the final DEF
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("west", "south", "east", "north")
ORDINALS = {2: "second", 3: "third", 4: "fourth", 5: "fifth"}

# Pins of a group further apart than this, in um, start a new span.
SPAN_GAP = 2.0


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Write the block's pins, supply straps and reserved M7 tracks, read from "
                    "its final DEF, as reStructuredText tables.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--settings", required=True, help="flow settings with the pin groups and M7 reservation")
    parser.add_argument("--source", default="", help="build and commit named in the header line")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_settings(path):
    with open(path) as channel:
        text = channel.read()
    groups = re.search(r"set\s+pin_groups\s+\{(.*?)\n\}", text, re.S)
    clocks = re.search(r"set\s+clock_pins\s+\{([^}]*)\}", text)
    if not groups or not clocks:
        sys.exit(f"pin_table: no pin_groups or clock_pins in {path}")
    patterns = [(edge, pattern) for edge, pattern in re.findall(r"(\w+)\s+\{([^}]*)\}", groups.group(1))]
    patterns.append(("clocks and resets", " ".join(clocks.group(1).split())))
    reserved = dict(re.findall(r"set\s+(reserved_\w+)\s+(\S+)", text))
    return patterns, reserved["reserved_layer"], int(reserved["reserved_every"]), int(reserved["reserved_phase"])


def group_of(name, patterns):
    for edge, pattern in patterns:
        for word in pattern.split():
            if re.fullmatch(re.escape(word).replace(r"\*", ".*"), name):
                return pattern
    return None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def statements(lines, section):
    """The statements of one DEF section, each as one list of words."""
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


def numbers_after(words, index, count):
    values = [word for word in words[index:] if word not in "()"][:count]
    return [int(value) for value in values]


def read_pins(words_list):
    """Each pin with its direction, use and shapes in die coordinates."""
    pins = []
    for words in words_list:
        name = words[1].replace("\\", "")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        pending = []
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                x0, y0, x1, y1 = numbers_after(words, index + 2, 4)
                pending.append((layer, x0, y0, x1, y1))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = numbers_after(words, index + 1, 2)
                orient = words[index + 5]
                if orient != "N":
                    sys.exit(f"pin_table: pin {name} is placed {orient}, only N is read")
                shapes += [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pending]
                pending = []
        if not shapes:
            sys.exit(f"pin_table: pin {name} has no placed shape")
        pins.append({"name": name, "direction": direction, "use": use, "shapes": shapes})
    return pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    found = []
    if x0 <= die[0]:
        found.append("west")
    if x1 >= die[2]:
        found.append("east")
    if y0 <= die[1]:
        found.append("south")
    if y1 >= die[3]:
        found.append("north")
    return found[0] if len(found) == 1 else None


def strap_rows(words_list, layers):
    """Supply stripes on the given layers: net, layer, direction and each centre and extent."""
    stripes = defaultdict(list)
    for words in words_list:
        net = words[1]
        layer = width = None
        points = []
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED"):
                if layer in layers and width and len(points) == 2:
                    stripes[(net, layer, width)].append(points)
                layer, width = words[index + 1], int(words[index + 2])
                points = []
            elif word == "(" and layer in layers:
                end = words.index(")", index)
                points.append(tuple(words[index + 1:end]))
        if layer in layers and width and len(points) == 2:
            stripes[(net, layer, width)].append(points)

    rows = []
    for (net, layer, width), segments in sorted(stripes.items()):
        centres = set()
        extents = set()
        for (xa, ya), (xb, yb) in segments:
            xb = xa if xb == "*" else xb
            yb = ya if yb == "*" else yb
            xa, ya, xb, yb = int(xa), int(ya), int(xb), int(yb)
            if ya == yb:
                centres.add(("horizontal", ya))
                extents.add((min(xa, xb), max(xa, xb)))
            else:
                centres.add(("vertical", xa))
                extents.add((min(ya, yb), max(ya, yb)))
        directions = {direction for direction, _ in centres}
        if len(directions) != 1 or len(extents) != 1:
            sys.exit(f"pin_table: {net} stripes on {layer} are not one regular set")
        rows.append((net, layer, directions.pop(), width, sorted(value for _, value in centres), extents.pop()))
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def um(value, units):
    return f"{value / units:.3f}"


def pitch_of(values):
    steps = {b - a for a, b in zip(values, values[1:])}
    return steps.pop() if len(steps) == 1 else None


def name_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    arguments = parse_arguments()
    patterns, reserved_layer, every, phase = read_settings(arguments.settings)
    with open(arguments.def_file) as channel:
        lines = channel.readlines()

    units = die = None
    tracks = None
    for line in lines:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) for value in found.groups()]
        found = re.match(rf"\s*TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {reserved_layer}\b", line)
        if found:
            tracks = [int(value) for value in found.groups()]
    if units is None or die is None or tracks is None:
        sys.exit(f"pin_table: no units, die area or {reserved_layer} tracks in {arguments.def_file}")

    pins = read_pins(statements(lines, "PINS"))
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]

    # Signal pins by edge and group
    rows = []
    groups = defaultdict(list)
    for pin in signals:
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_table: pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            sys.exit(f"pin_table: pin {pin['name']} does not lie on exactly one die edge")
        group = group_of(pin["name"], patterns)
        if group is None:
            sys.exit(f"pin_table: pin {pin['name']} is in no pin group of {arguments.settings}")
        along = (shape[1] + shape[3]) // 2 if edge in ("south", "north") else (shape[2] + shape[4]) // 2
        size = f"{um(shape[3] - shape[1], units)} x {um(shape[4] - shape[2], units)}"
        rows.append((EDGES.index(edge), along, pin["name"], pin["direction"].lower(), edge, shape[0], size))
        groups[group].append((edge, shape[0], along))
    rows.sort()

    summary = []
    for _, pattern in patterns:
        members = groups.get(pattern)
        if not members:
            sys.exit(f"pin_table: no pin matches {pattern}")
        edges = sorted({edge for edge, _, _ in members})
        layers = sorted({layer for _, layer, _ in members})
        positions = sorted(along for _, _, along in members)
        steps = [b - a for a, b in zip(positions, positions[1:])]
        spans = [[positions[0], positions[0]]]
        for position in positions[1:]:
            if position - spans[-1][1] > SPAN_GAP * units:
                spans.append([position, position])
            spans[-1][1] = position
        text = ", ".join(um(low, units) if low == high else f"{um(low, units)} to {um(high, units)}"
                         for low, high in spans)
        summary.append((", ".join(f"``{word}``" for word in pattern.split()), len(members), ", ".join(edges),
                        ", ".join(layers), text, um(min(steps), units) if steps else "--"))

    # Supply pins and straps
    strap_layers = sorted({shape[0] for pin in supplies for shape in pin["shapes"]})
    supply_rows = []
    for net, layer, direction, width, centres, extent in strap_rows(statements(lines, "SPECIALNETS"),
                                                                     {"M8", "M9"} | set(strap_layers)):
        pitch = pitch_of(centres)
        pinned = any(pin["name"] == net and any(shape[0] == layer for shape in pin["shapes"]) for pin in supplies)
        axis = "x" if direction == "vertical" else "y"
        supply_rows.append((net, layer, "pin" if pinned else "strap", direction, um(width, units),
                            um(pitch, units) if pitch else "irregular", len(centres),
                            f"{axis} = {um(centres[0], units)}", f"{um(extent[0], units)} to {um(extent[1], units)}"))
    if not supply_rows:
        sys.exit(f"pin_table: no supply stripes on M8 or M9 in {arguments.def_file}")

    # Reserved tracks
    start, count, step = tracks
    reserved = list(range(start, start + count * step, step))[phase::every]

    # Output
    source = f" ({arguments.source})" if arguments.source else ""
    text = [f".. Generated by scripts/pin_table.py (make pin-table) from {arguments.def_file}{source}. Do not edit.",
            "",
            ".. pin-groups-start", ""]
    text.append(f"The die is {um(die[2] - die[0], units)} x {um(die[3] - die[1], units)} um with its origin at "
                f"the south-west corner. Positions are the centres of the pin shapes, along the edge from that "
                f"corner, in um, and pins less than {SPAN_GAP:g} um apart are shown as one span. The signal pins "
                f"form the groups below.")
    text.append("")
    text += table(("Group", "Pins", "Edge", "Layer", "Spans (um)", "Least pitch"), summary)
    text += ["", ".. pin-groups-end", "", ".. supplies-start", ""]
    text.append("The supply pins and the straps of the upper mesh are given below. Positions are strap "
                "centres in die coordinates, in um.")
    text.append("")
    text += table(("Net", "Layer", "Kind", "Direction", "Width", "Pitch", "Count", "First", "Extent"), supply_rows)
    text += ["", ".. supplies-end", "", ".. reserved-tracks-start", ""]
    text.append(f"Every {ORDINALS.get(every, f'{every}th')} {reserved_layer} track is reserved, "
                f"{len(reserved)} of {count} tracks of {um(step, units)} um pitch, so the reserved ones lie "
                f"{um(step * every, units)} um apart, the first at "
                f"x = {um(reserved[0], units)} um and the last at x = {um(reserved[-1], units)} um.")
    text += ["", ".. reserved-tracks-end", "", ".. pin-list-start", ""]
    text.append(f"The {len(rows)} signal pins are listed below by edge, each edge from its south or west end.")
    text.append("")
    text += table(("Pin", "Direction", "Edge", "Layer", "Position", "Shape (um)"),
                  [(f"``{name}``", direction, edge, layer, um(along, units), size)
                   for _, along, name, direction, edge, layer, size in rows])
    text += ["", ".. pin-list-end", ""]

    with open(arguments.out, "w") as channel:
        channel.write("\n".join(text))
    print(f"pin_table: {len(rows)} signal pins in {len(summary)} groups, {len(supply_rows)} supply rows, "
          f"{len(reserved)} reserved {reserved_layer} tracks, written to {arguments.out}")


if __name__ == "__main__":
    main()
