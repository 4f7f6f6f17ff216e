#!/usr/bin/env python3
"""Cone patch from a resynthesized netlist onto a routed layout's netlist."""

import argparse
import re
import sys
from collections import defaultdict


# Liberty pin directions
def read_liberty(paths, macro_paths=()):
    cells = {}
    for path in list(paths) + list(macro_paths):
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r'[{}]').search(text, position)
                depth += 1 if brace.group() == '{' else -1
                position = brace.end()
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', body):
                pins[pin.group(2)] = pin.group(3)
            sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body or 'memory' in body or path in macro_paths
            cells[name] = {'pins': pins, 'sequential': sequential}
    return cells


# Structural Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[{},]")


def net_tokens(expr):
    names = []
    for token in TOKEN.findall(expr):
        if token in '{},':
            continue
        if token.startswith('\\'):
            names.append(('esc', token[1:]))
        elif "'" in token:
            names.append(('const', token))
        else:
            names.append(('plain', re.sub(r'\s+', '', token)))
    return names


def odb_name(token):
    kind, name = token
    if kind == 'esc':
        return name.replace('[', '\\[').replace(']', '\\]')
    return name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        module = re.search(r'\bmodule\b(.*?)\bendmodule\b', text, flags=re.S).group(1)
        self.ports = {}
        self.buses = {}
        self.insts = {}
        for statement in module.split(';')[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r'(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$',
                                   statement, flags=re.S)
            if declaration:
                kind = declaration.group(1)
                for token in net_tokens(declaration.group(5)):
                    name = odb_name(token)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
                        self.buses[name] = bits
                    else:
                        bits = [name]
                    if kind != 'wire':
                        for bit in bits:
                            self.ports[bit] = kind
                continue
            if statement.startswith('assign'):
                raise SystemExit(f'cone_patch: {path} holds an assign, which this script does not follow')
            instance = re.match(r'([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$',
                                statement, flags=re.S)
            if not instance:
                raise SystemExit(f'cone_patch: cannot read "{statement[:120]}" in {path}')
            master, name, body = instance.groups()
            name = odb_name(('esc', name[1:]) if name.startswith('\\') else ('plain', name))
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body):
                tokens = net_tokens(pin.group(2))
                if not tokens:
                    continue
                if len(tokens) == 1:
                    pins[pin.group(1)] = self.resolve(tokens[0])
                else:
                    for index, token in enumerate(tokens):
                        pins[f'{pin.group(1)}[{len(tokens) - 1 - index}]'] = self.resolve(token)
            self.insts[name] = (master, pins)

    def resolve(self, token):
        if token[0] == 'const':
            return 'const:' + token[1]
        name = odb_name(token)
        if token[0] == 'plain' and name in self.buses:
            raise SystemExit(f'cone_patch: whole bus {name} on a single pin')
        return name

    def connect(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, kind in self.ports.items():
            if kind == 'input':
                self.driver[port] = ('PORT', port)
            else:
                self.loads[port].append(('PORT', port))
        for name, (master, pins) in self.insts.items():
            directions = library[master]['pins'] if master in library else {}
            for pin, net in pins.items():
                base = pin.split('[')[0]
                direction = directions.get(pin, directions.get(base, 'input'))
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def matches(pattern, name):
    expression = '.*'.join(re.escape(part) for part in pattern.split('*'))
    return re.fullmatch(expression, name.replace('\\', '')) is not None


def base_register(name):
    return name.split('$')[0]


def function(master):
    return re.sub(r'_\d+$', '', master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='resynthesized netlist')
    parser.add_argument('--layout', required=True, help='netlist of the routed database')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--macro-lib', action='append', default=[],
                        help='views of blocks, whose outputs end a cone')
    parser.add_argument('--changed', action='append', default=[],
                        help='registers whose next state changed, as netlist names with * wildcards')
    parser.add_argument('--twins', default='', help='plain flop and scan twin pairs')
    parser.add_argument('--tree-pins', default='CLK RESET_B',
                        help='pins of new flops that join a distribution tree')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--out', required=True, help='Tcl edit list')
    args = parser.parse_args()

    library = read_liberty(args.lib, args.macro_lib)
    new = Netlist(args.new)
    layout = Netlist(args.layout)
    new.connect(library)
    layout.connect(library)
    twins = dict(zip(args.twins.split()[0::2], args.twins.split()[1::2]))
    tree_pins = args.tree_pins.split()

    def is_leaf_master(master):
        return master not in library or library[master]['sequential']

    # Registers of the new netlist, matched to the layout by name
    layout_by_base = {}
    for name, (master, _) in layout.insts.items():
        if master in library and library[master]['sequential']:
            layout_by_base.setdefault(base_register(name), name)
    registers = [name for name, (master, _) in new.insts.items()
                 if master in library and library[master]['sequential'] and library[master]['pins'].get('D')]
    added = []
    matched = {}
    for name in registers:
        if name in layout.insts:
            matched[name] = name
        elif base_register(name) in layout_by_base:
            matched[name] = layout_by_base[base_register(name)]
        else:
            added.append(name)
    changed = [name for name in registers if name in matched
               and any(matches(pattern, base_register(name)) for pattern in args.changed)]
    for pattern in args.changed:
        if not any(matches(pattern, base_register(name)) for name in changed):
            raise SystemExit(f'cone_patch: no register matches {pattern}')
    print(f'cone_patch: {len(changed)} changed registers, {len(added)} new registers')

    # Layout nets at the cone's leaves
    def through_buffers(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            loads = [load for load in layout.loads.get(net, [])
                     if layout.insts.get(load[0], ('', {}))[0].find('antenna') < 0]
            if len(loads) != 1 or loads[0][0] == 'PORT':
                return net
            master, pins = layout.insts[loads[0][0]]
            if function(master) != 'sg13g2_buf' or 'X' not in pins:
                return net
            net = pins['X']
        return net

    def leaf_net(net):
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f'cone_patch: {net} has no driver in the new netlist')
        inst, pin = driver
        if inst == 'PORT':
            if pin not in layout.ports:
                raise SystemExit(f'cone_patch: port {pin} is missing from the layout')
            return through_buffers(pin)
        if inst in added:
            return None
        target = matched.get(inst, inst if inst in layout.insts else None)
        if target is None:
            raise SystemExit(f'cone_patch: leaf {inst} is missing from the layout')
        layout_net = layout.insts[target][1].get(pin)
        if layout_net is None:
            raise SystemExit(f'cone_patch: leaf pin {inst}/{pin} is open in the layout')
        return layout_net

    # Structure of the layout's gates, to reuse a gate that already exists
    # Buffers and delay cells of the layout are looked through, so that a
    # repaired net still matches the netlist's gate.
    def root(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = layout.driver.get(net)
            if not driver or driver[0] == 'PORT':
                return net
            master, pins = layout.insts[driver[0]]
            if function(master) not in ('sg13g2_buf', 'sg13g2_dlygate4sd1', 'sg13g2_dlygate4sd2',
                                        'sg13g2_dlygate4sd3'):
                return net
            net = pins['A']
        return net

    structure = {}
    for name, (master, pins) in layout.insts.items():
        if master not in library or is_leaf_master(master):
            continue
        outputs = [pin for pin, d in library[master]['pins'].items() if d == 'output']
        if len(outputs) != 1 or outputs[0] not in pins:
            continue
        inputs = tuple(sorted((pin, root(net)) for pin, net in pins.items() if pin != outputs[0]))
        structure.setdefault((function(master), inputs), pins[outputs[0]])

    # Walk each cone from its register back to the leaves
    mapping = {}
    new_nets = {}
    new_cells = []
    reused = 0

    def map_net(net):
        nonlocal reused
        if net in mapping:
            return mapping[net]
        if net.startswith('const:'):
            raise SystemExit(f'cone_patch: constant {net} in a cone')
        driver = new.driver.get(net)
        inst, pin = driver if driver else (None, None)
        if inst is None:
            raise SystemExit(f'cone_patch: {net} has no driver in the new netlist')
        master = new.insts[inst][0] if inst != 'PORT' else None
        if inst == 'PORT' or is_leaf_master(master):
            result = leaf_net(net)
            if result is None:
                result = new_nets.setdefault(net, args.prefix + 'net_' + re.sub(r'\W', '_', net).strip('_'))
            mapping[net] = result
            return result
        pins = new.insts[inst][1]
        inputs = tuple(sorted((p, map_net(n)) for p, n in pins.items() if p != pin))
        key = (function(master), tuple((p, root(n)) for p, n in inputs))
        existing = structure.get(key) if inputs else None
        if existing is not None:
            reused += 1
            mapping[net] = existing
            return existing
        cell = args.prefix + inst.strip('_').replace('\\', '')
        output = new_nets.setdefault(net, args.prefix + 'net_' + re.sub(r'\W', '_', net).strip('_'))
        new_cells.append((cell, master, list(inputs) + [(pin, output)]))
        structure[key] = output
        mapping[net] = output
        return output

    for name in added:
        q_net = new.insts[name][1]['Q']
        if q_net in layout.driver or q_net in layout.loads:
            raise SystemExit(f'cone_patch: net {q_net} of new register {name} is already in the layout')
        new_nets[q_net] = q_net

    links = []
    for name in changed:
        d_net = new.insts[name][1]['D']
        links.append((matched[name], 'D', map_net(d_net)))
        for pin in tree_pins:
            old = layout.insts[matched[name]][1].get(pin)
            source = new.insts[name][1].get(pin)
            if source is not None and old is None:
                raise SystemExit(f'cone_patch: {name}/{pin} is open in the layout')

    trees = []
    flops = []
    for name in added:
        master, pins = new.insts[name]
        flop_master = twins.get(master, master)
        flops.append((name, flop_master))
        links.append((name, 'Q', pins['Q']))
        links.append((name, 'D', map_net(pins['D'])))

        # Clock and reset come from a leaf of the tree that serves the
        # register of the layout nearest in name
        for pin in tree_pins:
            source = pins.get(pin)
            if source is None:
                continue
            if is_tie(new, library, source):
                links.append((name, pin, map_net(source)))
                continue
            sharing = [load[0] for load in new.loads[source] if load[0] in matched and load[1] == pin]
            if not sharing:
                raise SystemExit(f'cone_patch: no register of the layout shares {name}/{pin}')
            reference = max(sharing, key=lambda other: (common_prefix(other, name), other))
            trees.append((name, pin, matched[reference], pin))
        for pin in pins:
            if pin not in ('Q', 'D') and pin not in tree_pins:
                raise SystemExit(f'cone_patch: new register {name} has pin {pin}, not handled')

    # Old gates of the changed cones left for the sweep
    print(f'cone_patch: {len(new_cells)} gates copied, {reused} gates of the layout reused, '
          f'{len(new_nets)} new nets')
    by_master = defaultdict(int)
    for _, master, _ in new_cells:
        by_master[master] += 1
    print('cone_patch: copied ' + ', '.join(f'{m} {c}' for m, c in sorted(by_master.items())))

    def braced(items):
        return ' '.join('{' + item + '}' for item in items)

    with open(args.out, 'w') as out:
        out.write('set eco_flops {\n')
        for name, master in flops:
            out.write(f'    {{{braced([name, master])}}}\n')
        out.write('}\nset eco_cells {\n')
        for name, master, _ in new_cells:
            out.write(f'    {{{braced([name, master])}}}\n')
        out.write('}\nset eco_nets {\n')
        for net in sorted(set(new_nets.values())):
            out.write(f'    {{{net}}}\n')
        out.write('}\nset eco_pins {\n')
        for name, _, pins in new_cells:
            for pin, net in pins:
                out.write(f'    {{{braced([name, pin, net])}}}\n')
        for inst, pin, net in links:
            out.write(f'    {{{braced([inst, pin, net])}}}\n')
        out.write('}\nset eco_trees {\n')
        for inst, pin, reference, reference_pin in trees:
            out.write(f'    {{{braced([inst, pin, reference, reference_pin])}}}\n')
        out.write('}\n')
    print(f'cone_patch: wrote {args.out}')


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def is_tie(netlist, library, net):
    driver = netlist.driver.get(net)
    if not driver or driver[0] == 'PORT':
        return False
    return netlist.insts[driver[0]][0].startswith('sg13g2_tie')


if __name__ == '__main__':
    sys.exit(main())
