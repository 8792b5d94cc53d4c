#!/usr/bin/env python3
# ============================================================================
# report_spares.py
# Spare cells by kind, reach, clock leaves and connections
# ============================================================================

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_power_groups import (BUFFER, CLOCK_GATE, CLOCK_PORTS, MACRO, PHYSICAL, InputError, Layout,  # noqa: E402
                                 Library, short_master, unescape)

FLAVOR = "_ASAP7_75t_L"
ROLES = {
    "flop0": "SDFHx1", "flop1": "SDFHx1",
    "inv0": "INVx1", "inv1": "INVx1",
    "nand0": "NAND2xp5", "nand1": "NAND2xp5",
    "nor0": "NOR2xp33", "nor1": "NOR2xp33",
    "aoi": "AOI22xp5", "oai": "OAI22xp5",
    "xor": "XOR2xp5", "buf": "BUFx4",
    "hold1": "HB1xp67", "hold2": "HB2xp67", "hold4": "HB4xp67",
    "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
CLUSTER_ROLES = {"grid": list(ROLES), "channel": [role for role in ROLES if role not in ("xor", "buf")]}
TIE_NETS = {"tielo": "lo", "tiehi": "hi"}
CLUSTER_NAME = re.compile(r"^(g\d\dr\d\d|ch\d+[ab])_([a-z0-9]+)$")

FLOP = re.compile(r"^(SDF|DFF)")
HOLD = re.compile(r"^HB")
ROTATED = ("E", "W", "FE", "FW")

SLEW_HEADER = ["leaf", "driver", "sinks", "slew_ps"]
SLEW_WATCH = 52.0
SHOWN = 20


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout: kinds, reach, clock leaves "
                                                 "and connections.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeatable")
    parser.add_argument("--prefix", default="spare_", help="instance name prefix of the spare cells")
    parser.add_argument("--slews", required=True, help="slew of each spare flop's clock leaf (TSV)")
    parser.add_argument("--free", help="spare list of a changed layout; the spares that it leaves out are "
                                       "claimed and keep their new connections")
    parser.add_argument("--reach", type=float, default=15.0,
                        help="largest distance in x plus y (um) from a cell to a cluster")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# LEF and DEF with places
# ----------------------------------------------------------------------------
class Cells(Library):
    """Area, pin directions, width and height of every cell and macro."""

    def __init__(self, paths):
        super().__init__(paths)
        self.sizes = {}
        for path in paths:
            macro = None
            with open(path) as channel:
                for line in channel:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE":
                        self.sizes[macro] = (float(words[1]), float(words[3]))


class PlacedLayout(Layout):
    """Layout with the centre of every placed component, in um."""

    def __init__(self, path, library):
        self.centres = {}
        super().__init__(path, library)
        self.read_places(path)

    def read_places(self, path):
        units = None
        inside = False
        statement = []
        place = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if not inside:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                        units = float(words[3])
                    elif words[0] == "COMPONENTS":
                        inside = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                parts = text.split()
                if len(parts) < 3 or parts[0] != "-":
                    continue
                found = place.search(text)
                if not found:
                    continue
                if units is None:
                    raise InputError(f"{path}: no UNITS DISTANCE MICRONS ahead of the components")
                name, master = unescape(parts[1]), parts[2]
                if master not in self.library.sizes:
                    raise InputError(f"no LEF size for {master} ({name})")
                width, height = self.library.sizes[master]
                if found.group(3) in ROTATED:
                    width, height = height, width
                self.centres[name] = (int(found.group(1)) / units + width / 2,
                                      int(found.group(2)) / units + height / 2)

        unplaced = sorted(name for name, master in self.masters.items()
                          if name not in self.centres and not PHYSICAL.match(master))
        if unplaced:
            raise InputError(f"{path}: {len(unplaced)} cells have no place, first {unplaced[:3]}")


