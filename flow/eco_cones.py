import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# NETLIST READING
CELL = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)', re.S)
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


# Synthesis names a register after its RTL name and the kind of flop it inferred, so a register that
# gains or loses a reset or an enable changes its name. Registers are matched without that suffix.
KIND = re.compile(r'\$_[A-Z0-9]+_[A-Z0-9]+_$')


def register(name):
    return KIND.sub('', name)


def read_lef(paths):
    """Pin directions by master and pin."""
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master = words[1]
            elif words[0] == 'PIN' and master:
                pin = words[1]
            elif words[0] == 'DIRECTION' and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


class Netlist:
    def __init__(self, path, directions, gates=False):
        text = open(path).read()
        module = text[text.index('module '):]
        self.inputs, self.outputs = set(), set()
        for kind, high, low, name in PORT.findall(module):
            bits = [name] if high == '' else [f'{name}[{i}]' for i in range(int(low), int(high) + 1)]
            (self.inputs if kind == 'input' else self.outputs).update(bits)
        self.cells = {}
        self.names = {}
        self.driver = {}
        self.loads = defaultdict(list)
        body = module[module.index(');') + 2:]
        for master, name, pins in CELL.findall(body):
            if master in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
                continue
            name = plain(name)
            if is_gate(master) and '$' in name and not gates:
                continue
            if master not in directions:
                sys.exit(f'eco_cones: no view of {master} ({name})')
            if sequential(master) and gates:
                key = register(name)
                if key in self.names:
                    sys.exit(f'eco_cones: {self.names[key]} and {name} are one register without their kinds')
                self.names[key] = name
                name = key
            connections = {}
            for pin, net in PIN.findall(pins):
                net = net.strip()
                if not net:
                    continue
                if net.startswith('{'):
                    bits = [plain(bit) for bit in net.strip('{} ').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f'{pin}[{index}]'] = bit
                else:
                    connections[pin] = plain(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if directions[master].get(pin, directions[master].get(pin.split('[')[0])) == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        if gates:
            self.name_gates()

    def name_gates(self):
        """Names each clock gate after the first register it clocks, through any clock buffers."""
        renamed = {}
        self.gate = {}
        self.members = defaultdict(set)
        for cell, (master, connections) in self.cells.items():
            if not is_gate(master):
                continue
            registers = []
            queue = [connections['GCLK']]
            while queue:
                for load, pin in self.loads.get(queue.pop(), []):
                    load_master, load_connections = self.cells[load]
                    if sequential(load_master):
                        registers.append(load)
                    else:
                        queue += [net for p, net in load_connections.items() if self.driver.get(net) == (load, p)]
            if registers:
                renamed[cell] = 'gate of ' + min(registers)
                for register_name in registers:
                    self.gate[register_name] = renamed[cell]
                    self.members[renamed[cell]].add(register_name)
        for cell, key in renamed.items():
            if key in self.names:
                sys.exit(f'eco_cones: {self.names[key]} and {cell} clock the same register')
            self.names[key] = cell
            self.cells[key] = self.cells.pop(cell)
        for net, (cell, pin) in list(self.driver.items()):
            self.driver[net] = (self.names_back(renamed, cell), pin)
        for net, loads in self.loads.items():
            self.loads[net] = [(self.names_back(renamed, cell), pin) for cell, pin in loads]

    @staticmethod
    def names_back(renamed, cell):
        return renamed.get(cell, cell)

    def pin_net(self, cell, pin):
        return self.cells[cell][1].get(pin)

    def name(self, cell):
        return self.names.get(cell, cell)


def sequential(master):
    return re.match(r'(DFF|SDF|DHL|DLL|ICG)', master) is not None


def is_gate(master):
    return master.startswith('ICG')


def boundary(master):
    return sequential(master) or master.startswith(('rlc_lane', 'fakeram'))


# SIMULATION
# Every register output, input port and macro output gets the same random patterns in each netlist,
# so a net of one netlist and a net of another that carry the same function get the same value. Each
# group of patterns draws the bits of one bus with one bias, so that a 7-bit count is often zero.
BIASES = (('and', 5), ('and', 3), ('and', 1), ('or', 3), ('or', 5))


def read_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        for line in opener(path, 'rt'):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell and pin:
                text = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                functions[cell][pin] = compile(text, cell + '/' + pin, 'eval')
    return functions


class Simulation:
    def __init__(self, patterns, groups, seed):
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.groups = groups
        self.seed = seed
        self.inputs = {}

    def input(self, key):
        if key not in self.inputs:
            generator = random.Random(f'{self.seed}:{key}')
            bus = re.sub(r'\[\d+\]', '', str(key))
            size = self.patterns // self.groups
            value = 0
            for group in range(self.groups):
                kind, count = random.Random(f'{self.seed}:{group}:{bus}').choice(BIASES)
                word = generator.getrandbits(size)
                for _ in range(count - 1):
                    word = word & generator.getrandbits(size) if kind == 'and' else word | generator.getrandbits(size)
                value |= word << (group * size)
            self.inputs[key] = value
        return self.inputs[key]

    def run(self, netlist, functions, memo, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            source = netlist.driver.get(net)
            if source is None:
                memo[net] = self.input(('port' if net in netlist.inputs else 'undriven', net))
                stack.pop()
                continue
            cell, pin = source
            master, connections = netlist.cells[cell]
            if boundary(master):
                memo[net] = self.input(('boundary', cell, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if netlist.driver.get(n) != (cell, p)}
            waiting = [n for n in inputs.values() if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: memo[n] for p, n in inputs.items()}
            memo[net] = eval(functions[master][pin], {}, values) & self.mask
            stack.pop()
        return memo[start]


def sinks(netlist, gates=False):
    """Register and macro input pins and output ports, each with its net. With clock gates, their
    pins and the registers' clock pins are left out, since a register is judged by its next state."""
    found = {}
    for cell, (master, connections) in netlist.cells.items():
        if boundary(master):
            if gates and is_gate(master):
                continue
            for pin, net in connections.items():
                if gates and pin.lower() in ('clk', 'ring_clk'):
                    continue
                if netlist.driver.get(net) != (cell, pin):
                    found[(cell, pin)] = net
    for port in netlist.outputs:
        found[('port', port)] = port
    return found


# CLOCK GATES
# Synthesis may gate a register's clock in one netlist and hold its value through the data pin in the
# other, so a register is judged by its next state, its data where its gate is open and its own value
# where it is shut.
def next_state(netlist, functions, values, simulation, cell, data):
    gate = netlist.gate.get(cell)
    if gate is None:
        return data
    connections = netlist.cells[gate][1]
    enable = (simulation.run(netlist, functions, values, connections['ENA'])
              | simulation.run(netlist, functions, values, connections['SE']))
    master, own = netlist.cells[cell]
    if 'QN' in own:
        state = simulation.mask ^ simulation.run(netlist, functions, values, own['QN'])
    else:
        state = simulation.run(netlist, functions, values, own['Q'])
    return (enable & data) | (simulation.mask & ~enable & state)


def gated_changes(old, new, functions, old_values, new_values, simulation, cell):
    """The data and gate pins to patch for a register whose next state changed."""
    gate = new.gate.get(cell)
    if old.gate.get(cell) != gate or (gate is not None and old.members[gate] != new.members[gate]):
        sys.exit(f'eco_cones: the clock gating of {cell} changed, which this patch cannot carry')
    found = []
    if (simulation.run(old, functions, old_values, old.pin_net(cell, 'D'))
            != simulation.run(new, functions, new_values, new.pin_net(cell, 'D'))):
        found.append((cell, 'D'))
    for pin in ('ENA', 'SE') if gate else ():
        if (simulation.run(old, functions, old_values, old.pin_net(gate, pin))
                != simulation.run(new, functions, new_values, new.pin_net(gate, pin))):
            found.append((gate, pin))
    return found


# PATCH
# A net of the new cone is taken from the routed layout where a routed net carries the same values,
# and built from new cells where none does. Values that are nearly constant match too easily, so
# they are never taken.
class Patch:
    def __init__(self, new, new_values, routed, routed_values, simulation, prefix):
        self.new, self.new_values = new, new_values
        self.routed = routed
        self.prefix = prefix
        self.by_value = {}
        floor = simulation.patterns // 64
        # An input port is taken only where no buffered copy of it exists, since every port must
        # meet a buffer before any logic.
        for net, value in routed_values.items():
            ones = bin(value).count('1')
            if floor <= ones <= simulation.patterns - floor and net not in routed.outputs:
                if self.by_value.get(value) in routed.inputs or value not in self.by_value:
                    self.by_value[value] = net
        self.built = {}
        self.lines = []
        self.cells = []
        self.nets = []
        self.reused = set()

    def new_net(self):
        net = f'{self.prefix}_net_{len(self.nets)}'
        self.nets.append(net)
        self.lines.append(f'net {net}')
        return net

    def routed_pin(self, cell, pin):
        if cell not in self.routed.cells:
            sys.exit(f'eco_cones: {cell} is not in the routed netlist')
        net = self.routed.pin_net(cell, pin)
        if net is None:
            net = self.new_net()
            self.lines.append(f'connect {self.routed.name(cell)} {pin} {net}')
            self.routed.cells[cell][1][pin] = net
            self.routed.driver[net] = (cell, pin)
        return net

    def build(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.built:
                stack.pop()
                continue
            found = self.by_value.get(self.new_values.get(net))
            if found is not None:
                self.built[net] = found
                self.reused.add(found)
                stack.pop()
                continue
            source = self.new.driver.get(net)
            if source is None:
                if net not in self.new.inputs:
                    sys.exit(f'eco_cones: net {net} has no driver in the new netlist')
                self.built[net] = net
                stack.pop()
                continue
            cell, pin = source
            master, connections = self.new.cells[cell]
            if boundary(master):
                self.built[net] = self.routed_pin(cell, pin)
                stack.pop()
                continue
            inputs = [(p, n) for p, n in connections.items() if p != pin]
            waiting = [n for p, n in inputs if n not in self.built]
            if waiting:
                stack.extend(waiting)
                continue
            name = f'{self.prefix}_{len(self.cells)}'
            self.cells.append(name)
            output = self.new_net()
            pins = ' '.join(f'{p} {self.built[n]}' for p, n in sorted(inputs))
            self.lines.append(f'cell {name} {master} {pins} {pin} {output}')
            self.built[net] = output
            stack.pop()
        return self.built[start]


# DEAD GATES
def sweep(routed, starts):
    """Cells left driving nothing, walked back from the given nets."""
    removed = []
    queue = list(starts)
    while queue:
        net = queue.pop()
        if net in routed.outputs or routed.loads.get(net):
            continue
        source = routed.driver.get(net)
        if source is None:
            continue
        cell, pin = source
        master, connections = routed.cells[cell]
        if sequential(master) or master.startswith(('rlc_lane', 'fakeram', 'TAP', 'FILL', 'DECAP')):
            continue
        if any(routed.loads.get(n) or n in routed.outputs for p, n in connections.items()
               if routed.driver.get(n) == (cell, p)):
            continue
        removed.append(cell)
        for p, n in connections.items():
            if routed.driver.get(n) == (cell, p):
                del routed.driver[n]
            elif (cell, p) in routed.loads.get(n, []):
                routed.loads[n].remove((cell, p))
                queue.append(n)
        del routed.cells[cell]
    return removed


def main():
    parser = argparse.ArgumentParser(description='cone patch of a functional ECO on a routed netlist')
    parser.add_argument('--old', required=True, help='netlist the layout was built from')
    parser.add_argument('--new', required=True, help='netlist of the fixed RTL')
    parser.add_argument('--routed', help='netlist written from the routed database')
    parser.add_argument('--lef', action='append', default=[], help='views that give pin directions')
    parser.add_argument('--lib', action='append', default=[], help='libraries that give cell functions')
    parser.add_argument('--patterns', type=int, default=131072)
    parser.add_argument('--groups', type=int, default=512)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--patch', help='patch file to write')
    parser.add_argument('--prefix', default='eco_fix')
    parser.add_argument('--loose-names', action='store_true',
                        help='match registers without the kind of flop in their names, and clock gates by '
                             'the first register they clock')
    args = parser.parse_args()

    directions = read_lef(args.lef)
    functions = read_functions(args.lib)
    gates = args.loose_names
    old = Netlist(args.old, directions, gates)
    new = Netlist(args.new, directions, gates)
    simulation = Simulation(args.patterns, args.groups, args.seed)
    old_values, new_values = {}, {}
    old_sinks, new_sinks = sinks(old, gates), sinks(new, gates)

    # CHANGED SINKS
    if set(old_sinks) != set(new_sinks):
        for cell, pin in sorted(set(old_sinks) ^ set(new_sinks)):
            side = 'old' if (cell, pin) in old_sinks else 'new'
            print(f'eco_cones: {cell}/{pin} is only in the {side} netlist')
        sys.exit(1)
    changed = []
    for sink in sorted(new_sinks):
        before = simulation.run(old, functions, old_values, old_sinks[sink])
        after = simulation.run(new, functions, new_values, new_sinks[sink])
        if gates and sink[1] == 'D' and sequential(new.cells[sink[0]][0]):
            before = next_state(old, functions, old_values, simulation, sink[0], before)
            after = next_state(new, functions, new_values, simulation, sink[0], after)
            if before != after:
                changed += gated_changes(old, new, functions, old_values, new_values, simulation, sink[0])
        elif before != after:
            changed.append(sink)
        if before != after:
            print(f'changed {sink[0]} {sink[1]} in {bin(before ^ after).count("1")} of {args.patterns} patterns')
    changed = sorted(set(changed))
    print(f'eco_cones: {len(changed)} of {len(new_sinks)} sink pins differ in simulation')
    clocks = [sink for sink in changed if sink[1].lower() in ('clk', 'ring_clk')]
    if clocks:
        sys.exit(f'eco_cones: the clocks of {len(clocks)} registers changed, which this patch cannot carry')
    if not args.routed:
        return

    # ROUTED LAYOUT
    # The routed netlist must give the old netlist's values at every data pin of a register or macro
    # and every output port that both have, or its nets cannot stand in for the new ones. Clock pins
    # pass the tree and scan outputs the chains, so neither is compared.
    routed = Netlist(args.routed, directions, gates)
    routed_values = {}
    routed_sinks = sinks(routed)
    # Scan drives the gates' test enables in the layout, so only their enables are compared.
    if gates:
        for netlist, found in ((old, old_sinks), (routed, routed_sinks)):
            for gate in netlist.members:
                found[(gate, 'ENA')] = netlist.pin_net(gate, 'ENA')
    compared = [sink for sink in sorted(set(routed_sinks) & set(old_sinks))
                if sink[1].lower() not in ('clk', 'ring_clk') and not sink[1].startswith('scan_out')]
    wrong = [sink for sink in compared
             if simulation.run(routed, functions, routed_values, routed_sinks[sink])
             != simulation.run(old, functions, old_values, old_sinks[sink])]
    if wrong:
        for cell, pin in wrong[:20]:
            print(f'eco_cones: the routed netlist differs from the old one at {cell}/{pin}')
        sys.exit(1)
    for net in list(routed.driver):
        simulation.run(routed, functions, routed_values, net)
    print(f'eco_cones: the routed netlist agrees with the old one at {len(compared)} pins')

    # NEW CONES
    patch = Patch(new, new_values, routed, routed_values, simulation, args.prefix)
    old_nets = []
    for cell, pin in changed:
        if cell == 'port':
            sys.exit(f'eco_cones: output port {pin} changed, which this patch cannot carry')
        net = patch.build(new_sinks.get((cell, pin)) or new.pin_net(cell, pin))
        old_net = routed.pin_net(cell, pin)
        if old_net == net:
            continue
        patch.lines.append(f'connect {routed.name(cell)} {pin} {net}')
        if old_net is not None:
            routed.loads[old_net].remove((cell, pin))
            old_nets.append(old_net)
        routed.loads[net].append((cell, pin))
    for line in patch.lines:
        if line.startswith('cell '):
            words = line.split()
            for pin, net in zip(words[3::2], words[4::2]):
                routed.loads[net].append((words[1], pin))

    # SWEEP
    removed = sweep(routed, old_nets)
    patch.lines += [f'remove {cell}' for cell in removed]
    print(f'eco_cones: {len(patch.cells)} cells added, {len(removed)} removed, {len(patch.reused)} routed nets reused')

    # REGISTER NAMES
    # Registers take the new netlist's names, which sign-off and the equivalence hints look up.
    renamed = sorted((routed.name(key), new.name(key)) for key in new.names
                     if key in routed.names and routed.name(key) != new.name(key)
                     and not is_gate(new.cells[key][0]))
    patch.lines += [f'rename {old} {name}' for old, name in renamed]
    print(f'eco_cones: {len(renamed)} registers renamed')
    with open(args.patch, 'w') as out:
        out.write('\n'.join(patch.lines) + '\n')


if __name__ == '__main__':
    main()
