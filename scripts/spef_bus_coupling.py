#!/usr/bin/env python3
# ============================================================================
# spef_bus_coupling.py
# Bus couplings of a SPEF turned into ground
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CAP_UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Write a max and a min copy of a SPEF with the couplings to the chip's "
                    "bus nets replaced by ground capacitance on the block nets.")
    parser.add_argument("spef", help="SPEF extracted with the bus wires in place")
    parser.add_argument("--max", dest="max_spef", required=True,
                        help="copy with each bus coupling grounded at --factor times its value")
    parser.add_argument("--min", dest="min_spef", required=True,
                        help="copy with the bus couplings removed")
    parser.add_argument("--nets", help="list of the coupled block nets and their coupling in fF")
    parser.add_argument("--bus", default="chip_bus_*", help="pattern of the bus net names")
    parser.add_argument("--factor", type=float, default=2.0,
                        help="Miller factor of the max copy (default 2, opposite switching)")
    return parser.parse_args()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_sections(lines):
    """Header lines, then one list of lines for each D_NET, ending at its *END."""
    first = next((i for i, line in enumerate(lines) if line.startswith("*D_NET")), len(lines))
    sections = []
    current = None
    for line in lines[first:]:
        if line.startswith("*D_NET"):
            current = [line]
            sections.append(current)
        elif current is not None:
            current.append(line)
    return lines[:first], sections


def main():
    arguments = parse_arguments()
    with open(arguments.spef) as channel:
        lines = channel.read().split("\n")
    header, sections = split_sections(lines)

    # Header: delimiter, unit and name map
    delimiter = ":"
    cap_scale = 1e3
    name_map = {}
    in_map = False
    for line in header:
        words = line.split()
        if not words:
            continue
        if words[0] == "*DELIMITER":
            delimiter = words[1]
        elif words[0] == "*C_UNIT":
            cap_scale = float(words[1]) * CAP_UNITS_FF[words[2].upper()]
        elif words[0] == "*NAME_MAP":
            in_map = True
        elif in_map and re.fullmatch(r"\*\d+", words[0]) and len(words) == 2:
            name_map[words[0]] = words[1]
        elif words[0].startswith("*"):
            in_map = False

    def resolve(token):
        return name_map.get(token, token)

    # Bus nets and their ports
    bus_ids = set()
    bus_names = set()
    bus_ports = set()
    pin_owner = {}
    net_index = {}
    for index, section in enumerate(sections):
        net = resolve(section[0].split()[1])
        net_index[net] = index
        is_bus = fnmatch.fnmatchcase(unescape(net), arguments.bus)
        if is_bus:
            bus_ids.add(index)
            bus_names.add(net)
        in_conn = False
        for line in section[1:]:
            if line.startswith("*CONN"):
                in_conn = True
            elif line.startswith("*CAP") or line.startswith("*RES"):
                break
            elif in_conn and line.startswith(("*I", "*P")):
                node = line.split()[1]
                if is_bus and line.startswith("*P"):
                    bus_ports.add(resolve(node))
                else:
                    pin_owner[node_name(node, delimiter, resolve)] = index

    def is_bus_node(token):
        if delimiter in token:
            return resolve(token.rsplit(delimiter, 1)[0]) in bus_names
        return resolve(token) in bus_ports

    if not bus_names:
        sys.exit(f"spef_bus_coupling: no net matches {arguments.bus} in {arguments.spef}")

    # Couplings listed under a bus net only
    from_bus_side = defaultdict(list)
    for index in sorted(bus_ids):
        for words in cap_lines(sections[index]):
            if len(words) != 4:
                continue
            block_node, bus_node = (words[2], words[1]) if is_bus_node(words[1]) else (words[1], words[2])
            if is_bus_node(block_node):
                continue
            owner = owner_of(block_node, delimiter, resolve, pin_owner, net_index)
            if owner is not None:
                from_bus_side[owner].append((block_node, bus_node, float(words[3])))

    # Both copies, net by net
    copies = {arguments.max_spef: arguments.factor, arguments.min_spef: 0.0}
    outputs = {path: open(path, "w") for path in copies}
    bus_objects = bus_names | bus_ports
    header_out = [line for line in header if not is_bus_header_line(line, name_map, bus_objects, bus_ports)]
    for channel in outputs.values():
        channel.write("\n".join(header_out))

    couplings = 0
    coupled_total = 0.0
    coupled_nets = {}
    for index, section in enumerate(sections):
        if index in bus_ids:
            continue
        kept, bus_couplings = split_bus_couplings(section, is_bus_node)
        seen = {(block, bus) for block, bus, _ in bus_couplings}
        for block, bus, value in from_bus_side.get(index, []):
            if (block, bus) not in seen:
                bus_couplings.append((block, bus, value))
        if not bus_couplings:
            for channel in outputs.values():
                channel.write("\n" + "\n".join(section))
            continue

        net_total = sum(value for _, _, value in bus_couplings)
        couplings += len(bus_couplings)
        coupled_total += net_total
        coupled_nets[unescape(resolve(section[0].split()[1]))] = net_total * cap_scale
        for path, factor in copies.items():
            outputs[path].write("\n" + "\n".join(grounded(kept, bus_couplings, factor)))

    for channel in outputs.values():
        channel.write("\n")
        channel.close()

    # Summary
    if not couplings:
        sys.exit(f"spef_bus_coupling: {len(bus_names)} bus nets but no coupling to a block net")
    print(f"spef_bus_coupling: {len(bus_names)} bus nets, {couplings} couplings to "
          f"{len(coupled_nets)} block nets, {coupled_total * cap_scale:.3f} fF in all")
    print(f"spef_bus_coupling: max copy at factor {arguments.factor:g} in {arguments.max_spef}, "
          f"min copy at factor 0 in {arguments.min_spef}")
    ranked = sorted(coupled_nets.items(), key=lambda item: -item[1])
    for net, value in ranked[:20]:
        print(f"  {value:8.3f} fF  {net}")
    if len(ranked) > 20:
        print(f"  ... {len(ranked) - 20} more")
    if arguments.nets:
        with open(arguments.nets, "w") as channel:
            for net, value in ranked:
                channel.write(f"{value:.4f} {net}\n")


