#!/usr/bin/env python3
# ============================================================================
# report_hold_cells.py
# Hold repair cells by master and by load class
# ============================================================================

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_power_groups import (CLOCK_GATE, MACRO, REGISTER, InputError, Layout, Library,  # noqa: E402
                                 is_hold, short_master, trace_clocks)

CLASSES = ["scan input", "register data", "register file input", "clock gate enable",
           "output port", "logic", "mixed"]
SOURCES = ["other clock", "read data", "input port", "same clock", "unclocked"]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Count the hold repair cells by master and by the pins they feed.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeatable")
    parser.add_argument("--spare-prefix", help="instance name prefix of the spare cells, which are left out")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spare cells are taken out of the layout before anything is counted, so that
# their hold cells, tie cells and the tie nets' loads drop out with them.
def drop_spares(layout, prefix):
    spares = {name for name in layout.masters if name.startswith(prefix)}
    for name in spares:
        del layout.masters[name]
        layout.pins.pop(name, None)
    for connections in (layout.loads, layout.drivers):
        for net in list(connections):
            kept = [(instance, pin) for instance, pin in connections[net] if instance not in spares]
            if kept:
                connections[net] = kept
            else:
                del connections[net]


# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
def load_class(layout, instance, pin):
    master = layout.masters[instance]
    if MACRO.match(master):
        return "register file input"
    if master.startswith("SDF") and pin == "SI":
        return "scan input"
    if REGISTER.match(master) and pin == "D":
        return "register data"
    if CLOCK_GATE.match(master) and pin in ("ENA", "SE"):
        return "clock gate enable"
    return "logic"


class Chains:
    """Final loads of each hold cell, through any hold cells behind it."""

    def __init__(self, layout, holds):
        self.layout = layout
        self.holds = holds
        self.ends = {}

    def loads(self, start):
        if start in self.ends:
            return self.ends[start]
        found = set()
        visiting = {start}
        pending = [start]
        while pending:
            instance = pending.pop()
            for net in self.layout.outputs(instance):
                for port in self.layout.port_nets.get(net, []):
                    if self.layout.ports.get(port) == "OUTPUT":
                        found.add(("port", port, None))
                for load, pin in self.layout.loads[net]:
                    if load in self.holds:
                        if load not in visiting:
                            visiting.add(load)
                            pending.append(load)
                    else:
                        found.add(("cell", load, pin))
        self.ends[start] = found
        return found

    def head_input(self, instance):
        """Net at the input of the first hold cell of the chain."""
        seen = set()
        while instance not in seen:
            seen.add(instance)
            nets = self.layout.inputs(instance)
            if len(nets) != 1:
                raise InputError(f"hold cell {instance} has {len(nets)} connected inputs")
            drivers = self.layout.drivers.get(nets[0], [])
            if len(drivers) == 1 and drivers[0][0] in self.holds:
                instance = drivers[0][0]
                continue
            return nets[0]
        raise InputError(f"hold cells loop through {instance}")


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
class Cone:
    """End points of a net's cone through logic, kept for every net met. The
    step gives a net's own end points and the nets to go on through."""

    def __init__(self, step):
        self.step = step
        self.found = {}

    def of(self, net):
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.found:
                continue
            own, following = self.step(current)
            if expanded or not following:
                result = set(own)
                for other in following:
                    result |= self.found.get(other, frozenset())
                self.found[current] = frozenset(result)
                open_nets.discard(current)
                continue
            # A net met again while its cone is open closes a loop, and adds
            # nothing that the first visit does not.
            open_nets.add(current)
            stack.append((current, True))
            stack.extend((other, False) for other in following
                         if other not in self.found and other not in open_nets)
        return self.found[net]


def read_data_registers(layout):
    """Registers loaded from the register file's outputs through logic."""
    pending = [net for net, drivers in layout.drivers.items()
               if any(MACRO.match(layout.masters[instance]) for instance, _ in drivers)]
    seen = set()
    found = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in layout.loads[net]:
            master = layout.masters[instance]
            if REGISTER.match(master):
                found.add(instance)
            elif not MACRO.match(master):
                pending.extend(layout.outputs(instance))
    return found


def clock_of(sinks, instance):
    clock = sinks.get((instance, "CLK"))
    if clock is None:
        raise InputError(f"{instance} is reached by neither clock")
    return clock


# ----------------------------------------------------------------------------
# Driving side
# ----------------------------------------------------------------------------
# The start points of the cone in front of a chain are registers by clock,
# the register file and input ports; tie cells give none. The registers
# that capture the register file's read data are told apart, since the read
# path goes on through them. The clocks on the load side come from the
# registers, clock gates and register file pins that the chain's loads lead
# to.
def start_points(layout, sinks, read_data):
    def step(net):
        points = {("input port", port) for port in layout.port_nets.get(net, [])
                  if layout.ports.get(port) == "INPUT"}
        drivers = layout.drivers.get(net, [])
        if not drivers:
            return points, []
        instance, _ = drivers[0]
        master = layout.masters[instance]
        if MACRO.match(master):
            return points | {("register file", None)}, []
        if REGISTER.match(master):
            kind = "read data register" if instance in read_data else "register"
            return points | {(kind, clock_of(sinks, instance))}, []
        if master.startswith("TIE"):
            return points, []
        return points, layout.inputs(instance)
    return Cone(step)


