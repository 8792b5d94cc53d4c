#!/usr/bin/env python3
# ============================================================================
# report_power_groups.py
# Cell power and area by role in the layout
# ============================================================================

import argparse
import collections
import csv
import math
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeregfile_128x64$")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB")
FLAVOR = re.compile(r"_ASAP7_75t_\w+$")

CLOCK_PORTS = ("clk", "ctl_clk")
GROUPS = ["clock buffers", "registers", "logic", "clock gates", "hold buffers"]


class InputError(Exception):
    pass


def short_master(master):
    return FLAVOR.sub("", master)


def is_hold(name, master):
    return bool(HOLD_NAME.match(name) or HOLD_MASTER.match(master))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Library:
    """Area and pin directions of every cell and macro."""

    def __init__(self, paths):
        self.areas = {}
        self.directions = collections.defaultdict(dict)
        for path in paths:
            macro = pin = None
            with open(path) as channel:
                for line in channel:
                    words = line.split()
                    if len(words) < 2:
                        continue
                    if words[0] == "MACRO":
                        macro, pin = words[1], None
                    elif macro and words[0] == "SIZE" and len(words) >= 4:
                        self.areas[macro] = float(words[1]) * float(words[3])
                    elif macro and words[0] == "PIN":
                        pin = words[1]
                    elif pin and words[0] == "DIRECTION":
                        self.directions[macro][pin] = words[1]
                    elif words[0] == "END" and words[1] == macro:
                        macro = pin = None
        if not self.areas:
            raise InputError(f"no MACRO with a SIZE in {' '.join(paths)}")

    def direction(self, master, pin):
        try:
            return self.directions[master][pin]
        except KeyError:
            raise InputError(f"no direction for pin {pin} of {master} in the LEFs") from None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# Instance names keep the DEF's escapes (\[), the power table has none, so
# both sides are compared without backslashes.
def unescape(name):
    return name.replace("\\", "")


