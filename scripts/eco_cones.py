#!/usr/bin/env python3
# =============================================================================
# eco_cones.py    Fan-in cones of changed registers, for the ECO
# =============================================================================
"""Reads the synthesized netlist of the new RTL and writes, as Tcl data for
flow/eco.tcl, every gate in the fan-in of the named registers, down to
register outputs, ports and constants.

eco_cones.py NETLIST OUTPUT.tcl --liberty LIB.. --registers PATTERN..
             [--falling PATTERN..]
"""

import argparse
import re
import sys

sys.setrecursionlimit(100000)


# -----------------------------------------------------------------------------
# Liberty and netlist
# -----------------------------------------------------------------------------

def read_liberty(paths):
    directions, sequential = {}, set()
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                directions[cell] = {}
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                pin = None
                continue
            if cell and re.match(r'\s*(ff|latch|ff_bank|latch_bank)\s*\(', line):
                sequential.add(cell)
    return directions, sequential


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
    return re.sub(r'\s+\[', '[', name)


def read_netlist(path):
    text = re.sub(r'//.*', '', open(path).read())
    ports, aliases, instances = set(), {}, {}
    for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', text, re.M):
        for name in match.group(5).split(','):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                ports.update(f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    for match in re.finditer(r'^\s*assign\s+([^=]+?)\s*=\s*([^;]+);', text, re.M):
        aliases[clean(match.group(1))] = clean(match.group(2))
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        instances[clean(name)] = (cell, pins)
    return ports, aliases, instances


def register_key(name):
    return name.split('$')[0]


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--registers', nargs='+', required=True)
    parser.add_argument('--falling', nargs='*', default=[])
    args = parser.parse_args()

    directions, sequential = read_liberty(args.liberty)
    ports, aliases, instances = read_netlist(args.netlist)

    driver, loads = {}, {}
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            sys.exit(f'eco_cones.py: no Liberty for cell {cell} of {name}')
        for pin, net in pins.items():
            if directions[cell].get(pin) == 'output':
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def resolve(net):
        for _ in range(100):
            if net not in aliases:
                return net
            net = aliases[net]
        sys.exit(f'eco_cones.py: assignment loop at {net}')

    def is_register(name):
        cell = instances[name][0]
        return cell in sequential or cell.startswith('RM_')

    registers = {register_key(name): name for name in instances if is_register(name)}

    # Names as the sign-off command takes them: * is the only wildcard
    def glob(pattern, key):
        return re.fullmatch('.*'.join(re.escape(part) for part in pattern.split('*')), key)

    def matching(patterns):
        keys = [key for key in registers if any(glob(p, key) for p in patterns)]
        for pattern in patterns:
            if not any(glob(pattern, key) for key in registers):
                sys.exit(f'eco_cones.py: no register matches {pattern}')
        return sorted(keys)

    cone_keys = matching(args.registers)
    falling_keys = matching(args.falling) if args.falling else []

    gates, order, references = {}, [], {}

    def reference(net):
        net = resolve(net)
        if net in references:
            return references[net]
        if re.fullmatch(r"1'b[01]", net):
            sys.exit(f'eco_cones.py: constant {net} in a cone is not handled')
        if net not in driver:
            if net not in ports:
                sys.exit(f'eco_cones.py: net {net} has no driver')
            result = f'port:{net}'
        else:
            name, pin = driver[net]
            cell, pins = instances[name]
            if is_register(name):
                result = f'register:{register_key(name)}:{pin}'
            elif re.fullmatch(r'sg13g2_buf_\d+', cell):
                result = reference(pins['A'])
            elif cell.startswith('sg13g2_tie'):
                sys.exit(f'eco_cones.py: tie cell {name} in a cone is not handled')
            else:
                inputs = []
                for input_pin, input_net in sorted(pins.items()):
                    if directions[cell].get(input_pin) != 'output':
                        inputs += [input_pin, reference(input_net)]
                result = f'net:{net}'
                gates[net] = (cell, inputs, pin)
                order.append(net)
        references[net] = result
        return result

    register_inputs = []
    for key in cone_keys:
        cell, pins = instances[registers[key]]
        register_inputs.append((key, cell, 'D', reference(pins['D'])))

    # A register without a place in the layout takes its clock, reset and
    # scan enable from a register that shares them and reads it or feeds it.
    def shared(key, other):
        mine, theirs = instances[registers[key]][1], instances[registers[other]][1]
        return all(resolve(mine[pin]) == resolve(theirs[pin]) for pin in ('CLK', 'RESET_B'))

    neighbours = {}
    for key in cone_keys:
        q_net = resolve(instances[registers[key]][1]['Q'])
        readers = set()
        stack, seen = [q_net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, _ in loads.get(net, []):
                if is_register(name):
                    readers.add(register_key(name))
                else:
                    stack.extend(resolve(n) for p, n in instances[name][1].items()
                                 if directions[instances[name][0]].get(p) == 'output')
        candidates = sorted(other for other in readers if other != key and shared(key, other))
        neighbours[key] = candidates

    with open(args.output, 'w') as out:
        out.write('# generated by scripts/eco_cones.py from ' + args.netlist + '\n')
        out.write('set eco_falling {' + ' '.join('{' + k + '}' for k in falling_keys) + '}\n')
        out.write('set eco_registers {\n')
        for key, cell, pin, ref in register_inputs:
            out.write(f'    {{{key}}} {{{registers[key]}}} {cell} {{{" ".join(neighbours[key])}}}\n')
        out.write('}\n')
        out.write('set eco_register_inputs {\n')
        for key, cell, pin, ref in register_inputs:
            out.write(f'    {{{key}}} {pin} {{{ref}}}\n')
        out.write('}\n')
        out.write('set eco_gates {\n')
        for net in order:
            cell, inputs, pin = gates[net]
            pairs = ' '.join(f'{inputs[i]} {{{inputs[i + 1]}}}' for i in range(0, len(inputs), 2))
            out.write(f'    {{{net}}} {cell} {pin} {{{pairs}}}\n')
        out.write('}\n')
    print(f'eco_cones.py: {len(cone_keys)} registers, {len(order)} gates, '
          f'{len(falling_keys)} registers on the falling edge')


if __name__ == '__main__':
    main()
