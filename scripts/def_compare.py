#!/usr/bin/env python3
# DEF before and after a metal-only ECO

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_nets  # noqa: E402

SECTIONS = ('PROPERTYDEFINITIONS', 'VIAS', 'STYLES', 'NONDEFAULTRULES', 'REGIONS', 'COMPONENTMASKSHIFT',
            'COMPONENTS', 'PINS', 'PINPROPERTIES', 'BLOCKAGES', 'SLOTS', 'FILLS', 'SPECIALNETS', 'NETS',
            'SCANCHAINS', 'GROUPS', 'BEGINEXT')
CUT_LAYERS = [layer for layer in def_nets.LAYER_ORDER if 'Via' in layer]


class CompareError(Exception):
    pass


def normal(text):
    return ' '.join(text.split())


# Top-level statements and the text of each section
def split_sections(path):
    header = []
    sections = {}
    name = None
    body = []
    statement = []
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if name:
            if stripped == f'END {name}':
                sections[name] = ''.join(body)
                name = None
            else:
                body.append(line)
            continue
        if not stripped or stripped.startswith('#'):
            continue
        words = stripped.split()
        if words[0] in SECTIONS and not statement:
            if words[0] in sections:
                raise CompareError(f'{path}:{number}: second {words[0]} section')
            name = words[0]
            body = []
            continue
        if stripped == 'END DESIGN':
            break
        statement.append(stripped)
        if stripped.endswith(';'):
            header.append(normal(' '.join(statement)))
            statement = []
    else:
        raise CompareError(f'{path}: no END DESIGN')
    if name or statement:
        raise CompareError(f'{path}: {name or statement[0]} is not closed')
    return header, sections


def statements(text):
    return [chunk.strip() for chunk in re.split(r'\n(?=\s*- )', text) if chunk.strip()]


def read_components(text, path):
    components = {}
    for statement in statements(text):
        match = re.fullmatch(r'-\s+(\S+)\s+(\S+)(.*?);', statement, re.S)
        if not match:
            raise CompareError(f'{path}: component not read: {statement[:100]}')
        name, master, rest = match.groups()
        place = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
            rest = rest[:place.start()] + rest[place.end():]
        elif re.search(r'\+\s+UNPLACED\b', rest):
            status, x, y, orient = 'UNPLACED', None, None, None
            rest = re.sub(r'\+\s+UNPLACED\b', '', rest)
        else:
            status, x, y, orient = None, None, None, None
        if name in components:
            raise CompareError(f'{path}: component {name} twice')
        components[name] = (master, status, x, y, orient, normal(rest))
    return components


# Special wiring: layer, then the via's layers where it ends on a via
def read_special(text, path, defn):
    nets = {}
    for statement in statements(text):
        match = re.fullmatch(r'-\s+(\S+)(.*?);', statement, re.S)
        if not match:
            raise CompareError(f'{path}: special net not read: {statement[:100]}')
        name, rest = match.groups()
        parts = re.split(r'\+\s+(?:ROUTED|FIXED|COVER)\b|\bNEW\b', rest)
        elements = collections.Counter()
        for part in parts[1:]:
            tokens = part.split()
            if not tokens or tokens[0] not in def_nets.LAYER_ORDER:
                raise CompareError(f'{path}: special wiring of {name} not read: {normal(part)[:100]}')
            layers = [tokens[0]]
            if tokens[-1] != ')':
                layers += [layer for layer, _ in defn.via_shapes(tokens[-1])]
            elements[(normal(part), tuple(sorted(set(layers))))] += 1
        nets[name] = (normal(parts[0]), elements)
    return nets


def element_key(element):
    return (element.layer, tuple(element.points), element.via, element.rect, element.taper)


def keys(elements):
    return collections.Counter(element_key(element) for element in elements)


# Elements of one side that the other side has no copy of
def unmatched(mine, theirs):
    left = keys(theirs)
    result = []
    for element in mine:
        key = element_key(element)
        if left[key] > 0:
            left[key] -= 1
        else:
            result.append(element)
    return result


def cut_layer(defn, via):
    cuts = [layer for layer, _ in defn.via_shapes(via) if layer in CUT_LAYERS]
    if len(set(cuts)) != 1:
        raise CompareError(f'via {via} has no single cut layer')
    return cuts[0]


# Wire length in microns and via counts, by layer
def wiring_sums(defn, elements):
    sums = collections.Counter()
    for element in elements:
        if element.via:
            sums[cut_layer(defn, element.via)] += 1
        elif element.kind == 'segment':
            (x1, y1, _), (x2, y2, _) = element.points
            sums[element.layer] += (abs(x2 - x1) + abs(y2 - y1)) / defn.dbu
        elif element.kind == 'rect':
            sums[element.layer + ' patch'] += 1
    return sums