# ----------------------------------------------------------------------------
# Nearest cells
# ----------------------------------------------------------------------------
class Buckets:
    """Points in square buckets, searched ring by ring for the nearest in x
    plus y. A ring is left once the points found are nearer than any
    bucket further out can be."""

    def __init__(self, points):
        self.points = list(points)
        self.buckets = collections.defaultdict(list)
        if not self.points:
            return
        xs = [x for x, _, _ in self.points]
        ys = [y for _, y, _ in self.points]
        spread = max(max(xs) - min(xs), 1.0) * max(max(ys) - min(ys), 1.0)
        self.size = max(1.0, 2.0 * math.sqrt(spread / len(self.points)))
        for x, y, item in self.points:
            self.buckets[self.key(x, y)].append((x, y, item))
        columns = [column for column, _ in self.buckets]
        rows = [row for _, row in self.buckets]
        self.box = (min(columns), min(rows), max(columns), max(rows))

    def key(self, x, y):
        return int(math.floor(x / self.size)), int(math.floor(y / self.size))

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for step in range(-radius, radius + 1):
            yield column + step, row - radius
            yield column + step, row + radius
        for step in range(-radius + 1, radius):
            yield column - radius, row + step
            yield column + radius, row + step

    def nearest(self, x, y, count=1):
        """The count nearest points as (distance, item), nearest first."""
        if not self.points:
            return []
        column, row = self.key(x, y)
        low_column, low_row, high_column, high_row = self.box
        last = max(column - low_column, high_column - column, row - low_row, high_row - row)
        found = []
        radius = 0
        while radius <= last:
            for key in self.ring(column, row, radius):
                for other_x, other_y, item in self.buckets.get(key, ()):
                    distance = abs(other_x - x) + abs(other_y - y)
                    if len(found) < count or (distance, item) < found[-1]:
                        found.append((distance, item))
                        found.sort()
                        del found[count:]
            if len(found) == count and found[-1][0] <= radius * self.size:
                break
            radius += 1
        return found


# ----------------------------------------------------------------------------
# Spare names
# ----------------------------------------------------------------------------
class Spares:
    """Spare instances by cluster and role, with the faults of their names
    and cells."""

    def __init__(self, layout, prefix):
        self.prefix = prefix
        self.instances = sorted(name for name in layout.masters if name.startswith(prefix))
        self.roles = {}
        self.clusters = collections.defaultdict(dict)
        self.faults = []
        for name in self.instances:
            found = CLUSTER_NAME.match(name[len(prefix):])
            if not found:
                self.faults.append(f"{name} does not name a cluster and a role")
                continue
            cluster, role = found.groups()
            kind = cluster_kind(cluster)
            if role not in CLUSTER_ROLES[kind]:
                self.faults.append(f"{name} has a role that a {kind} cluster does not hold")
                continue
            master = layout.masters[name]
            if master != ROLES[role] + FLAVOR:
                self.faults.append(f"{name} is {master}, not {ROLES[role] + FLAVOR}")
            self.roles[name] = (cluster, role)
            self.clusters[cluster][role] = name

        for cluster, members in sorted(self.clusters.items()):
            missing = [role for role in CLUSTER_ROLES[cluster_kind(cluster)] if role not in members]
            if missing:
                self.faults.append(f"cluster {cluster} ({cluster_kind(cluster)}) lacks {' '.join(missing)}")

    def tie_net(self, cluster, level):
        return f"{self.prefix}{cluster}_{level}"

    def flops(self):
        return [name for name, (_, role) in self.roles.items() if role.startswith("flop")]


def cluster_kind(cluster):
    return "grid" if cluster.startswith("g") else "channel"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
def trace_trees(layout, spares):
    """Clock and gating of every net of the two trees, and the clock at each
    sink pin. Clock gates are passed from CLK to GCLK and the nets behind
    them are gated. Spare cells end the trace."""
    nets = {}
    sinks = {}
    for clock in CLOCK_PORTS:
        pending = [(layout.net_of_port(clock), False)]
        while pending:
            net, gated = pending.pop()
            if net in nets:
                continue
            nets[net] = (clock, gated)
            for instance, pin in layout.loads[net]:
                master = layout.masters[instance]
                if instance.startswith(spares.prefix):
                    sinks[(instance, pin)] = clock
                elif BUFFER.match(master):
                    pending.extend((output, gated) for output in layout.outputs(instance))
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    sinks[(instance, pin)] = clock
                    pending.extend((output, True) for output in layout.outputs(instance))
                else:
                    sinks[(instance, pin)] = clock
    return nets, sinks


def leaf_fault(layout, spares, trees, flop):
    """Why a spare flop's clock pin is not on an ungated leaf, or None."""
    net = layout.pins[flop].get("CLK")
    if net is None:
        return f"{flop} CLK is unconnected"
    drivers = layout.drivers.get(net, [])
    if any(layout.masters[instance].startswith("TIE") for instance, _ in drivers):
        return f"{flop} CLK is tied ({net})"
    if net not in trees:
        return f"{flop} CLK is on {net}, which neither clock reaches"
    if trees[net][1]:
        return f"{flop} CLK is on {net}, a gated net behind a clock gate"
    if layout.port_nets.get(net):
        return f"{flop} CLK is on {net}, which port {' '.join(layout.port_nets[net])} drives, not a clock buffer"
    if len(drivers) != 1:
        return f"{flop} CLK is on {net}, which has {len(drivers)} drivers"
    driver = drivers[0][0]
    if driver.startswith(spares.prefix) or not BUFFER.match(layout.masters[driver]):
        return f"{flop} CLK is on {net}, driven by {driver} ({short_master(layout.masters[driver])}), " \
               f"not a clock buffer"
    return None


