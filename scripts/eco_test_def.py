#!/usr/bin/env python3
# Test ECO on a placed or routed DEF

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_nets  # noqa: E402
from spare_report import PREFIX, read_lef_sizes, read_table, signal_pins  # noqa: E402

NET_INVERTER = 'eco_test_inverted'
NET_STAGE = 'eco_test_stage'
FUNCTIONAL_SKIP = ('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna', 'sg13g2_tie')


class EcoError(Exception):
    pass


def center(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def is_signal(net):
    return 'USE CLOCK' not in net.properties and 'USE POWER' not in net.properties \
        and 'USE GROUND' not in net.properties and not net.name.startswith(PREFIX)


def is_functional(defn, instance):
    if instance == 'PIN' or instance.startswith(PREFIX) or instance not in defn.components:
        return False
    master = defn.components[instance][0]
    return master.startswith('sg13g2_') and not master.startswith(FUNCTIONAL_SKIP)


class Eco:
    def __init__(self, defn, directions):
        self.defn = defn
        self.directions = directions
        self.routed = any(net.elements for net in defn.nets)
        self.pin_net = {}
        for net in defn.nets:
            for connection in net.connections:
                self.pin_net[connection] = net

    # Access point of a cell pin: the middle of its widest Metal1 shape
    def access(self, instance, pin):
        shapes = [box for layer, box in self.defn.pin_shapes(instance, pin) if layer == 'Metal1']
        if not shapes:
            raise EcoError(f'{instance}/{pin} has no Metal1 shape')
        return center(max(shapes, key=lambda b: (b[2] - b[0]) * (b[3] - b[1])))

    def place(self, instance):
        master, x, y, orient = self.defn.components[instance]
        width, height = self.defn.lef.macros[master]['size']
        return (x + width // 2, y + height // 2)

    # Take a pin off its net, with the wiring that no longer reaches a pin
    def detach(self, instance, pin):
        net = self.pin_net.pop((instance, pin))
        net.connections.remove((instance, pin))
        net.changed = True
        if net.elements:
            self.prune(net, self.defn.pin_shapes(instance, pin))
        return net

    # Wiring is dropped from the old pin back along the branch, one element
    # at a time while the element's neighbours all touch each other, so that
    # no drop can part the remaining pins
    def prune(self, net, removed):
        shapes = []
        for connection in net.connections:
            if connection[0] != 'PIN' and connection[0] in self.defn.components:
                shapes.append(self.defn.pin_shapes(*connection))
        pins = len(shapes)
        shapes += [self.defn.element_shapes(net, element) for element in net.elements]

        def joined(first, second):
            return any(la == lb and def_nets.touches(ba, bb) for la, ba in first for lb, bb in second)

        near = [set() for _ in shapes]
        for first in range(len(shapes)):
            for second in range(first + 1, len(shapes)):
                if joined(shapes[first], shapes[second]):
                    near[first].add(second)
                    near[second].add(first)
        reach = {index for index in range(pins, len(shapes)) if joined(shapes[index], removed)}
        dropped = set()
        progress = True
        while progress:
            progress = False
            for index in sorted(reach - dropped):
                around = near[index] - dropped
                if all(b in near[a] for a in around for b in around if a < b):
                    dropped.add(index)
                    reach |= {other for other in near[index] if other >= pins}
                    progress = True
        net.elements = [element for index, element in enumerate(net.elements, pins) if index not in dropped]

    def attach(self, net, instance, pin):
        net.connections.append((instance, pin))
        net.changed = True
        self.pin_net[(instance, pin)] = net

    def new_net(self, name):
        if name in self.defn.by_name:
            raise EcoError(f'net {name} is in the DEF already')
        net = def_nets.Net(f'    - {name} + USE SIGNAL ;\n')
        net.changed = True
        self.defn.nets.append(net)
        self.defn.by_name[name] = net
        return net

    # Wire from one pin to another: Metal2 up or down, Metal3 across
    def route(self, net, start, end):
        if not self.routed:
            return
        (x1, y1), (x2, y2) = start, end
        texts = [f'Metal1 ( {x1} {y1} ) Via1_YY', f'Metal1 ( {x2} {y2} ) Via1_YY']
        if y1 != y2:
            texts.append(f'Metal2 ( {x1} {y1} ) ( * {y2} )')
        if x1 != x2:
            texts += [f'Metal2 ( {x1} {y2} ) Via2_YX', f'Metal3 ( {x1} {y2} ) ( {x2} * )',
                      f'Metal2 ( {x2} {y2} ) Via2_YX']
        net.elements += [def_nets.Element(text) for text in texts]
        net.changed = True

    # Nearest signal net driven by a functional cell, all its cells close by
    def source_net(self, near, reach, avoid):
        best = None
        for net in self.defn.nets:
            if not is_signal(net) or net.name in avoid or len(net.connections) < 2:
                continue
            if not all(is_functional(self.defn, instance) for instance, _ in net.connections):
                continue
            drivers = [(i, p) for i, p in net.connections
                       if self.directions.get(self.defn.components[i][0], {}).get(p) == 'OUTPUT']
            if len(drivers) != 1:
                continue
            far = max(distance(near, self.place(i)) for i, _ in net.connections)
            if far <= reach and (best is None or far < best[0]):
                best = (far, net, drivers[0])
        if best is None:
            raise EcoError('no functional net near enough')
        return best[1], best[2]

    # Nearest input of a functional cell on a signal net, off the given nets
    def load_pin(self, near, avoid):
        best = None
        for (instance, pin), net in self.pin_net.items():
            if not is_functional(self.defn, instance) or not is_signal(net) or net.name in avoid:
                continue
            master = self.defn.components[instance][0]
            if self.directions.get(master, {}).get(pin) != 'INPUT' or pin in ('CLK', 'GATE'):
                continue
            gap = distance(near, self.place(instance))
            if best is None or gap < best[0]:
                best = (gap, instance, pin)
        if best is None:
            raise EcoError('no functional input to take')
        return best[1], best[2]


def pick_cluster(defn, table):
    die_x = max(x for _, x, _, _ in defn.components.values())
    die_y = max(y for _, _, y, _ in defn.components.values())
    inverters = [(abs(x - die_x // 2) + abs(y - die_y // 2), cluster)
                 for name, (master, cluster, x, y, _) in table.items() if master == 'sg13g2_inv_1']
    return min(inverters)[1]


def build(start, table_path, lef_paths, out_def, out_used, cluster=None, reach_um=80):
    lef = def_nets.Lef(lef_paths)
    _, directions = read_lef_sizes(lef_paths)
    defn = def_nets.Def(start, lef)
    table, _ = read_table(table_path)
    cluster = cluster or pick_cluster(defn, table)
    members = {master: name for name, (master, member_cluster, *_rest) in table.items() if member_cluster == cluster}
    inverter = members['sg13g2_inv_1']
    flop = members['sg13g2_sdfrbpq_1']
    eco = Eco(defn, directions)
    print(f'eco_test_def: {start}, cluster {cluster}, {"routed" if eco.routed else "placed"}')

    # Inverter on a functional net, into the flop's D
    source, driver = eco.source_net(eco.place(inverter), reach_um * defn.dbu, set())
    tie_a = eco.detach(inverter, 'A')
    eco.attach(source, inverter, 'A')
    eco.route(source, eco.access(inverter, 'A'), eco.access(*driver))
    tie_d = eco.detach(flop, 'D')
    inverted = eco.new_net(NET_INVERTER)
    eco.attach(inverted, inverter, 'Y')
    eco.attach(inverted, flop, 'D')
    eco.route(inverted, eco.access(inverter, 'Y'), eco.access(flop, 'D'))

    # Flop's Q onto a functional input taken from its net
    load = eco.load_pin(eco.place(flop), {source.name})
    old = eco.detach(*load)
    stage = eco.new_net(NET_STAGE)
    eco.attach(stage, flop, 'Q')
    eco.attach(stage, *load)
    eco.route(stage, eco.access(flop, 'Q'), eco.access(*load))
    print(f'eco_test_def: {inverter}/A from {tie_a.name} to {source.name}, Y on {NET_INVERTER}')
    print(f'eco_test_def: {flop}/D from {tie_d.name} to {NET_INVERTER}, Q on {NET_STAGE} to '
          f'{load[0]}/{load[1]}, taken from {old.name}')
    defn.write(out_def)

    # Used table
    with open(out_used, 'w') as used:
        used.write('# Spares used by a test ECO, written by scripts/eco_test_def.py\n')
        used.write('# name master cluster x y pin=net ...\n')
        for name in (inverter, flop):
            master, member_cluster, x, y, _ = table[name]
            pins = ' '.join(f'{pin}={eco.pin_net[(name, pin)].name}'
                            for pin in signal_pins(directions[master]) if (name, pin) in eco.pin_net)
            used.write(f'{name} {master} {member_cluster} {x} {y} {pins}\n')
    print(f'eco_test_def: {out_def} and {out_used} written')
    return {'cluster': cluster, 'inverter': inverter, 'flop': flop, 'source': source.name,
            'members': members, 'table': table, 'load': load}


def main():
    parser = argparse.ArgumentParser(description='Test ECO: a spare inverter and flop wired into the logic')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--used', required=True)
    parser.add_argument('--cluster', default=None)
    args = parser.parse_args()
    try:
        build(args.def_path, args.table, args.lef, args.out, args.used, args.cluster)
    except (OSError, KeyError, def_nets.DefError, EcoError) as error:
        print(f'eco_test_def: FAIL, {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