def sums_text(added, removed):
    parts = []
    for layer in def_nets.LAYER_ORDER:
        for key in (layer, layer + ' patch'):
            if key not in added and key not in removed:
                continue
            if key in CUT_LAYERS or key.endswith(' patch'):
                parts.append('%s +%d -%d' % (key, added[key], removed[key]))
            else:
                parts.append('%s +%.2f -%.2f um' % (key, added[key], removed[key]))
    return ', '.join(parts) or 'no wiring changed'


def listing(items, count=4):
    items = list(items)
    if not items:
        return ''
    return ': ' + ', '.join(items[:count]) + (', ...' if len(items) > count else '')


def main():
    parser = argparse.ArgumentParser(description='DEF before and after a metal-only ECO')
    parser.add_argument('start')
    parser.add_argument('eco')
    parser.add_argument('--lef', nargs='+', required=True, help='technology and cell LEFs')
    parser.add_argument('--layers', default=None, help='the only layers that may change, metal and via')
    parser.add_argument('--allow', default='', help='sections that may change, for example "SPECIALNETS VIAS"')
    args = parser.parse_args()
    allowed = set(args.allow.split())
    failures = []

    def check(name, passed, detail):
        print('%s %s: %s' % ('PASS' if passed else 'FAIL', name, detail))
        if not passed:
            failures.append(name)

    # Both DEFs, whole
    try:
        lef = def_nets.Lef(args.lef)
        start = def_nets.Def(args.start, lef)
        eco = def_nets.Def(args.eco, lef)
        start_header, start_sections = split_sections(args.start)
        eco_header, eco_sections = split_sections(args.eco)
        for sections, path in ((start_sections, args.start), (eco_sections, args.eco)):
            for name in ('COMPONENTS', 'NETS'):
                if name not in sections:
                    raise CompareError(f'{path} has no {name} section')
        start_components = read_components(start_sections['COMPONENTS'], args.start)
        eco_components = read_components(eco_sections['COMPONENTS'], args.eco)
        start_special = read_special(start_sections.get('SPECIALNETS', ''), args.start, start)
        eco_special = read_special(eco_sections.get('SPECIALNETS', ''), args.eco, eco)
    except (OSError, ValueError, KeyError, def_nets.DefError, CompareError) as error:
        print(f'def_compare: FAIL, cannot read the DEFs: {error}')
        return 1
    print(f'def_compare: {args.start} against {args.eco}')
    print('def_compare: %d and %d components, %d and %d nets, %d and %d special nets' % (
        len(start_components), len(eco_components), len(start.nets), len(eco.nets),
        len(start_special), len(eco_special)))

    # Components
    added = sorted(set(eco_components) - set(start_components))
    removed = sorted(set(start_components) - set(eco_components))
    moved, turned, resized, other = [], [], [], []
    for name in sorted(set(start_components) & set(eco_components)):
        master, status, x, y, orient, rest = start_components[name]
        now_master, now_status, now_x, now_y, now_orient, now_rest = eco_components[name]
        if now_master != master:
            resized.append(f'{name} {master} to {now_master}')
        if (now_x, now_y) != (x, y):
            moved.append(f'{name} ({x} {y}) to ({now_x} {now_y})')
        if now_orient != orient:
            turned.append(f'{name} {orient} to {now_orient}')
        if now_status != status or now_rest != rest:
            other.append(f'{name} {status} {rest} to {now_status} {now_rest}'.strip())
    check('components added', not added, '%d%s' % (len(added), listing(added)))
    check('components removed', not removed, '%d%s' % (len(removed), listing(removed)))
    check('components moved', not moved, '%d%s' % (len(moved), listing(moved)))
    check('components re-oriented', not turned, '%d%s' % (len(turned), listing(turned)))
    check('components resized', not resized, '%d%s' % (len(resized), listing(resized)))
    check('components otherwise changed', not other, '%d, status or properties%s' % (len(other), listing(other)))

    # Nets and their connections
    added_nets = [net for net in eco.nets if net.name not in start.by_name]
    removed_nets = [net for net in start.nets if net.name not in eco.by_name]
    print('def_compare: %d nets added%s' % (len(added_nets), listing((n.name for n in added_nets), 8)))
    print('def_compare: %d nets removed%s' % (len(removed_nets), listing((n.name for n in removed_nets), 8)))
    changed = []
    properties = []
    for net in eco.nets:
        old = start.by_name.get(net.name)
        if old is None:
            continue
        gained = sorted(set(net.connections) - set(old.connections))
        lost = sorted(set(old.connections) - set(net.connections))
        kinds = {net.route_kind, old.route_kind} - {None}
        if normal(net.properties) != normal(old.properties) or len(kinds) > 1:
            properties.append(net.name)
        if gained or lost or keys(net.elements) != keys(old.elements):
            changed.append((net, old, gained, lost))
    check('net properties', not properties, '%d nets whose use or rules changed%s' % (
        len(properties), listing(properties)))
    print('def_compare: %d nets changed, %d of them in their connections' % (
        len(changed), len([c for c in changed if c[2] or c[3]])))

    # Wiring added and removed, net by net
    added_shapes = collections.Counter()
    removed_shapes = collections.Counter()
    total_added = collections.Counter()
    total_removed = collections.Counter()
    try:
        rows = [(net, None, net.connections, []) for net in added_nets] + changed + \
            [(None, net, [], net.connections) for net in removed_nets]
        for net, old, gained, lost in rows:
            new_elements = net.elements if net else []
            old_elements = old.elements if old else []
            plus = unmatched(new_elements, old_elements)
            minus = unmatched(old_elements, new_elements)
            for element in plus:
                added_shapes.update(eco.element_shapes(net, element))
            for element in minus:
                removed_shapes.update(start.element_shapes(old, element))
            plus_sums = wiring_sums(eco, plus)
            minus_sums = wiring_sums(start, minus)
            total_added.update(plus_sums)
            total_removed.update(minus_sums)
            label = 'added' if old is None else 'removed' if net is None else 'changed'
            pins = []
            if gained:
                pins.append('gained ' + ' '.join(f'{i}/{p}' for i, p in gained))
            if lost:
                pins.append('lost ' + ' '.join(f'{i}/{p}' for i, p in lost))
            print('def_compare: net %s %s%s; %s' % ((net or old).name, label,
                                                   '; ' + '; '.join(pins) if pins else '',
                                                   sums_text(plus_sums, minus_sums)))
    except (def_nets.DefError, CompareError) as error:
        print(f'def_compare: FAIL, cannot read the wiring: {error}')
        return 1
    print('def_compare: wiring in all: %s' % sums_text(total_added, total_removed))

    # Special nets and the other sections
    special_layers = set()
    special_changed = []
    for name in sorted(set(start_special) | set(eco_special)):
        old = start_special.get(name, ('', collections.Counter()))
        new = eco_special.get(name, ('', collections.Counter()))
        if old == new:
            continue
        special_changed.append(name)
        for _, layers in (new[1] - old[1]) + (old[1] - new[1]):
            special_layers.update(layers)
    check('special nets', not special_changed or 'SPECIALNETS' in allowed, '%d changed%s%s' % (
        len(special_changed), listing(special_changed), ', allowed' if special_changed and 'SPECIALNETS'
        in allowed else ''))
    lines = [f'-{line[:60]}' for line in start_header if line not in eco_header] + \
        [f'+{line[:60]}' for line in eco_header if line not in start_header]
    if start_header == eco_header:
        check('header', True, 'design, die area, rows, tracks and grid unchanged')
    else:
        check('header', 'HEADER' in allowed, 'design, die area, rows, tracks or grid changed%s%s' % (
            listing(lines, 3), ', allowed' if 'HEADER' in allowed else ''))
    same = []
    for name in sorted((set(start_sections) | set(eco_sections)) - {'COMPONENTS', 'NETS', 'SPECIALNETS'}):
        old = collections.Counter(normal(s) for s in statements(start_sections.get(name, '')))
        new = collections.Counter(normal(s) for s in statements(eco_sections.get(name, '')))
        if name in start_sections and name in eco_sections and old == new:
            same.append(name)
            continue
        lines = [f'-{s[:60]}' for s in (old - new)] + [f'+{s[:60]}' for s in (new - old)]
        check(name, name in allowed, '%d statements removed, %d added%s%s' % (
            sum((old - new).values()), sum((new - old).values()), listing(lines, 3),
            ', allowed' if name in allowed else ''))
    check('other sections', True, 'unchanged: %s' % (' '.join(same) or 'none'))

    # Masks: every layer with a shape added or removed
    masks = set()
    for layer in def_nets.LAYER_ORDER + sorted({layer for layer, _ in added_shapes + removed_shapes}
                                               - set(def_nets.LAYER_ORDER)):
        plus = collections.Counter({shape: n for shape, n in added_shapes.items() if shape[0] == layer})
        minus = collections.Counter({shape: n for shape, n in removed_shapes.items() if shape[0] == layer})
        if plus != minus:
            masks.add(layer)
    masks |= special_layers
    ordered = [layer for layer in def_nets.LAYER_ORDER if layer in masks] + sorted(masks - set(def_nets.LAYER_ORDER))
    print('def_compare: masks changed: %s' % (' '.join(ordered) or 'none'))
    if args.layers is not None:
        outside = [layer for layer in ordered if layer not in args.layers.split()]
        check('layers', not outside, '%d changed layers outside %s%s' % (
            len(outside), args.layers, listing(outside, 13)))

    if failures:
        print('def_compare: FAIL, %d checks failed: %s' % (len(failures), ', '.join(failures)))
        return 1
    print('def_compare: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
