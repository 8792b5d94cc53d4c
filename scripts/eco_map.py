#!/usr/bin/env python3
# ============================================================================
# eco_map.py
# Smallest netlist change from a resynthesized netlist
# ============================================================================
"""Maps the resynthesized netlist of a patched RTL onto the routed netlist
of the start layout and writes the cells and connections that the change
needs, as Tcl lists for the layout stage.

Nets are compared by simulation signatures, with registers, macro outputs
and inputs as shared variables. A new register's fan-in is copied gate by
gate from the resynthesized netlist and every copy stops at an existing net
of the same function. A changed register is patched where the spec file
names an OR term: the script finds the existing net that the term must be
ORed into, so that the rest of its fan-in stays as it is. The result is
simulated again and every register, macro pin and output must equal the
resynthesized netlist. Equivalence proves it afterwards."""

import argparse
import fnmatch
import json
import re
import sys
import time

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from eco_netlist import Netlist, Signatures, bit_name, read_functions, register_key  # noqa: E402

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
parser.add_argument('--start', required=True, help='routed netlist of the start layout')
parser.add_argument('--patched', required=True, help='netlist synthesized from the patched RTL')
parser.add_argument('--structure', help='netlist of the same RTL whose gates the new logic copies '
                    '(default: the patched netlist)')
parser.add_argument('--spec', required=True, help='JSON: OR terms, hints, cell choices')
parser.add_argument('--lib', action='append', required=True, help='Liberty with cell functions')
parser.add_argument('--width', type=int, default=16384, help='patterns per signature')
parser.add_argument('--tcl', required=True, help='change for the layout stage')
parser.add_argument('--report', required=True)
arguments = parser.parse_args()

started = time.time()
spec = json.load(open(arguments.spec))
report = open(arguments.report, 'w')


def note(text):
    print(text)
    report.write(text + '\n')


functions = read_functions(arguments.lib)
start = Netlist(arguments.start)
start.set_drivers(functions)
patched = Netlist(arguments.patched)
patched.set_drivers(functions)
if arguments.structure:
    structure = Netlist(arguments.structure)
    structure.set_drivers(functions)
else:
    structure = patched
note(f'start netlist: {len(start.instances)} instances; patched netlist: {len(patched.instances)}; '
     f'new logic copied from {arguments.structure or arguments.patched}')


def registers(netlist):
    found = {}
    for instance, (cell, pins) in netlist.instances.items():
        if cell.startswith(('DFF', 'SDF')):
            found[register_key(instance)] = instance
    return found


start_registers = registers(start)
patched_registers = registers(patched)
new_registers = sorted(key for key in patched_registers if key not in start_registers)
missing = [key for key in start_registers if key not in patched_registers]
if missing:
    sys.exit(f'eco_map: {len(missing)} registers of the start layout are gone, first {missing[:3]}')
note(f'new registers: {len(new_registers)}')

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# Part of the patterns holds the registers that the spec names at a given
# value, so that rare conditions of the change (a register address) are
# exercised, not left to chance.
fixed = {name: 0 for name in spec['held_inputs']}


class HintedSignatures(Signatures):
    def variable(self, name):
        value = super().variable(name)
        if name.startswith('reg:'):
            for pattern, bit in hinted_bits(name[4:]):
                share = self.width // 4
                hint_mask = ((1 << share) - 1) << (self.width - share)
                value = (value & ~hint_mask) | (hint_mask if bit else 0)
        return value & self.mask


def hinted_bits(register):
    for hint in spec['hints']:
        match = re.match(re.escape(hint['register']) + r'\\\[(\d+)\\\]$', register)
        if match:
            yield hint['register'], (hint['value'] >> int(match.group(1))) & 1


start_values = HintedSignatures(start, functions, arguments.width, fixed)
patched_values = HintedSignatures(patched, functions, arguments.width, fixed)
for net in start.driver:
    start_values.value(net)
for net in patched.driver:
    patched_values.value(net)
structure_values = patched_values
if structure is not patched:
    structure_values = HintedSignatures(structure, functions, arguments.width, fixed)
    for net in structure.driver:
        structure_values.value(net)
structure_registers = registers(structure)
zeroed = HintedSignatures(structure, functions, arguments.width, fixed,
                          forced={'reg:' + key: 0 for key in new_registers})