def read_slews(path):
    slews = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != SLEW_HEADER:
            raise InputError(f"{path}: header is {header}, expected {SLEW_HEADER}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(SLEW_HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(SLEW_HEADER)}")
            try:
                sinks, slew = int(fields[2]), float(fields[3])
            except ValueError:
                raise InputError(f"{path}:{number}: sinks or slew is not a number: {line.strip()}") from None
            if not math.isfinite(slew) or slew <= 0:
                raise InputError(f"{path}:{number}: slew {fields[3]} is not a positive number")
            leaf = unescape(fields[0])
            if leaf in slews:
                raise InputError(f"{path}:{number}: {leaf} appears twice")
            slews[leaf] = (unescape(fields[1]), sinks, slew)
    return slews


# ----------------------------------------------------------------------------
# Report sections
# ----------------------------------------------------------------------------
def print_faults(faults):
    for fault in faults[:SHOWN]:
        print(f"FAIL: {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL: ... and {len(faults) - SHOWN} more")


def report_kinds(layout, library, spares):
    print("1. Spares by kind")
    print()
    counts = collections.Counter(layout.masters[name] for name in spares.instances)
    order = list(dict.fromkeys(master + FLAVOR for master in ROLES.values()))
    order += sorted(master for master in counts if master not in order)
    print(f"{'cell':<14} {'cells':>7} {'area um2':>9}")
    print("-" * 32)
    area = 0.0
    for master in order:
        if master not in library.areas:
            raise InputError(f"no LEF area for {master}")
        part = counts[master] * library.areas[master]
        area += part
        print(f"{short_master(master):<14} {counts[master]:>7,} {part:>9.2f}")
    print("-" * 32)
    print(f"{'total':<14} {len(spares.instances):>7,} {area:>9.2f}")
    print()

    print(f"{'cluster type':<14} {'clusters':>8} {'cells':>7}  cells per cluster")
    print("-" * 50)
    for kind in CLUSTER_ROLES:
        sizes = [len(members) for cluster, members in spares.clusters.items() if cluster_kind(cluster) == kind]
        spread = "-" if not sizes else str(min(sizes)) if min(sizes) == max(sizes) \
            else f"{min(sizes)} to {max(sizes)}"
        print(f"{kind:<14} {len(sizes):>8} {sum(sizes):>7,}  {spread} of {len(CLUSTER_ROLES[kind])} roles")
    print()

    faults = list(spares.faults)
    if not spares.instances:
        faults.append(f"no instance name begins with {spares.prefix}")
    print_faults(faults)
    return faults