class Layout:
    """Components, port directions and net connections of a DEF."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.masters = {}
        self.ports = {}
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.port_nets = collections.defaultdict(list)
        self.pins = collections.defaultdict(dict)
        self.read(path)

    def read(self, path):
        declared = {}
        finished = set()
        section = net = None
        connecting = False
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                    continue
                if words[0] == "END" and len(words) >= 2 and words[1] == section:
                    finished.add(section)
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    if len(words) < 3:
                        raise InputError(f"{path}:{number}: component without a master")
                    self.masters[unescape(words[1])] = words[2]
                elif section == "PINS" and words[0] == "-":
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                    if "SPECIAL" not in words:
                        self.ports[unescape(words[1])] = direction
                elif section == "NETS":
                    if words[0] == "-":
                        net = unescape(words[1])
                        connecting = True
                        text = line.split(None, 2)[2] if len(words) > 2 else ""
                    elif connecting:
                        text = line
                    else:
                        continue
                    # Connections come first, up to the first option or the end.
                    cut = re.search(r"(^|\s)[+;]", text)
                    if cut:
                        text = text[:cut.start()]
                        connecting = False
                    for instance, pin in connection.findall(text):
                        self.connect(net, unescape(instance), pin, path)

        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in finished:
                raise InputError(f"{path}: no complete {section} section, the file may be truncated")
        if len(self.masters) != declared["COMPONENTS"]:
            raise InputError(f"{path}: {len(self.masters)} components read, {declared['COMPONENTS']} declared")

    def connect(self, net, instance, pin, path):
        if instance == "PIN":
            self.port_nets[net].append(pin)
            return
        master = self.masters.get(instance)
        if master is None:
            raise InputError(f"{path}: net {net} names {instance}, which is no component")
        self.pins[instance][pin] = net
        if self.library.direction(master, pin) == "OUTPUT":
            self.drivers[net].append((instance, pin))
        else:
            self.loads[net].append((instance, pin))

    def outputs(self, instance):
        master = self.masters[instance]
        return [net for pin, net in self.pins[instance].items()
                if self.library.direction(master, pin) == "OUTPUT"]

    def inputs(self, instance):
        master = self.masters[instance]
        return [net for pin, net in self.pins[instance].items()
                if self.library.direction(master, pin) == "INPUT"]

    def net_of_port(self, port):
        nets = [net for net, ports in self.port_nets.items() if port in ports]
        if len(nets) != 1:
            raise InputError(f"{self.path}: port {port} is on {len(nets)} nets")
        return nets[0]


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def trace_clocks(layout):
    """Buffers and inverters of each clock's tree, and the clock at each sink
    pin. Clock gates are passed from CLK to GCLK and count as sinks too."""
    buffers = {}
    sinks = {}
    for clock in CLOCK_PORTS:
        pending = [layout.net_of_port(clock)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in layout.loads[net]:
                master = layout.masters[instance]
                if BUFFER.match(master):
                    buffers[instance] = clock
                    pending.extend(layout.outputs(instance))
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    sinks[(instance, pin)] = clock
                    pending.extend(layout.outputs(instance))
                else:
                    sinks[(instance, pin)] = clock
    return buffers, sinks


def classify(layout, clock_buffers, spare_prefix=None):
    """Group of every placed instance: one of GROUPS, spares, macro or
    physical."""
    groups = {}
    for instance, master in layout.masters.items():
        if spare_prefix and instance.startswith(spare_prefix):
            groups[instance] = "spares"
        elif PHYSICAL.match(master):
            groups[instance] = "physical"
        elif MACRO.match(master):
            groups[instance] = "macros"
        elif CLOCK_GATE.match(master):
            groups[instance] = "clock gates"
        elif REGISTER.match(master):
            groups[instance] = "registers"
        elif instance in clock_buffers:
            groups[instance] = "clock buffers"
        elif is_hold(instance, master):
            groups[instance] = "hold buffers"
        else:
            groups[instance] = "logic"
    return groups


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------
def read_power(path):
    powers = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power is not a number: {line.strip()}") from None
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: a power is not finite: {line.strip()}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            instance = unescape(fields[0])
            if instance in powers:
                raise InputError(f"{path}:{number}: {instance} appears twice")
            powers[instance] = (fields[1], internal, switching, leakage, total)
    if not powers:
        raise InputError(f"{path}: no instances")
    return powers


def check_match(layout, powers, tsv_path):
    problems = []
    placed = {name for name, master in layout.masters.items() if not PHYSICAL.match(master)}
    listed = {name for name, row in powers.items() if not PHYSICAL.match(row[0])}
    missing = sorted(placed - listed)
    extra = sorted(listed - placed)
    if missing:
        problems.append(f"{len(missing)} instances of {layout.path} are not in {tsv_path}, first {missing[:3]}")
    if extra:
        problems.append(f"{len(extra)} instances of {tsv_path} are not in {layout.path}, first {extra[:3]}")
    different = sorted(name for name in placed & listed if powers[name][0] != layout.masters[name])
    if different:
        name = different[0]
        problems.append(f"{len(different)} instances have another cell in {tsv_path}, "
                        f"first {name} ({powers[name][0]} against {layout.masters[name]})")
    if problems:
        raise InputError("\n".join(problems))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def summarize(layout, powers, groups, library, names=GROUPS):
    totals = {}
    masters = collections.defaultdict(collections.Counter)
    physical = collections.Counter()
    for instance, group in groups.items():
        master = layout.masters[instance]
        if group == "physical":
            physical[short_master(master)] += 1
            continue
        if master not in library.areas:
            raise InputError(f"no LEF area for {master} ({instance})")
        row = totals.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        for index in range(1, 5):
            row[index] += powers[instance][index]
        row[5] += library.areas[master]
        masters[group][short_master(master)] += 1
    for group in names + ["macros"]:
        totals.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    return totals, masters, physical


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def table_rows(totals, placed, names=GROUPS):
    """Rows of the table: name, count, four powers in mW, power share, area,
    area share. Empty fields stay blank."""
    cells = [sum(totals[group][index] for group in names) for index in range(6)]
    rows = []
    for name in names + ["cells", "macros"]:
        count, internal, switching, leakage, total, area = cells if name == "cells" else totals[name]
        inside = name != "macros"
        rows.append([name, count, total * 1e3, internal * 1e3, switching * 1e3, leakage * 1e3,
                     share(total, cells[4]) if inside else "", area, share(area, cells[5]) if inside else ""])
    rows.append(["placed cells", placed, "", "", "", "", "", "", ""])
    rows.append(["cell area", "", "", "", "", "", "", cells[5], ""])
    return rows, cells


def print_report(rows, masters, physical, arguments):
    title = f"{'group':<16} {'cells':>7} {'total mW':>9} {'internal':>9} {'switching':>9} {'leakage':>9} " \
            f"{'power %':>8} {'area um2':>9} {'area %':>7}"
    widths = [16, 7, 9, 9, 9, 9, 8, 9, 7]
    print(f"power: {arguments.tsv}")
    print(f"layout: {arguments.def_file}")
    print()
    print(title)
    print("-" * len(title))
    for row in rows:
        if row[0] == "cells":
            print("-" * len(title))
        fields = [f"{row[0]:<16}"]
        for value, width, form in zip(row[1:], widths[1:], [",", ".3f", ".3f", ".3f", ".3f", "", ".1f", ""]):
            fields.append(f"{value:>{width}{form}}" if value != "" else " " * width)
        print(" ".join(fields).rstrip())
        if row[0] in ("clock buffers", "hold buffers"):
            for master, number in masters[row[0]].most_common():
                print(f"  {master:<14} {number:>7,}")
    print()
    print("Not counted: " + ", ".join(f"{kind} {number:,}" for kind, number in sorted(physical.items()))
          + " (fill, decap and tap cells)")


def write_csv(path, rows):
    with open(path, "w", newline="") as channel:
        writer = csv.writer(channel)
        writer.writerow(["group", "cells", "total_mw", "internal_mw", "switching_mw", "leakage_mw",
                         "power_share", "area_um2", "area_share"])
        for row in rows:
            writer.writerow([f"{value:.6g}" if isinstance(value, float) else value for value in row])


def parse_arguments():
    parser = argparse.ArgumentParser(description="Group a per-instance power table by the role of each cell.")
    parser.add_argument("--tsv", required=True, help="per-instance power table")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeatable")
    parser.add_argument("--csv", help="machine-readable copy of the table")
    parser.add_argument("--spare-prefix", help="instance name prefix of the spare cells, a group of their own")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        library = Library(arguments.lef)
        layout = Layout(arguments.def_file, library)
        powers = read_power(arguments.tsv)
        check_match(layout, powers, arguments.tsv)
        clock_buffers, _ = trace_clocks(layout)
        groups = classify(layout, clock_buffers, arguments.spare_prefix)
        names = GROUPS + ["spares"] if arguments.spare_prefix else GROUPS
        totals, masters, physical = summarize(layout, powers, groups, library, names)
    except (InputError, OSError) as error:
        sys.exit(f"report_power_groups: {error}")

    placed = sum(1 for master in layout.masters.values() if not PHYSICAL.match(master) and not MACRO.match(master))
    rows, _ = table_rows(totals, placed, names)
    print_report(rows, masters, physical, arguments)
    if arguments.csv:
        write_csv(arguments.csv, rows)


if __name__ == "__main__":
    main()