depends_on_new = {net for net in structure.driver if zeroed.value(net) != structure_values.value(net)}
mask = start_values.mask

by_value = {}
for net in start.driver:
    value = start_values.values[net]
    if value in (0, mask):
        continue
    by_value.setdefault(value, []).append(net)
note(f'signatures: {arguments.width} patterns, {time.time() - started:.0f} s')


def gated_register(netlist, clock):
    """First register, by name, behind a clock gate: the gate's key, since
    synthesis numbers its clock gates afresh."""
    found, stack, seen = [], [clock], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[instance]
            if cell.startswith(('DFF', 'SDF')) and pin == 'CLK':
                found.append(register_key(instance))
            elif cell in functions and len(functions[cell][0]) == 1:
                stack.extend(pins[name] for name in functions[cell][1] if name in pins)
    return min(found) if found else clock


def sinks(netlist):
    """Every pin whose function the change must reproduce."""
    found = {}
    for instance, (cell, pins) in netlist.instances.items():
        if cell.startswith(('DFF', 'SDF')):
            found[('reg', register_key(instance))] = pins['D']
        elif cell.startswith('ICG'):
            found[('gate', gated_register(netlist, pins['GCLK']))] = pins['ENA']
        elif cell.startswith(('DHL', 'DLL')):
            continue
        elif cell.startswith('fakeregfile'):
            for pin, net in pins.items():
                if not pin.startswith(('rdata_out', 'clk')):
                    found[('macro', register_key(instance), pin)] = net
    for output in netlist.outputs:
        if not any(fnmatch.fnmatch(output, pattern) for pattern in spec['unjudged_outputs']):
            found[('output', output)] = output
    return found


start_sinks = sinks(start)
patched_sinks = sinks(patched)
changed = [key for key in patched_sinks if key in start_sinks and
           patched_values.value(patched_sinks[key]) != start_values.value(start_sinks[key])]
lost = [key for key in start_sinks if key not in patched_sinks and key[0] != 'reg']
if lost:
    sys.exit(f'eco_map: sinks of the start layout missing in the patched netlist: {lost[:3]}')
note(f'changed sinks: {len(changed)}')

# ----------------------------------------------------------------------------
# Change under construction
# ----------------------------------------------------------------------------
cells = []           # (name, master, {pin: net})
rewired = []         # (instance, pin, net)
counter = [0]


def new_name(kind):
    counter[0] += 1
    return f'{spec["prefix"]}{kind}_{counter[0]}'


def add_cell(master, pins, name=None):
    name = name or new_name('cell')
    cells.append((name, master, pins))
    return name


realized = {}


output_names = {}


def register_output(key):
    if key not in output_names:
        output_names[key] = f'{spec["prefix"]}q_{len(output_names) + 1}'
    return output_names[key]


# A function of old nets only, such as a saturation flag, is first sought
# as an AND (or NAND) of a few start nets, so that the copy taps those nets
# and not the inside of the logic that made them. The nets are picked
# greedily among those whose value covers the function, each time the one
# that leaves the fewest patterns.
MOST_NETS = 5
and_cells = {2: 'AND2x2_ASAP7_75t_L', 3: 'AND3x1_ASAP7_75t_L', 4: 'AND4x1_ASAP7_75t_L', 5: 'AND5x1_ASAP7_75t_L'}
nand_cells = {2: 'NAND2x1_ASAP7_75t_L', 3: 'NAND3x1_ASAP7_75t_L'}
start_list = [(net, value) for value, nets in by_value.items()
              for net in [min(nets, key=lambda name: len(start.loads.get(name, [])))]]


def two_net_gate(net, value):
    if net in depends_on_new:
        return None
    for target in (value, ~value & mask):
        chosen = and_of_start_nets(target)
        if not chosen:
            continue
        output = new_name('net')
        if target == value and len(chosen) in and_cells:
            add_cell(and_cells[len(chosen)], dict(zip('ABCDE', chosen), Y=output))
        elif target != value and len(chosen) in nand_cells:
            add_cell(nand_cells[len(chosen)], dict(zip('ABC', chosen), Y=output))
        else:
            continue
        note(f'{net}: {"AND" if target == value else "NAND"} of start nets {", ".join(chosen)}')
        return output
    return None


