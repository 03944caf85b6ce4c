#!/usr/bin/env python3
"""Functional patch of the frozen netlist, from the resynthesized netlist of the changed RTL.

The registers that only the new netlist has are added with the fan-in cones of their inputs. Each net
of such a cone is first looked for in the frozen netlist: a net whose function of the registers, ports
and macro outputs is the same, proved over every value of the inputs of both cones (at most
PROOF_INPUTS of them), is reused. Otherwise the driving cell is copied and its inputs are looked for in
turn. Outputs whose function changes are mended at the frozen output net by the cells that the output
file names. The result is checked by simulation of every register input and output of the new netlist
against the patched one, on random values and with the register file's word address run through every
value.
"""
import argparse
import collections
import random
import re
import sys

PROOF_INPUTS = 16
RANDOM_BITS = 4096


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells[cell] = {'dir': {}, 'func': {}, 'seq': False}
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                cells[cell]['seq'] = True
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                cells[cell]['dir'][pin] = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cells[cell]['func'][pin] = match.group(1)
    return cells


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def register_name(instance):
    return plain(instance).split('$')[0]


def compile_function(text):
    text = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ').strip()
    text = re.sub(r'\b1\b', '(-1)', text)
    return compile(text, text, 'eval')


class Netlist:
    def __init__(self, path, lib):
        text = open(path).read()
        body = text[text.index(');', text.index('module')) + 2:]
        self.lib = lib
        self.ports = {}
        for match in re.finditer(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;', body, re.M):
            kind, high, low, name = match.groups()
            name = plain(name)
            if high is None:
                self.ports[name] = kind
            else:
                for index in range(int(low), int(high) + 1):
                    self.ports[f'{name}[{index}]'] = kind
        self.alias = {}
        for match in re.finditer(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M):
            self.alias[plain(match.group(1))] = plain(match.group(2))
        self.insts = {}
        pattern = r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);'
        for match in re.finditer(pattern, body, re.S | re.M):
            master, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)', connections):
                pins[pin.group(1)] = plain(pin.group(2))
            self.insts[plain(name)] = (master, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.insts.items():
            directions = lib[master]['dir']
            for pin, net in pins.items():
                if directions.get(pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.leaf_nets = {}
        for net in self.driver:
            if self.is_leaf(net):
                self.leaf_nets[self.leaf_key(net)] = net
        self.code = {}

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def is_leaf(self, net):
        net = self.resolve(net)
        if net in ("1'b0", "1'b1") or net not in self.driver:
            return True
        inst, pin = self.driver[net]
        master = self.insts[inst][0]
        cell = self.lib[master]
        return cell['seq'] or master.startswith('RM_') or pin not in cell['func']

    def leaf_key(self, net):
        net = self.resolve(net)
        if net in self.driver:
            inst, pin = self.driver[net]
            return register_name(inst) + '/' + pin
        return net

    def inputs(self, net):
        inst, pin = self.driver[self.resolve(net)]
        master, pins = self.insts[inst]
        directions = self.lib[master]['dir']
        return inst, master, pin, [(p, n) for p, n in pins.items() if directions.get(p) == 'input']

    def evaluate(self, nets, leaf_value, mask, values=None):
        values = {} if values is None else values
        for start in nets:
            stack = [start]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top in ("1'b0", "1'b1"):
                    values[top] = mask if top == "1'b1" else 0
                    stack.pop()
                    continue
                if top in self.alias:
                    source = self.alias[top]
                    if source in values:
                        values[top] = values[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                if self.is_leaf(top):
                    values[top] = leaf_value(self.leaf_key(top))
                    stack.pop()
                    continue
                inst, master, pin, inputs = self.inputs(top)
                missing = [n for p, n in inputs if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (master, pin)
                if key not in self.code:
                    self.code[key] = compile_function(self.lib[master]['func'][pin])
                values[top] = eval(self.code[key], {}, {p: values[n] for p, n in inputs}) & mask
                stack.pop()
        return values

    def leaves(self, net, limit):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            top = self.resolve(stack.pop())
            if top in seen:
                continue
            seen.add(top)
            if self.is_leaf(top):
                if top not in ("1'b0", "1'b1"):
                    found.add(self.leaf_key(top))
                    if len(found) > limit:
                        return None
                continue
            stack.extend(n for p, n in self.inputs(top)[3])
        return found


def random_value(key, bits=RANDOM_BITS):
    return random.Random(key).getrandbits(bits)


def truth_tables(keys):
    count = 1 << len(keys)
    mask = (1 << count) - 1
    tables = {}
    for index, key in enumerate(keys):
        half = 1 << index
        value = ((1 << half) - 1) << half
        width = half * 2
        while width < count:
            value |= value << width
            width *= 2
        tables[key] = value & mask
    return tables, mask


class Patch:
    def __init__(self, base, target, lib):
        self.base = base
        self.target = target
        self.lib = lib
        self.mask = (1 << RANDOM_BITS) - 1
        self.base_values = base.evaluate(list(base.driver), random_value, self.mask)
        self.target_values = target.evaluate(list(target.driver), random_value, self.mask)
        self.by_value = collections.defaultdict(list)
        for net, value in self.base_values.items():
            if net in base.driver:
                self.by_value[value].append(net)
        self.cells = []
        self.serial = 0
        self.mapped = {}
        self.reused = {}
        self.count = 0
        base_registers = {register_name(i) for i, (m, p) in base.insts.items() if lib[m]['seq']}
        self.new_registers = sorted(i for i, (m, p) in target.insts.items()
                                    if lib[m]['seq'] and register_name(i) not in base_registers)

    def new_cell(self):
        self.serial += 1
        return f'eco1_cell{self.serial}'

    def new_net(self):
        self.count += 1
        return f'eco1_net{self.count}'

    def proved_equal(self, target_net, base_net):
        target_leaves = self.target.leaves(target_net, PROOF_INPUTS)
        base_leaves = self.base.leaves(base_net, PROOF_INPUTS)
        if target_leaves is None or base_leaves is None:
            return False
        keys = sorted(target_leaves | base_leaves)
        if len(keys) > PROOF_INPUTS:
            return False
        tables, mask = truth_tables(keys)
        value = lambda key: tables[key]
        target_value = self.target.evaluate([target_net], value, mask)[self.target.resolve(target_net)]
        base_value = self.base.evaluate([base_net], value, mask)[self.base.resolve(base_net)]
        return target_value == base_value

    def choose(self, candidates):
        # the strongest driver, then the net with the fewest loads, so that the new load slows the
        # frozen paths the least
        def rank(net):
            master = self.base.insts[self.base.driver[net][0]][0]
            drive = re.search(r'_(\d+)$', master)
            return (-int(drive.group(1)) if drive else 0, len(self.base.loads[net]), net)
        return sorted(candidates, key=rank)[0]

    def map_net(self, net):
        net = self.target.resolve(net)
        if net in self.mapped:
            return self.mapped[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f'eco_netlist: constant {net} in a copied cone')
        if self.target.is_leaf(net):
            key = self.target.leaf_key(net)
            if key in self.base.leaf_nets:
                result = self.base.leaf_nets[key]
            elif key.split('/')[0] in self.new_register_names:
                result = self.new_register_nets[key.split('/')[0]]
            elif net in self.base.ports:
                result = net
            else:
                raise SystemExit(f'eco_netlist: input {key} of a copied cone has no net in the frozen netlist')
            self.mapped[net] = result
            return result
        candidates = [c for c in self.by_value.get(self.target_values[net], []) if self.proved_equal(net, c)]
        if candidates:
            result = self.choose(candidates)
            self.reused[result] = net
            self.mapped[net] = result
            return result
        inst, master, pin, inputs = self.target.inputs(net)
        output = self.new_net()
        self.mapped[net] = output
        connections = {p: self.map_net(n) for p, n in inputs}
        connections[pin] = output
        self.cells.append(('cell', self.new_cell(), master, connections, inst))
        return output

    def add_registers(self):
        self.new_register_names = {register_name(i) for i in self.new_registers}
        self.new_register_nets = {register_name(i): register_name(i) for i in self.new_registers}
        registers = []
        for inst in self.new_registers:
            master, pins = self.target.insts[inst]
            name = register_name(inst)
            registers.append((inst, name, master, pins))
        for inst, name, master, pins in registers:
            connections = {'Q': self.new_register_nets[name], 'D': self.map_net(pins['D'])}
            self.cells.append(('flop', inst, master, connections, inst))
            for pin in ('CLK', 'RESET_B'):
                net = self.target.resolve(pins[pin])
                value = self.target.evaluate([net], random_value, self.mask, self.target_values)[net]
                candidates = [c for c in self.by_value.get(value, []) if self.proved_equal(net, c)]
                if net in self.base.ports:
                    candidates.append(net)
                if not candidates:
                    raise SystemExit(f'eco_netlist: no net of the frozen netlist for {inst}/{pin}')
                self.cells.append(('choose', inst, pin, sorted(candidates), None))
            # the scan enable, which only the layout has
            value = random_value('scan_en')
            candidates = [c for c in self.by_value.get(value, []) if self.base.leaves(c, 1) == {'scan_en'}]
            self.cells.append(('choose', inst, 'SCE', sorted(candidates + ['scan_en']), None))

    def read_outputs(self, path):
        found = {}
        for number, line in enumerate(open(path), 1):
            line = line.split('#')[0].strip()
            if not line:
                continue
            words = line.split()
            kind = words[0]
            if kind == 'find':
                name, text = words[1], ' '.join(words[2:])
                found[name] = self.find(name, text)
            elif kind in ('gate', 'output'):
                name, master = words[1], words[2]
                pins = dict(word.split('=', 1) for word in words[3:])
                if kind == 'output':
                    old, port_driver = self.output_driver(name)
                    found['old'] = old
                connections = {}
                for pin, source in pins.items():
                    if source in found:
                        connections[pin] = found[source]
                    elif source in self.new_register_nets:
                        connections[pin] = self.new_register_nets[source]
                    else:
                        raise SystemExit(f'eco_netlist: line {number}: unknown input {source}')
                output_pin = [p for p, d in self.lib[master]['dir'].items() if d == 'output'][0]
                output = self.new_net()
                connections[output_pin] = output
                self.cells.append(('cell', self.new_cell(), master, connections, name))
                if kind == 'gate':
                    found[name] = output
                else:
                    self.cells.append(('connect', port_driver[0], port_driver[1], {'net': output}, name))
            else:
                raise SystemExit(f'eco_netlist: line {number}: unknown kind {kind}')

    def find(self, name, text):
        # register buses by name, a bus compared with a number
        match = re.fullmatch(r'(\S+)\s*==\s*(0x[0-9a-fA-F]+|\d+)', text)
        names = sorted(set(re.findall(r'[A-Za-z_][\w.]*', text)))
        if match:
            bus, number = match.group(1), int(match.group(2), 0)
            bits = sorted((int(k.split('[')[1].split(']')[0]), k) for k in self.base.leaf_nets
                          if k.startswith(bus + '[') and k.endswith('/Q'))
            keys = [k for i, k in bits]
            expression = ' & '.join(f'{"" if (number >> i) & 1 else "~"}v[{k!r}]' for i, k in bits)
        else:
            keys = [n + '/Q' for n in names]
            expression = re.sub(r'[A-Za-z_][\w.]*', lambda m: f'v[{m.group(0) + "/Q"!r}]', text)
        missing = [k for k in keys if k not in self.base.leaf_nets]
        if missing or not keys or len(keys) > PROOF_INPUTS:
            raise SystemExit(f'eco_netlist: find {name}: registers {missing or keys} not usable')
        tables, mask = truth_tables(keys)
        wanted = eval(expression, {}, {'v': tables}) & mask
        sample = eval(expression, {}, {'v': {k: random_value(k) for k in keys}}) & self.mask
        results = []
        for net in self.by_value.get(sample, []):
            if self.base.is_leaf(net):
                continue
            leaves = self.base.leaves(net, len(keys))
            if leaves is None or not leaves <= set(keys):
                continue
            value = self.base.evaluate([net], lambda key: tables[key], mask)[net]
            if value == wanted:
                results.append(net)
        if not results:
            raise SystemExit(f'eco_netlist: find {name}: no net of the frozen netlist computes {text}')
        result = self.choose(results)
        self.reused[result] = name
        return result

    def output_driver(self, port):
        # the output's frozen net ahead of its port buffer
        net = self.base.resolve(port)
        inst, pin = self.base.driver[net]
        master, pins = self.base.insts[inst]
        if not master.startswith('sg13g2_buf'):
            raise SystemExit(f'eco_netlist: {port} has no port buffer')
        return pins['A'], (inst, 'A')


def check(patch, target, base, lib):
    """Simulate the patched netlist against the new one at every register input and output."""
    insts = dict(base.insts)
    for kind, name, master, connections, origin in patch.cells:
        if kind in ('cell', 'flop'):
            insts[name] = (master, dict(connections))
        elif kind == 'connect':
            cell, pins = insts[name]
            pins = dict(pins)
            pins[master] = connections['net']
            insts[name] = (cell, pins)
    patched = Netlist.__new__(Netlist)
    patched.lib = lib
    patched.ports = base.ports
    patched.alias = base.alias
    patched.insts = insts
    patched.code = {}
    patched.driver = {}
    for name, (master, pins) in insts.items():
        for pin, net in pins.items():
            if lib[master]['dir'].get(pin) == 'output':
                patched.driver[net] = (name, pin)
    points = [(p, p) for p, kind in target.ports.items() if kind == 'output' and not p.startswith('scan_out')]
    base_names = {register_name(i): i for i, (m, p) in insts.items() if lib[m]['seq']}
    for inst, (master, pins) in target.insts.items():
        if lib[master]['seq'] and 'D' in pins:
            twin = base_names[register_name(inst)]
            points.append((pins['D'], insts[twin][1]['D']))
    fixed = {}
    for index in range(10):
        fixed[f'u_ahb_regs.data_word[{index}]/Q'] = index
    sets = [(random_value, (1 << RANDOM_BITS) - 1)]
    tables, mask = truth_tables([f'u_ahb_regs.data_word[{i}]/Q' for i in range(10)])
    def directed(key):
        if key in tables:
            return tables[key]
        if key == 'u_ahb_regs.data_phase/Q':
            return mask
        if key == 'u_ahb_regs.data_write/Q':
            return 0
        return random_value(key, 1 << 10)
    sets.append((directed, mask))
    failures = 0
    for value, mask in sets:
        target_values = target.evaluate([t for t, b in points], value, mask)
        patched_values = patched.evaluate([b for t, b in points], value, mask)
        for t, b in points:
            if target_values[target.resolve(t)] != patched_values[patched.resolve(b)]:
                failures += 1
                print(f'eco_netlist: FAIL {t} differs from {b}')
    return len(points), failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--base', required=True, help='netlist of the frozen layout')
    parser.add_argument('--target', required=True, help='netlist of the changed RTL')
    parser.add_argument('--outputs', required=True, help='outputs mended at their frozen nets')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lib = read_liberty(args.liberty)
    base = Netlist(args.base, lib)
    target = Netlist(args.target, lib)
    patch = Patch(base, target, lib)
    print(f'eco_netlist: {len(patch.new_registers)} new registers')
    patch.add_registers()
    patch.read_outputs(args.outputs)
    points, failures = check(patch, target, base, lib)
    cells = [c for c in patch.cells if c[0] in ('cell', 'flop')]
    print(f'eco_netlist: {len(cells)} cells added, {len(patch.reused)} nets of the frozen netlist tapped')
    print(f'eco_netlist: {points} register inputs and outputs simulated, {failures} differ')
    with open(args.out, 'w') as out:
        for kind, name, master, connections, origin in patch.cells:
            if kind in ('cell', 'flop'):
                pins = ' '.join(f'{p}={n}' for p, n in sorted(connections.items()))
                out.write(f'{kind} {name} {master} {pins}\n')
            elif kind == 'choose':
                out.write(f'choose {name} {master} {" ".join(connections)}\n')
            elif kind == 'connect':
                out.write(f'connect {name} {master} {connections["net"]}\n')
        for net, origin in sorted(patch.reused.items()):
            out.write(f'tap {net} {origin}\n')
    if failures:
        sys.exit(1)


if __name__ == '__main__':
    main()
