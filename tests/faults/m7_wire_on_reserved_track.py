#!/usr/bin/env python3
# ============================================================================
# m7_wire_on_reserved_track.py
# Deliberate test bug: one M7 wire onto a reserved track
# ============================================================================

import os
import re
import sys

def_path = sys.argv[1]

# The DEF is edited in place, so it must be the copy's own and never a
# build folder that the copy only names.
if os.path.commonpath([os.path.realpath(def_path), os.getcwd()]) != os.getcwd():
    sys.exit(f"refusing to edit {def_path}, which lies outside {os.getcwd()}")

with open("flow/settings.tcl") as settings:
    text = settings.read()
every = int(re.search(r"set\s+reserved_every\s+(\d+)", text).group(1))
phase = int(re.search(r"set\s+reserved_phase\s+(\d+)", text).group(1))

with open(def_path) as def_file:
    lines = def_file.readlines()

start = step = None
in_nets = False
for number, line in enumerate(lines):
    found = re.match(r"TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER M7 ;", line)
    if found:
        start, step = int(found.group(1)), int(found.group(2))
    if line.startswith("NETS "):
        in_nets = True
    wire = re.match(r"(\s+NEW M7 \( )(-?\d+)( -?\d+ \) \( \* -?\d+ \))\s*$", line)
    if in_nets and wire:
        x = int(wire.group(2))
        track = (x - start) // step
        if (track - phase) % every == 0:
            continue
        reserved = start + (track - (track - phase) % every) * step
        lines[number] = f"{wire.group(1)}{reserved}{wire.group(3)}\n"
        print(f"M7 wire on line {number + 1} moved from x = {x} to the reserved track at x = {reserved}")
        break
else:
    sys.exit(f"no M7 wire found in {def_path}")

with open(def_path, "w") as def_file:
    def_file.writelines(lines)
