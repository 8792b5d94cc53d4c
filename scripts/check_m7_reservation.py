#!/usr/bin/env python3
# ============================================================================
# check_m7_reservation.py
# Reserved M7 tracks against routed wires and abstract
# ============================================================================

import argparse
import bisect
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Check that no routed metal lies on the reserved M7 tracks, and that the "
                    "abstract leaves exactly those tracks open.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for width, spacing and vias")
    parser.add_argument("--settings", required=True, help="flow settings with reserved_layer, _every and _phase")
    return parser.parse_args()


def read_settings(path):
    values = {}
    with open(path) as settings:
        for line in settings:
            found = re.match(r"\s*set\s+(reserved_\w+)\s+(\S+)", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values["reserved_layer"], int(values["reserved_every"]), int(values["reserved_phase"])


def read_technology(path, layer):
    """Width and spacing of the layer in microns, and each via's rectangles by layer."""
    width = spacing = None
    vias = {}
    block = None
    via_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if not line[0].isspace():
                block = (words[0], words[1]) if words[0] != "END" and len(words) > 1 else None
                if block and block[0] == "VIA":
                    vias[block[1]] = {}
                continue
            if block == ("LAYER", layer) and words[0] == "WIDTH" and width is None:
                width = float(words[1])
            elif block == ("LAYER", layer) and words[0] == "SPACING" and len(words) == 2 and spacing is None:
                spacing = float(words[1])
            elif block and block[0] == "VIA" and words[0] == "LAYER":
                via_layer = words[1]
            elif block and block[0] == "VIA" and words[0] == "RECT":
                vias[block[1]].setdefault(via_layer, []).append(tuple(float(value) for value in words[1:5]))
    return width, spacing, vias


def statements(lines, section):
    """The statements of one DEF section, each joined into one list of words."""
    inside = False
    words = []
    for line in lines:
        stripped = line.split()
        if not stripped:
            continue
        if not inside:
            if stripped[0] == section:
                inside = True
            continue
        if stripped[0] == "END" and len(stripped) > 1 and stripped[1] == section:
            break
        words.extend(line.replace("(", " ( ").replace(")", " ) ").split())
        if words and words[-1] == ";":
            yield words[:-1]
            words = []


def def_vias(lines, units, technology_vias):
    """Rectangles of every via by layer, in DEF units."""
    vias = {name: {layer: [tuple(round(value * units) for value in rect) for rect in rects]
                   for layer, rects in layers.items()}
            for name, layers in technology_vias.items()}
    for words in statements(lines, "VIAS"):
        name = words[1]
        layers = {}
        fields = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                numbers = [float(word) for word in words[index + 3:index + 11] if word not in "()"]
                layers.setdefault(layer, []).append(tuple(numbers[:4]))
                index += 11
            elif words[index] == "+":
                key = words[index + 1]
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                fields[key] = words[index + 2:end]
                index = end
            else:
                index += 1
        if "VIARULE" in fields:
            bottom, _, top = fields["LAYERS"]
            cut_x, cut_y = (float(value) for value in fields["CUTSIZE"])
            space_x, space_y = (float(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (float(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            offsets = [float(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                layers.setdefault(layer, []).append((shift_x - array_x / 2 - enclose_x, shift_y - array_y / 2 - enclose_y,
                                                     shift_x + array_x / 2 + enclose_x, shift_y + array_y / 2 + enclose_y))
        vias[name] = layers
    return vias


def routed_spans(lines, section, layer, default_width, rule_widths, vias):
    """X extents of all metal on the layer in one DEF wiring section, with the net's name."""
    spans = []
    for words in statements(lines, section):
        net = words[1]
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        index = 2
        current = None
        width = default_width
        last = None
        virtual = False
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                current = words[index + 1]
                index += 2
                width = rule_widths.get((rule, current), default_width) if current == layer else default_width
                if section == "SPECIALNETS" and index < len(words) and re.fullmatch(r"\d+", words[index]):
                    width = float(words[index])
                    index += 1
                last = None
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                index = end + 1
                if current is None:
                    continue
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                if last is not None and current == layer and not virtual:
                    low, high = sorted((last[0], x))
                    spans.append((low - width / 2, high + width / 2, net))
                last = (x, y)
                virtual = False
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word == "RECT" and last is not None:
                numbers = [float(value) for value in words[index + 1:index + 7] if value not in "()"]
                if current == layer:
                    spans.append((last[0] + numbers[0], last[0] + numbers[2], net))
                index += 7
            elif word in vias and last is not None:
                for rect in vias[word].get(layer, []):
                    spans.append((last[0] + rect[0], last[0] + rect[2], net))
                metals = [name for name in vias[word] if name.startswith("M") and name != current]
                if current in vias[word] and metals:
                    current = metals[0]
                index += 1
            elif word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif word == "TAPER":
                width = default_width
                index += 1
            else:
                index += 1
    return spans


def lef_spans(path, layer, units):
    """X extents of the abstract's obstructions and pins on the layer, in DEF units."""
    spans = []
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                current = words[1]
            elif words[0] in ("END", "PIN", "OBS", "PORT"):
                if words[0] in ("OBS", "PORT") or len(words) == 1:
                    current = None
            elif words[0] == "RECT" and current == layer:
                x0, _, x1, _ = (round(float(value) * units) for value in words[1:5])
                spans.append((min(x0, x1), max(x0, x1)))
    return spans


def overlapping(spans, centers, reach):
    """Pairs of span and track center where the span comes within reach of the track."""
    found = []
    for span in spans:
        low, high = span[0], span[1]
        start = bisect.bisect_right(centers, low - reach)
        for center in centers[start:]:
            if center - reach >= high:
                break
            found.append((span, center))
    return found


def main():
    arguments = parse_arguments()
    layer, every, phase = read_settings(arguments.settings)
    width, spacing, technology_vias = read_technology(arguments.tech_lef, layer)

    with open(arguments.def_file) as def_file:
        lines = def_file.readlines()

    units = 1000.0
    tracks = None
    for line in lines:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(rf"\s*TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer}\b", line)
        if found:
            start, count, step = (int(value) for value in found.groups())
            tracks = [start + index * step for index in range(count)]
    if tracks is None:
        sys.exit(f"FAIL: no {layer} tracks in {arguments.def_file}")

    reserved = tracks[phase::every]
    reach = round((width / 2 + spacing) * units)

    rule_widths = {}
    for words in statements(lines, "NONDEFAULTRULES"):
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                rule_widths[(words[1], words[index + 1])] = float(words[index + 3])

    vias = def_vias(lines, units, technology_vias)
    wires = []
    for section in ("SPECIALNETS", "NETS"):
        wires += routed_spans(lines, section, layer, round(width * units), rule_widths, vias)

    failures = []
    hits = overlapping(wires, reserved, reach)
    if hits:
        nets = sorted({span[2] for span, _ in hits})
        failures.append(f"{len(hits)} {layer} shapes of {len(nets)} nets lie on reserved tracks, "
                        f"first {nets[0]} at x = {hits[0][1] / units:.3f} um")

    blocked = {center for _, center in overlapping(lef_spans(arguments.lef, layer, units), tracks, reach)}
    open_tracks = [center for center in tracks if center not in blocked]
    closed = sorted(set(reserved) - set(open_tracks))
    extra = sorted(set(open_tracks) - set(reserved))
    if closed:
        failures.append(f"the abstract blocks {len(closed)} reserved tracks, first at x = {closed[0] / units:.3f} um")
    if extra:
        failures.append(f"the abstract leaves {len(extra)} other tracks open, first at x = {extra[0] / units:.3f} um")

    print(f"{layer}: {len(tracks)} tracks, {len(reserved)} reserved (every {every}, from index {phase}), "
          f"{len(wires)} routed shapes, {len(open_tracks)} open in the abstract")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS: no routed metal on a reserved track, and the abstract opens exactly the reserved tracks")


if __name__ == "__main__":
    main()