def and_of_start_nets(target):
    covers = [(candidate, candidate_value) for candidate, candidate_value in start_list
              if target & ~candidate_value == 0 and candidate_value != target]
    chosen, current = [], mask
    while covers and current != target and len(chosen) < MOST_NETS:
        candidate, candidate_value = min(covers, key=lambda item: ((current & item[1]).bit_count(),
                                                                   len(start.loads.get(item[0], []))))
        if current & candidate_value == current:
            return None
        chosen.append(candidate)
        current &= candidate_value
    return chosen if current == target and len(chosen) >= 2 else None


def realize(net):
    """A net of the start layout, or a new one, with the function of the
    patched netlist's net."""
    if net in realized:
        return realized[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in realized:
            stack.pop()
            continue
        value = structure_values.value(current)
        driver = structure.driver.get(current)
        if driver:
            cell, pins = structure.instances[driver[0]]
        if driver and cell.startswith(('DFF', 'SDF')) and register_key(driver[0]) in new_registers:
            if driver[1] != 'QN':
                sys.exit(f'eco_map: register {driver[0]} is read at {driver[1]}')
            realized[current] = register_output(register_key(driver[0]))
            stack.pop()
            continue
        if value in by_value:
            realized[current] = min(by_value[value], key=lambda name: len(start.loads.get(name, [])))
            stack.pop()
            continue
        if value in (0, mask):
            tie = 'TIEHIx1_ASAP7_75t_L' if value else 'TIELOx1_ASAP7_75t_L'
            output = new_name('net')
            add_cell(tie, {'H' if value else 'L': output})
            realized[current] = output
            stack.pop()
            continue
        pair = two_net_gate(current, value)
        if pair:
            realized[current] = pair
            stack.pop()
            continue
        if not driver or driver and not (cell in functions):
            sys.exit(f'eco_map: no start net has the function of {current}, and it has no gate to copy')
        inputs = [pins[name] for name in functions[cell][0] if name in pins]
        waiting = [name for name in inputs if name not in realized]
        if waiting:
            stack.extend(waiting)
            continue
        stack.pop()
        copy = {}
        for pin, pin_net in pins.items():
            if pin in functions[cell][0]:
                copy[pin] = realized[pin_net]
        for pin, pin_net in pins.items():
            if pin in functions[cell][1]:
                output = new_name('net')
                copy[pin] = output
                realized[pin_net] = output
        add_cell(cell, copy)
    return realized[net]


# ----------------------------------------------------------------------------
# OR terms on changed registers
# ----------------------------------------------------------------------------
def cube(register, value, bits, polarity=True):
    """Signature of 'register == value' over the given bits."""
    result = mask
    for bit in bits:
        variable = start_values.register_variable(start_registers[bit_name(register, bit)])
        wanted = (value >> bit) & 1
        result &= variable if wanted else ~variable & mask
    return result if polarity else ~result & mask


def flop_output(register, bit):
    """QN net of a start register's bit."""
    instance = start_registers[bit_name(register, bit)]
    return start.instances[instance][1]['QN']


def realize_decode(term):
    """Net with the decode 'register == value', reusing an existing part."""
    register, value, width = term['register'], term['value'], term['width']
    parts = []
    for low, high in term['parts']:
        bits = range(low, high + 1)
        signature = cube(register, value, bits)
        if signature in by_value:
            parts.append(min(by_value[signature], key=lambda name: len(start.loads.get(name, []))))
            note(f'decode {register}[{high}:{low}] == {value >> low & ((1 << (high - low + 1)) - 1):#x}: '
                 f'start net {parts[-1]}')
            continue
        # QN is 0 where a bit is 1: a NOR of the QNs of the one bits and of
        # the Q (inverted QN) of the zero bits.
        inputs = []
        for bit in bits:
            output = flop_output(register, bit)
            if (value >> bit) & 1:
                inputs.append(output)
            else:
                inverted = new_name('net')
                add_cell('INVx1_ASAP7_75t_L', {'A': output, 'Y': inverted})
                inputs.append(inverted)
        if len(inputs) > 3:
            sys.exit('eco_map: decode parts are at most three bits wide')
        output = new_name('net')
        nor = {1: 'INVx1_ASAP7_75t_L', 2: 'NOR2x1_ASAP7_75t_L', 3: 'NOR3x1_ASAP7_75t_L'}[len(inputs)]
        pins = {'Y': output}
        pins.update(zip(['A', 'B', 'C'] if len(inputs) > 1 else ['A'], inputs))
        add_cell(nor, pins)
        parts.append(output)
        note(f'decode {register}[{high}:{low}]: new {nor.split("_")[0]}')
    select_n = new_name('net')
    if len(parts) != 2:
        sys.exit('eco_map: a decode has two parts')
    add_cell('NAND2xp5_ASAP7_75t_L' if False else 'NAND2x1_ASAP7_75t_L',
             {'A': parts[0], 'B': parts[1], 'Y': select_n})
    signature = cube(register, value, range(width), polarity=False)
    return select_n, signature


def cone(netlist, net, depth):
    """Nets in the fan-in of a net, nearest first, up to a depth."""
    found, frontier = [net], [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            driver = netlist.driver.get(current)
            if not driver:
                continue
            cell, pins = netlist.instances[driver[0]]
            if cell not in functions:
                continue
            for pin in functions[cell][0]:
                if pin in pins and pins[pin] not in found:
                    found.append(pins[pin])
                    following.append(pins[pin])
        frontier = following
    return found


def resimulate(target, replaced, value):
    """Value of a start net with one net in its fan-in replaced."""
    memo = {replaced: value}

    def evaluate(net):
        if net in memo:
            return memo[net]
        driver = start.driver.get(net)
        if not driver:
            return start_values.value(net)
        cell, pins = start.instances[driver[0]]
        if cell not in functions or not depends[net]:
            return start_values.value(net)
        arguments = {pin: evaluate(pins[pin]) for pin in functions[cell][0] if pin in pins}
        result = start_values.compiled[(cell, driver[1])](arguments) & mask
        memo[net] = result
        return result

    depends = {}

    def mark(net):
        if net in depends:
            return depends[net]
        depends[net] = False
        if net == replaced:
            depends[net] = True
            return True
        driver = start.driver.get(net)
        if driver:
            cell, pins = start.instances[driver[0]]
            if cell in functions:
                depends[net] = any([mark(pins[pin]) for pin in functions[cell][0] if pin in pins])
        return depends[net]

    mark(target)
    return evaluate(target)


sink_nets = set(start_sinks.values())


def forward_sinks(instance, pin, net):
    """Sink nets that a load pin reaches through logic."""
    if start.instances[instance][0] not in functions:
        return {net} if net in sink_nets and pin not in ('SI', 'SE') else set()
    reached, stack, seen = set(), [instance], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        cell, pins = start.instances[current]
        if cell not in functions:
            continue
        for pin in functions[cell][1]:
            net = pins.get(pin)
            if net is None:
                continue
            if net in sink_nets:
                reached.add(net)
            for load, _ in start.loads.get(net, []):
                load_cell = start.instances[load][0]
                if load_cell in functions:
                    stack.append(load)
    return reached


patched_sink_keys = set()
for term in spec['or_terms']:
    select_n, select_n_value = realize_decode(term['select'])
    select = ~select_n_value & mask
    registers_of_term = [key for key in changed if key[0] == 'reg' and
                         any(fnmatch.fnmatch(key[1], pattern) for pattern in term['registers'])]
    note(f'or term {term["name"]}: {len(registers_of_term)} changed registers')
    # Bit of the term's source that each register needs
    sources = {}
    for index in range(term['source_width']):
        key = bit_name(term['source'], index)
        sources[index] = patched_values.register_variable(patched_registers[key])
    # Every net in each register's fan-in where the term makes the register
    # right, then the fewest nets that cover every register.
    fits = {}
    for key in registers_of_term:
        start_net = start_sinks[key]
        wanted = patched_values.value(patched_sinks[key])
        for candidate in cone(start, start_net, term['depth']):
            base = start_values.value(candidate)
            for index, source in sources.items():
                trial = base | (select & source)
                if trial != base and resimulate(start_net, candidate, trial) == wanted:
                    fits.setdefault((candidate, index), set()).add(key)
        if not any(key in keys for keys in fits.values()):
            sys.exit(f'eco_map: no net in the fan-in of {key[1]} takes the OR term')
    placed, open_keys = {}, set(registers_of_term)
    while open_keys:
        best = max(fits, key=lambda point: (len(fits[point] & open_keys), point))
        placed[best] = sorted(fits[best] & open_keys)
        open_keys -= fits[best]
    for (candidate, index), keys in sorted(placed.items()):
        source_net = register_output(bit_name(term['source'], index))
        gated = new_name('net')
        add_cell('NOR2x1_ASAP7_75t_L', {'A': select_n, 'B': source_net, 'Y': gated})
        output = new_name('net')
        add_cell('OR2x2_ASAP7_75t_L', {'A': candidate, 'B': gated, 'Y': output})
        # Only the loads on the way to the changed registers move.
        targets = {start_sinks[key] for key in keys}
        for instance, pin in list(start.loads.get(candidate, [])):
            reached = forward_sinks(instance, pin, candidate)
            if reached and reached <= targets:
                rewired.append((instance, pin, output))
            elif reached & targets:
                sys.exit(f'eco_map: {candidate} reaches changed and unchanged sinks through {instance}')
        patched_sink_keys.update(keys)
    note(f'or term {term["name"]}: {len(placed)} patch points for {len(registers_of_term)} registers')


# ----------------------------------------------------------------------------
# New registers and the rest of the changed sinks
# ----------------------------------------------------------------------------
for key in new_registers:
    instance = patched_registers[key]
    cell, pins = structure.instances[structure_registers[key]]
    data = realize(pins['D'])
    clock = pins['CLK']
    add_cell(spec['scan_flop'], {'D': data, 'CLK': clock, 'QN': register_output(key)}, name=instance)

for key in changed:
    if key in patched_sink_keys:
        continue
    if key[0] != 'reg':
        sys.exit(f'eco_map: {key} changed, and the spec has no term for it')
    instance = start_registers[key[1]]
    rewired.append((instance, 'D', realize(structure.instances[structure_registers[key[1]]][1]['D'])))
    note(f'{key[1]}: fan-in copied')

note(f'cells added: {len(cells)} ({sum(1 for c in cells if c[1].startswith("SDF"))} registers), '
     f'pins moved: {len(rewired)}')

# ----------------------------------------------------------------------------
# Check of the changed netlist
# ----------------------------------------------------------------------------
result = Netlist.__new__(Netlist)
result.inputs, result.outputs, result.assigns = start.inputs, start.outputs, start.assigns
result.instances = {name: (cell, dict(pins)) for name, (cell, pins) in start.instances.items()}
for instance, pin, net in rewired:
    result.instances[instance][1][pin] = net
for name, master, pins in cells:
    if name in result.instances:
        sys.exit(f'eco_map: instance {name} exists')
    result.instances[name] = (master, dict(pins))
result.index()
result.set_drivers(functions)
result_values = HintedSignatures(result, functions, arguments.width, fixed)
result_sinks = sinks(result)
differ = [key for key, net in patched_sinks.items()
          if key not in result_sinks or result_values.value(result_sinks[key]) != patched_values.value(net)]
for key in differ[:20]:
    note(f'differs from the patched netlist: {key}')
note(f'check: {len(patched_sinks)} sinks compared, {len(differ)} differ')
if differ:
    sys.exit('eco_map: the changed netlist differs from the patched netlist')

# ----------------------------------------------------------------------------
# Change for the layout stage
# ----------------------------------------------------------------------------
moved_pins = sorted(set(rewired))
touched = sorted({net for _, _, net in moved_pins} |
                 {net for _, _, pins in cells for net in pins.values()})
with open(arguments.tcl, 'w') as handle:
    handle.write(f'# Generated by scripts/eco_map.py from {arguments.patched}. Do not edit.\n')
    handle.write('set eco_cells {\n')
    for name, master, pins in cells:
        pairs = ' '.join(f'{pin} {{{net}}}' for pin, net in sorted(pins.items()))
        handle.write(f'    {{{{{name}}} {master} {{{pairs}}}}}\n')
    handle.write('}\nset eco_moved_pins {\n')
    for instance, pin, net in moved_pins:
        handle.write(f'    {{{{{instance}}} {pin} {{{net}}}}}\n')
    handle.write('}\n')
    handle.write('set eco_registers {' + ' '.join(f'{{{patched_registers[key]}}}' for key in new_registers) + '}\n')
note(f'written: {arguments.tcl}, {time.time() - started:.0f} s')