def node_name(token, delimiter, resolve):
    if delimiter in token:
        prefix, suffix = token.rsplit(delimiter, 1)
        return resolve(prefix) + delimiter + suffix
    return resolve(token)


def owner_of(token, delimiter, resolve, pin_owner, net_index):
    name = node_name(token, delimiter, resolve)
    if name in pin_owner:
        return pin_owner[name]
    if delimiter in token:
        return net_index.get(resolve(token.rsplit(delimiter, 1)[0]))
    return None


def cap_lines(section):
    in_cap = False
    for line in section:
        if line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*RES") or line.startswith("*END"):
            in_cap = False
        elif in_cap and line.strip():
            yield line.split()


def is_bus_header_line(line, name_map, bus_objects, bus_ports):
    words = line.split()
    if len(words) == 2 and words[0] in name_map and name_map[words[0]] in bus_objects:
        return True
    return len(words) >= 2 and not words[0].startswith("*") and words[0] in bus_ports


def split_bus_couplings(section, is_bus_node):
    """The section without its bus couplings, and those couplings."""
    kept = []
    couplings = []
    in_cap = False
    for line in section:
        if line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*RES") or line.startswith("*END"):
            in_cap = False
        elif in_cap:
            words = line.split()
            if len(words) == 4 and (is_bus_node(words[1]) or is_bus_node(words[2])):
                block, bus = (words[2], words[1]) if is_bus_node(words[1]) else (words[1], words[2])
                couplings.append((block, bus, float(words[3])))
                continue
        kept.append(line)
    return kept, couplings


def grounded(section, couplings, factor):
    """The section with factor times each coupling added to its node's ground capacitance."""
    extra = defaultdict(float)
    for block, _, value in couplings:
        extra[block] += factor * value
    removed = sum(value for _, _, value in couplings)

    words = section[0].split()
    total = float(words[2]) - removed + sum(extra.values())
    result = [f"*D_NET {words[1]} {total:.6g}"]

    cap = []
    in_cap = False
    for line in section[1:]:
        if line.startswith("*CAP"):
            in_cap = True
            result.append(line)
            continue
        if in_cap and (line.startswith("*RES") or line.startswith("*END")):
            in_cap = False
            for node, value in extra.items():
                if value > 0.0:
                    cap.append([node, f"{value:.6g}"])
            result.extend(f"{number} {' '.join(fields)}" for number, fields in enumerate(cap, 1))
        if in_cap:
            fields = line.split()[1:]
            if not fields:
                continue
            if len(fields) == 2 and fields[0] in extra:
                fields = [fields[0], f"{float(fields[1]) + extra.pop(fields[0]):.6g}"]
            cap.append(fields)
            continue
        result.append(line)
    return result


if __name__ == "__main__":
    main()