class LoadClocks:
    """Clocks of the registers, clock gates and register file pins that a
    cell leads to through logic."""

    def __init__(self, layout, sinks):
        self.layout = layout
        self.sinks = sinks
        self.macros = collections.defaultdict(set)
        for (instance, _), clock in sinks.items():
            self.macros[instance].add(clock)
        self.cone = Cone(self.step)

    def own(self, instance):
        master = self.layout.masters[instance]
        if MACRO.match(master):
            return self.macros[instance]
        if REGISTER.match(master) or CLOCK_GATE.match(master):
            return {clock_of(self.sinks, instance)}
        return None

    def step(self, net):
        clocks = set()
        following = []
        for instance, _ in self.layout.loads[net]:
            own = self.own(instance)
            if own is None:
                following.extend(self.layout.outputs(instance))
            else:
                clocks |= own
        return clocks, following

    def of(self, instance):
        own = self.own(instance)
        if own is not None:
            return own
        clocks = set()
        for net in self.layout.outputs(instance):
            clocks |= self.cone.of(net)
        return clocks


def source_kind(sources, load_clocks):
    if not load_clocks:
        return "unclocked"
    clocks = {clock for kind, clock in sources if kind in ("register", "read data register")}
    if any(clock != load for clock in clocks for load in load_clocks):
        return "other clock"
    if any(kind in ("register file", "read data register") for kind, _ in sources):
        return "read data"
    if any(kind == "input port" for kind, _ in sources):
        return "input port"
    return "same clock"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    try:
        library = Library(arguments.lef)
        layout = Layout(arguments.def_file, library)
        if arguments.spare_prefix:
            drop_spares(layout, arguments.spare_prefix)
        holds = {name for name, master in layout.masters.items() if is_hold(name, master)}
        if not holds:
            raise InputError(f"no hold cells (hold<N> or HB*) in {arguments.def_file}")
        _, sinks = trace_clocks(layout)
        chains = Chains(layout, holds)
        starts = start_points(layout, sinks, read_data_registers(layout))
        load_clocks = LoadClocks(layout, sinks)

        # Class and driving side of each cell
        classes = {}
        sides = {}
        unloaded = []
        for instance in sorted(holds):
            loads = chains.loads(instance)
            found = {"output port" if kind == "port" else load_class(layout, name, pin) for kind, name, pin in loads}
            if not found:
                unloaded.append(instance)
                continue
            classes[instance] = found.pop() if len(found) == 1 else "mixed"
            clocks = set()
            for kind, name, _ in loads:
                if kind == "cell":
                    clocks |= load_clocks.of(name)
            sides[instance] = source_kind(starts.of(chains.head_input(instance)), clocks)
        if unloaded:
            raise InputError(f"{len(unloaded)} hold cells drive no load, first {unloaded[:3]}")
    except (InputError, OSError) as error:
        sys.exit(f"report_hold_cells: {error}")

    # Counts
    masters = sorted({short_master(layout.masters[name]) for name in holds})
    counts = collections.defaultdict(collections.Counter)
    split = collections.defaultdict(collections.Counter)
    areas = collections.Counter()
    for instance, group in classes.items():
        master = layout.masters[instance]
        counts[group][short_master(master)] += 1
        split[group][sides[instance]] += 1
        areas[group] += library.areas[master]

    # Loads
    print(f"layout: {arguments.def_file}")
    print(f"hold cells: {len(holds):,}")
    print()
    print("Hold cells by the class of the loads at the end of their chain:")
    print()
    title = f"{'class':<20} {'cells':>7} " + " ".join(f"{master:>8}" for master in masters) + f" {'area um2':>9}"
    print(title)
    print("-" * len(title))
    for group in CLASSES:
        print(f"{group:<20} {sum(counts[group].values()):>7,} "
              + " ".join(f"{counts[group][master]:>8,}" for master in masters) + f" {areas[group]:9.1f}")
    print("-" * len(title))
    print(f"{'total':<20} {len(classes):>7,} "
          + " ".join(f"{sum(counts[group][master] for group in CLASSES):>8,}" for master in masters)
          + f" {sum(areas.values()):9.1f}")

    # Driving side
    print()
    print("The same cells by the start points in front of their chain. A cell counts under the first that")
    print("holds: a register of another clock than the loads' (other clock), the register file or a")
    print("register loaded from it (read data), an input port, registers of the loads' clock alone (same")
    print("clock). Loads that reach no register, clock gate or register file are unclocked.")
    print()
    sources = [kind for kind in SOURCES if any(split[group][kind] for group in CLASSES)]
    title = f"{'class':<20} " + " ".join(f"{kind:>{max(len(kind), 7)}}" for kind in sources)
    print(title)
    print("-" * len(title))
    for group in CLASSES:
        print(f"{group:<20} " + " ".join(f"{split[group][kind]:>{max(len(kind), 7)},}" for kind in sources))
    print("-" * len(title))
    print(f"{'total':<20} "
          + " ".join(f"{sum(split[group][kind] for group in CLASSES):>{max(len(kind), 7)},}" for kind in sources))


if __name__ == "__main__":
    main()