def report_reach(layout, spares, sinks, flop_clocks, limit):
    print("2. Reach")
    print()
    print("Distances are taken in x plus y between cell centres, in um.")
    print()
    faults = []

    # Any cell to the nearest cluster
    spare_points = Buckets((*layout.centres[name], name) for name in spares.roles)
    placed = [name for name, master in layout.masters.items()
              if not name.startswith(spares.prefix) and not PHYSICAL.match(master) and not MACRO.match(master)]
    if not placed:
        raise InputError(f"{layout.path}: no placed cells besides spares")
    worst = None
    over = 0
    for name in placed:
        found = spare_points.nearest(*layout.centres[name])
        if not found:
            break
        distance, spare = found[0]
        over += distance > limit
        if worst is None or distance > worst[0]:
            worst = (distance, name, spare)
    if worst is None:
        print("largest to a cluster: no cluster")
        faults.append("no spare cluster to measure the reach to")
    else:
        distance, name, spare = worst
        x, y = layout.centres[name]
        cluster = spares.roles[spare][0]
        print(f"largest to a cluster   {distance:6.1f}  from {name} ({short_master(layout.masters[name])}) "
              f"at ({x:.2f}, {y:.2f}) to {cluster}, limit {limit:.1f}")
        print(f"cells over the limit   {over:6,}  of {len(placed):,}")
        if distance > limit:
            faults.append(f"{over:,} cells lie over {limit:.1f} um from a cluster, the furthest {name} "
                          f"at {distance:.1f} um from {cluster}")
    print()

    # Registers to the spare flops of their clock
    registers = collections.defaultdict(list)
    unclocked = 0
    for name, master in layout.masters.items():
        if name.startswith(spares.prefix) or not FLOP.match(master):
            continue
        clock = sinks.get((name, "CLK"))
        if clock is None:
            unclocked += 1
        else:
            registers[clock].append(name)
    print(f"{'clock':<8} {'registers':>9} {'spare flops':>11} {'largest':>8}  register, spare flop")
    print("-" * 78)
    for clock in CLOCK_PORTS:
        flops = Buckets((*layout.centres[name], name) for name, own in flop_clocks.items() if own == clock)
        worst = None
        for name in registers[clock]:
            found = flops.nearest(*layout.centres[name])
            if found and (worst is None or found[0][0] > worst[0]):
                worst = (found[0][0], name, found[0][1])
        text = f"{worst[0]:8.1f}  {worst[1]}, {worst[2]}" if worst else f"{'-':>8}"
        print(f"{clock:<8} {len(registers[clock]):>9,} {len(flops.points):>11} {text}")
    if unclocked:
        print(f"{unclocked:,} registers are reached by neither clock and are left out of this table.")
    print()

    # Registers to their third-nearest hold cell
    holds = Buckets((*layout.centres[name], name) for name in spares.roles if HOLD.match(layout.masters[name]))
    worst = None
    for name, master in layout.masters.items():
        if name.startswith(spares.prefix) or not FLOP.match(master):
            continue
        found = holds.nearest(*layout.centres[name], count=3)
        if len(found) == 3 and (worst is None or found[2][0] > worst[0]):
            worst = (found[2][0], name, found[2][1])
    if worst:
        print(f"third-nearest spare hold cell  {worst[0]:6.1f}  from {worst[1]} to {worst[2]}")
    else:
        print("third-nearest spare hold cell  -  (fewer than three spare hold cells)")
    print()
    print_faults(faults)
    return faults


def report_leaves(layout, spares, trees, slews_path):
    print("3. Clock leaves of the spare flops")
    print()
    faults = []
    leaves = collections.defaultdict(list)
    other_nets = set()
    for flop in sorted(spares.flops()):
        fault = leaf_fault(layout, spares, trees, flop)
        if fault:
            faults.append(fault)
            other_nets.add(layout.pins[flop].get("CLK"))
        else:
            leaves[layout.pins[flop]["CLK"]].append(flop)

    slews = read_slews(slews_path)
    title = f"{'leaf':<24} {'clock':<8} {'driver':<24} {'cell':<8} {'sinks':>5} {'spares':>6} {'slew ps':>8}"
    print(title + "  spare flops")
    print("-" * len(title))
    watched = 0
    for leaf in sorted(leaves, key=natural):
        driver = layout.drivers[leaf][0][0]
        sinks = len(layout.loads[leaf])
        slew = "-"
        if leaf not in slews:
            faults.append(f"leaf {leaf} has no slew in {slews_path}")
        else:
            listed_driver, listed_sinks, value = slews[leaf]
            if (listed_driver, listed_sinks) != (driver, sinks):
                faults.append(f"leaf {leaf} is driven by {listed_driver} with {listed_sinks} sinks in {slews_path}, "
                              f"by {driver} with {sinks} in the layout")
            slew = f"{value:.1f}"
            watched += value >= SLEW_WATCH
        print(f"{leaf:<24} {trees[leaf][0]:<8} {driver:<24} {short_master(layout.masters[driver]):<8} "
              f"{sinks:>5} {len(leaves[leaf]):>6} {slew:>8}  {' '.join(leaves[leaf])}")
    for leaf in sorted(set(slews) - set(leaves) - other_nets, key=natural):
        faults.append(f"{slews_path} lists {leaf}, which carries no spare flop in the layout")
    print("-" * len(title))
    print(f"leaves with spare flops   {len(leaves):>5}  ({sum(len(flops) for flops in leaves.values())} flops)")
    print(f"leaves at or over {SLEW_WATCH:.0f} ps  {watched:>5}")
    print()
    print_faults(faults)
    return faults


def read_free(path):
    with open(path) as listing:
        rows = [line.split(",")[0] for line in listing if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != "instance":
        raise InputError(f"{path} is no spare list")
    return set(rows[1:])


def report_connections(layout, library, spares, free):
    print("4. Connections")
    print()
    faults = []
    claimed = set()
    if free is not None:
        claimed = set(spares.roles) - free
        for name in sorted(free - set(spares.roles)):
            faults.append(f"the spare list names {name}, which the layout does not hold")
    for name in sorted(claimed):
        pins = layout.pins.get(name, {})
        print(f"claimed: {name} ({short_master(layout.masters[name])}), "
              + ", ".join(f"{pin} on {net}" for pin, net in sorted(pins.items())))
        own = {spares.tie_net(spares.roles[name][0], "lo"), spares.tie_net(spares.roles[name][0], "hi")}
        if all(net in own for pin, net in pins.items()
               if library.direction(layout.masters[name], pin) != "OUTPUT"):
            faults.append(f"{name} is left out of the spare list but still tied")
    if claimed:
        print()
    tie_nets = {}
    for cluster in spares.clusters:
        for role, level in TIE_NETS.items():
            tie_nets[spares.tie_net(cluster, level)] = (cluster, role)

    # Pins of each spare
    for name in sorted(spares.roles):
        if name in claimed:
            continue
        cluster, role = spares.roles[name]
        master = layout.masters[name]
        own = {spares.tie_net(cluster, "lo"), spares.tie_net(cluster, "hi")}
        pins = layout.pins.get(name, {})
        for pin, direction in sorted(library.directions[master].items()):
            needed = direction == "INPUT" or (direction == "OUTPUT" and role in TIE_NETS)
            if needed and pin not in pins and not (role.startswith("flop") and pin == "CLK"):
                faults.append(f"{name} {pin} is unconnected")
        for pin, net in sorted(pins.items()):
            direction = library.direction(master, pin)
            if role.startswith("flop") and pin == "CLK":
                continue
            if direction == "OUTPUT":
                if role in TIE_NETS:
                    if net != spares.tie_net(cluster, TIE_NETS[role]):
                        faults.append(f"{name} {pin} drives {net}, not {spares.tie_net(cluster, TIE_NETS[role])}")
                else:
                    others = len(layout.loads.get(net, [])) + len(layout.drivers.get(net, [])) - 1
                    faults.append(f"{name} {pin} is an output on net {net} ({others} other pins)")
            elif net not in own:
                faults.append(f"{name} {pin} is on {net}, not on a tie net of {cluster}")

    # Tie nets
    # Spare inputs on another cluster's tie net are named above, at their pin.
    nets = set(layout.loads) | set(layout.drivers) | set(layout.port_nets)
    for net in sorted(nets):
        if not net.startswith(spares.prefix):
            continue
        if net not in tie_nets:
            faults.append(f"net {net} is the tie net of no cluster")
            continue
        cluster, role = tie_nets[net]
        drivers = layout.drivers.get(net, [])
        expected = spares.clusters[cluster].get(role)
        if [instance for instance, _ in drivers] != [expected]:
            faults.append(f"tie net {net} is driven by {' '.join(i for i, _ in drivers) or 'nothing'}, "
                          f"not by {expected or 'a ' + role + ' of ' + cluster}")
        for instance, pin in layout.loads.get(net, []):
            if not instance.startswith(spares.prefix):
                faults.append(f"tie net {net} reaches {instance} {pin} ({short_master(layout.masters[instance])}), "
                              f"which is no spare")
        for port in layout.port_nets.get(net, []):
            faults.append(f"tie net {net} reaches port {port}")

    checked = sum(len(layout.pins.get(name, {})) for name in spares.roles if name not in claimed)
    print(f"{checked:,} connected pins of {len(spares.roles) - len(claimed):,} spares and {len(tie_nets):,} tie nets checked, "
          f"the flops' clock pins with their leaves")
    print()
    print_faults(faults)
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    faults = []
    try:
        if not arguments.prefix:
            raise InputError("the spare prefix is empty")
        library = Cells(arguments.lef)
        layout = PlacedLayout(arguments.def_file, library)
        spares = Spares(layout, arguments.prefix)
        trees, sinks = trace_trees(layout, spares)
        flop_clocks = {flop: trees[layout.pins[flop]["CLK"]][0] for flop in spares.flops()
                       if layout.pins[flop].get("CLK") in trees}

        print(f"layout: {arguments.def_file}")
        print(f"slews: {arguments.slews}")
        print(f"prefix: {arguments.prefix}")
        print()
        faults += report_kinds(layout, library, spares)
        print()
        faults += report_reach(layout, spares, sinks, flop_clocks, arguments.reach)
        print()
        faults += report_leaves(layout, spares, trees, arguments.slews)
        print()
        free = read_free(arguments.free) if arguments.free else None
        faults += report_connections(layout, library, spares, free)
    except (InputError, OSError) as error:
        print(f"FAIL: report_spares: {error}")
        faults.append(str(error))
        print(f"spares: FAIL ({len(faults)} faults)")
        sys.exit(1)

    print()
    if faults:
        print(f"spares: FAIL ({len(faults)} faults)")
        sys.exit(1)
    print("spares: pass")


if __name__ == "__main__":
    main()
