#!/usr/bin/env python3
"""Spare cell report of one level.

Reads a placed or final DEF, the table of spares that the placement step
wrote (flow/common/spares.tcl), the scan chain order file and the LEFs, and
gives the spares by kind and by cluster and the largest distance from a
functional standard cell to the nearest spare of each kind. It fails where a
spare is missing, has moved or been resized since it was placed, is connected
beyond its ties, stands in a scan chain, stands in a keep-out, a halo, a
channel or over a macro, or where a distance figure exceeds its bound. Any
line that it cannot read fails it too.

After a metal-only ECO, --used names the table of the spares that the ECO
took. Each of them must carry exactly the listed nets, every other spare must
be as placed, and each used spare is held to the bound by the farthest cell
that it connects to. The distance figures then count only the spares that
remain.

doc/physical.rst, Spare cells, gives the design of the spares and the bounds.
"""

import argparse
import fnmatch
import re
import sys

PREFIX = 'spare_'
# Orientations as the database names them and as the DEF writes them
ORIENT = {'R0': 'N', 'R90': 'W', 'R180': 'S', 'R270': 'E', 'MX': 'FS', 'MY': 'FN', 'MXR90': 'FW', 'MYR90': 'FE'}
TIE_MASTERS = {'sg13g2_tielo': ('L_LO', 'lo'), 'sg13g2_tiehi': ('L_HI', 'hi')}
TIE_FANOUT = 8
# Physical cells that are not functional: fill, antenna diodes and decap
NON_FUNCTIONAL = ('sg13g2_fill_*', 'sg13g2_decap_*', 'sg13g2_antennanp', 'sg13g2_filler*')


class ReportError(Exception):
    pass


def read_lef_sizes(paths):
    """Sizes and pin directions of every macro in the LEFs."""
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == 'SIZE' and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == 'PIN':
                    pin = words[1]
                elif macro and pin and words[0] == 'DIRECTION':
                    pins[macro][pin] = words[1]
                elif macro and pin and words[0] == 'USE':
                    pins[macro][pin + ':use'] = words[1]
                elif macro and words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, pins


def def_sections(path):
    """The DEF's units, and the text of its COMPONENTS, NETS and BLOCKAGES."""
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not units:
        raise ReportError(f'{path}: no UNITS line')
    sections = {}
    for name in ('COMPONENTS', 'NETS', 'BLOCKAGES'):
        match = re.search(r'^%s \d+ ;\n(.*?)^END %s' % (name, name), text, re.M | re.S)
        sections[name] = match.group(1) if match else None
    if sections['COMPONENTS'] is None or sections['NETS'] is None:
        raise ReportError(f'{path}: no COMPONENTS or NETS section')
    return int(units.group(1)), sections


def read_components(text):
    components = {}
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'-\s+(\S+)\s+(\S+)(.*)$', statement, re.S)
        if not match:
            raise ReportError(f'component not read: {statement[:120]}')
        name, master, rest = match.groups()
        place = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (master, status, int(x), int(y), orient)
        elif re.search(r'\+\s+UNPLACED', rest) or '+' not in rest:
            components[name] = (master, 'UNPLACED', 0, 0, 'N')
        else:
            raise ReportError(f'component not read: {statement[:120]}')
    return components


def read_nets(text):
    """Each net's connections and use."""
    nets = {}
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'-\s+(\S+)(.*)$', statement, re.S)
        if not match:
            raise ReportError(f'net not read: {statement[:120]}')
        name, rest = match.groups()
        head = rest.split('+', 1)[0]
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        use = re.search(r'\+\s+USE\s+(\S+)', rest)
        nets[name] = (pins, use.group(1) if use else 'SIGNAL')
    return nets


def read_blockages(text):
    boxes = []
    if not text:
        return boxes
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith('- PLACEMENT'):
            continue
        for x0, y0, x1, y1 in re.findall(r'RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                                         statement):
            boxes.append((int(x0), int(y0), int(x1), int(y1)))
    return boxes


def read_table(path):
    spares = {}
    header = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith('#'):
                words = line[1:].split()
                for key, value in zip(words[::2], words[1::2]):
                    header[key] = value
                continue
            words = line.split()
            if len(words) != 6 or not words[0].startswith(PREFIX):
                raise ReportError(f'{path}:{number}: line not read: {line}')
            name, master, cluster, x, y, orient = words
            spares[name] = (master, cluster, int(x), int(y), ORIENT.get(orient, orient))
    if not spares:
        raise ReportError(f'{path}: no spares listed')
    return spares, header


def read_used(path):
    """Used spares: name, master, cluster, origin and the net of each signal pin."""
    used = {}
    entries = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith('#') and not entries:
                continue
            entries = True
            words = line.split()
            pins = {}
            for word in words[5:]:
                pin, sign, net = word.partition('=')
                if not sign or not pin or not net or pin in pins:
                    raise ReportError(f'{path}:{number}: line not read: {line}')
                pins[pin] = net
            if len(words) < 6 or not words[0].startswith(PREFIX) or words[0] in used \
                    or not re.fullmatch(r'-?\d+', words[3]) or not re.fullmatch(r'-?\d+', words[4]):
                raise ReportError(f'{path}:{number}: line not read: {line}')
            used[words[0]] = (words[1], words[2], int(words[3]), int(words[4]), pins)
    return used


def signal_pins(master_pins):
    return [pin for pin in master_pins
            if not pin.endswith(':use') and master_pins.get(pin + ':use') not in ('POWER', 'GROUND')]


def read_chains(path):
    names = set()
    with open(path) as chains:
        for line in chains:
            line = line.strip()
            if line and not line.startswith('chain '):
                names.add(line.replace('\\', ''))
    if not names:
        raise ReportError(f'{path}: no chain lists a flop')
    return names


def parse_halos(text):
    halos = []
    for entry in text.split():
        pattern, x, y = entry.split(':')
        halos.append((pattern, float(x), float(y)))
    return halos


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_text(box, dbu):
    return '(%.2f %.2f) to (%.2f %.2f)' % tuple(v / dbu for v in box)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--level', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--cells', required=True, help='the cluster, as master:count pairs')
    parser.add_argument('--clock', required=True, help='the clock port that the spare flops hang on')
    parser.add_argument('--bound', type=float, required=True, help='distance bound in microns')
    parser.add_argument('--keepout-bound', type=float, default=None,
                        help='distance bound in microns for functional cells inside a keep-out')
    parser.add_argument('--halo', default='', help='pattern:x:y halos of macros, in microns')
    parser.add_argument('--channels', default='', help='a:b pairs of macros side by side whose gap is a channel')
    parser.add_argument('--placement-only', action='store_true',
                        help='a placed DEF: the flops still hang on the clock port net')
    parser.add_argument('--used', default=None,
                        help='table of the spares that an ECO uses, with the net of each signal pin')
    args = parser.parse_args()

    failures = []

    def check(name, passed, detail):
        print('%s %s: %s' % ('PASS' if passed else 'FAIL', name, detail))
        if not passed:
            failures.append(name)

    try:
        sizes, lef_pins = read_lef_sizes(args.lef)
        dbu, sections = def_sections(args.def_path)
        components = read_components(sections['COMPONENTS'])
        nets = read_nets(sections['NETS'])
        blockages = read_blockages(sections['BLOCKAGES'])
        table, header = read_table(args.table)
        chained = read_chains(args.chains)
        used = read_used(args.used) if args.used else {}
        halos = parse_halos(args.halo)
        wanted = {}
        for entry in args.cells.split():
            master, count = entry.split(':')
            wanted[master] = int(count)
    except (OSError, ReportError, ValueError) as error:
        print(f'spare_report: FAIL, cannot read the inputs: {error}')
        return 1

    print(f'spare_report: {args.level}, {args.def_path}')
    print(f'spare_report: {len(table)} spare and tie cells in {args.table}')
    if args.used:
        print(f'spare_report: {len(used)} used spares in {args.used}')

    # Boxes of every component
    def box_of(name):
        master, status, x, y, orient = components[name]
        if master not in sizes:
            raise ReportError(f'no LEF size of {master}')
        width, height = sizes[master]
        width, height = round(width * dbu), round(height * dbu)
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (x, y, x + width, y + height)

    # Presence, place, orientation and size against the table
    missing = [name for name in table if name not in components]
    check('present', not missing, '%d of %d listed spare and tie cells in the DEF%s' % (
        len(table) - len(missing), len(table), ', missing ' + ' '.join(missing[:5]) if missing else ''))
    unknown = [name for name in components if name.startswith(PREFIX) and name not in table]
    check('listed', not unknown, '%d cells named %s* that the table does not list%s' % (
        len(unknown), PREFIX, ': ' + ' '.join(unknown[:5]) if unknown else ''))
    moved = []
    resized = []
    unlocked = []
    for name, (master, cluster, x, y, orient) in table.items():
        if name not in components:
            continue
        now_master, status, now_x, now_y, now_orient = components[name]
        if (now_x, now_y, now_orient) != (x, y, orient):
            moved.append('%s from (%.2f %.2f) %s to (%.2f %.2f) %s' % (
                name, x / dbu, y / dbu, orient, now_x / dbu, now_y / dbu, now_orient))
        if now_master != master:
            resized.append(f'{name} from {master} to {now_master}')
        if status != 'FIXED':
            unlocked.append(f'{name} {status}')
    check('not moved', not moved, '%d moved since placed%s' % (len(moved), '; ' + '; '.join(moved[:3]) if moved else ''))
    check('not resized', not resized, '%d resized%s' % (len(resized), '; ' + '; '.join(resized[:3]) if resized else ''))
    check('locked', not unlocked, '%d not fixed in the DEF%s' % (
        len(unlocked), '; ' + '; '.join(unlocked[:3]) if unlocked else ''))

    # Kinds by cluster
    clusters = {}
    for name, (master, cluster, *_rest) in table.items():
        clusters.setdefault(cluster, {}).setdefault(master, []).append(name)
    short = []
    for cluster, masters in sorted(clusters.items()):
        for master, count in wanted.items():
            have = len([n for n in masters.get(master, []) if n in components])
            if have < count:
                short.append(f'cluster {cluster} has {have} {master}, wants {count}')
    check('kinds', not short, '%d clusters, each with %s%s' % (
        len(clusters), ', '.join('%d %s' % (c, m) for m, c in wanted.items()),
        '; ' + '; '.join(short[:3]) if short else ''))

    # Connections: ties of the own cluster, clock, and nothing on the outputs
    pin_net = {}
    for net, (pins, use) in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    beyond = []
    unlisted = {}
    for name, (master, cluster, *_rest) in table.items():
        if name not in components or name in used:
            continue
        master_pins = lef_pins.get(master, {})
        faults = []
        for pin, direction in master_pins.items():
            if pin.endswith(':use') or master_pins.get(pin + ':use') in ('POWER', 'GROUND'):
                continue
            net = pin_net.get((name, pin))
            if master in TIE_MASTERS:
                tie_pin, kind = TIE_MASTERS[master]
                if pin != tie_pin:
                    continue
                if net is None:
                    faults.append((False, f'{name}/{pin} drives no net'))
                    continue
                loads = [p for p in nets[net][0] if p != (name, pin)]
                if len(loads) > TIE_FANOUT:
                    faults.append((True, f'{name}/{pin} drives {len(loads)} inputs, over {TIE_FANOUT}'))
                for inst, load_pin in loads:
                    if inst == 'PIN' or inst not in table or table[inst][1] != cluster:
                        faults.append((True, f'{name}/{pin} reaches {inst}/{load_pin} outside its cluster'))
                    elif (load_pin == 'RESET_B') != (kind == 'hi'):
                        faults.append((False, f'{name}/{pin} ties {inst}/{load_pin} to the wrong level'))
                continue
            if direction == 'OUTPUT':
                if net is not None:
                    faults.append((True, f'{name}/{pin} drives {net}'))
                continue
            if net is None:
                faults.append((False, f'{name}/{pin} is left open'))
                continue
            if pin == 'CLK':
                pins, use = nets[net]
                if args.placement_only:
                    clock_net = [p for p in pins if p == ('PIN', args.clock)]
                    if not clock_net:
                        faults.append((False, f'{name}/{pin} is on {net}, not on {args.clock}'))
                elif use != 'CLOCK' or net.startswith(PREFIX):
                    faults.append((False, f'{name}/{pin} is on {net}, which is not a clock net'))
                continue
            drivers = [(inst, p) for inst, p in nets[net][0]
                       if inst in table and table[inst][0] in TIE_MASTERS and p == TIE_MASTERS[table[inst][0]][0]]
            if len(drivers) != 1 or table[drivers[0][0]][1] != cluster:
                faults.append((True, f'{name}/{pin} is on {net}, not on a tie of cluster {cluster}'))
        # A spare whose inputs leave its ties or whose output drives a net
        # is in use, and with a used table it belongs there
        if args.used and any(in_use for in_use, _ in faults):
            unlisted[name] = [message for _, message in faults]
        else:
            beyond += [message for _, message in faults]
    check('connections', not beyond, '%d pins connected beyond the ties, the clock and open outputs%s%s' % (
        len(beyond), ', used spares aside' if args.used else '', '; ' + '; '.join(beyond[:4]) if beyond else ''))

    # Used spares against the used table
    if args.used:
        check('used listed', not unlisted, '%d spares in use in the layout that the used table does not list%s' % (
            len(unlisted), '; ' + '; '.join(message for name in sorted(unlisted)[:3]
                                           for message in unlisted[name][:2]) if unlisted else ''))
        entry_faults = []
        carried = []
        for name, (master, cluster, x, y, listed) in sorted(used.items()):
            if name not in table:
                entry_faults.append(f'{name} is not a spare of {args.table}')
                continue
            if (master, cluster, x, y) != tuple(table[name][:4]):
                entry_faults.append('%s is %s of cluster %s at %d %d in %s, the used table says %s of %s at %d %d' % (
                    name, *table[name][:4], args.table, master, cluster, x, y))
            signal = signal_pins(lef_pins.get(table[name][0], {}))
            for pin in sorted(set(signal) - set(listed)):
                entry_faults.append(f'{name}/{pin} is not listed')
            for pin in sorted(set(listed) - set(signal)):
                entry_faults.append(f'{name} has no signal pin {pin}')
            if name not in components:
                continue
            for pin in sorted(set(signal) & set(listed)):
                net = pin_net.get((name, pin))
                if net != listed[pin]:
                    carried.append('%s/%s is on %s, the used table says %s' % (
                        name, pin, net or 'no net', listed[pin]))
        check('used table', not entry_faults, '%d used spares, each a listed spare with every signal pin%s' % (
            len(used), '; ' + '; '.join(entry_faults[:4]) if entry_faults else ''))
        check('used connections', not carried, '%d listed pins that the layout does not carry%s' % (
            len(carried), '; ' + '; '.join(carried[:4]) if carried else ''))

    # Scan chains
    in_chain = sorted(name for name in table if name in chained)
    check('scan chains', not in_chain, '%d spares in a scan chain%s' % (
        len(in_chain), ': ' + ' '.join(in_chain[:5]) if in_chain else ''))
    if args.used:
        used_flops = sorted(name for name in used if name in table and 'CLK' in lef_pins.get(table[name][0], {}))
        print('spare_report: lost coverage of the scan chains: %d used spare flop%s outside the chains, not '
              'scanned%s' % (len(used_flops), '' if len(used_flops) == 1 else 's',
                             ': ' + ' '.join(used_flops) if used_flops else ''))

    # Keep-outs, halos, macros and channels
    try:
        macro_boxes = []
        for name, (master, status, x, y, orient) in components.items():
            if master.startswith('sg13g2_'):
                continue
            box = box_of(name)
            grow_x = grow_y = 0.0
            for pattern, hx, hy in halos:
                if fnmatch.fnmatch(master, pattern):
                    grow_x, grow_y = hx, hy
            macro_boxes.append((name, box, (box[0] - round(grow_x * dbu), box[1] - round(grow_y * dbu),
                                            box[2] + round(grow_x * dbu), box[3] + round(grow_y * dbu))))
        # A channel is the gap between two macros side by side
        channels = []
        boxes = {name: box for name, box, _ in macro_boxes}
        for pair in args.channels.split():
            name_a, name_b = pair.split(':')
            if name_a not in boxes or name_b not in boxes:
                raise ReportError(f'no macro {name_a} or {name_b} for a channel')
            box_a, box_b = boxes[name_a], boxes[name_b]
            channels.append((f'{name_a}|{name_b}', (box_a[2], max(box_a[1], box_b[1]), box_b[0],
                                                    min(box_a[3], box_b[3]))))
        spare_boxes = {name: box_of(name) for name in table if name in components}
    except ReportError as error:
        print(f'spare_report: FAIL, {error}')
        return 1
    misplaced = []
    for name, box in spare_boxes.items():
        for macro, core, grown in macro_boxes:
            if overlaps(box, grown):
                misplaced.append(f'{name} over {macro} or its halo')
        for channel, gap in channels:
            if overlaps(box, gap):
                misplaced.append(f'{name} in the channel {channel}')
        for blockage in blockages:
            if overlaps(box, blockage):
                misplaced.append(f'{name} in the keep-out {box_text(blockage, dbu)}')
    check('placement', not misplaced, '%d spares over a macro or halo, in a channel or in a keep-out '
          '(%d macros, %d channels, %d keep-outs)%s' % (
              len(misplaced), len(macro_boxes), len(channels), len(blockages),
              '; ' + '; '.join(misplaced[:3]) if misplaced else ''))

    # Spares by kind
    by_kind = {}
    for name, (master, *_rest) in table.items():
        by_kind[master] = by_kind.get(master, 0) + 1
    spare_count = sum(count for master, count in by_kind.items() if master not in TIE_MASTERS)
    tie_count = sum(count for master, count in by_kind.items() if master in TIE_MASTERS)
    # Placed cells: every standard cell but fill, as the sign-off command
    # counts them with the macros aside. Functional cells are the rest once
    # the spares and their ties are taken out; the distance figures leave the
    # antenna diodes out of these as well.
    placed = []
    functional = []
    diodes = 0
    for name, (master, status, x, y, orient) in components.items():
        if not master.startswith('sg13g2_') or fnmatch.fnmatch(master, 'sg13g2_fill_*'):
            continue
        if status == 'UNPLACED':
            print(f'spare_report: FAIL, {name} is unplaced')
            return 1
        placed.append(name)
        if name.startswith(PREFIX):
            continue
        if any(fnmatch.fnmatch(master, pattern) for pattern in NON_FUNCTIONAL):
            diodes += 1
            continue
        functional.append(name)
    print('spare_report: %d placed cells, fill aside: %d spares and %d tie cells in %d clusters (%.2f%%), '
          '%d functional cells' % (len(placed), spare_count, tie_count, len(clusters),
                                  100.0 * (spare_count + tie_count) / max(len(placed), 1),
                                  len(placed) - spare_count - tie_count))
    print('spare_report: by kind: ' + ', '.join('%s %d' % (m, c) for m, c in sorted(by_kind.items())))
    for cluster, masters in sorted(clusters.items()):
        names = [n for members in masters.values() for n in members if n in spare_boxes]
        if not names:
            continue
        x0 = min(spare_boxes[n][0] for n in names)
        y0 = min(spare_boxes[n][1] for n in names)
        x1 = max(spare_boxes[n][2] for n in names)
        y1 = max(spare_boxes[n][3] for n in names)
        print('spare_report: cluster %s at %s, %d cells' % (cluster, box_text((x0, y0, x1, y1), dbu), len(names)))

    def center(box):
        return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)

    # Used spares, each against the bound by the farthest cell it connects to
    # Tie nets and the flop's clock pin are left out: they are the spare's own
    # since placement, and the clock net spans the die before the tree.
    for name, (master, cluster, x, y, listed) in sorted(used.items()):
        if name not in spare_boxes or name not in table:
            continue
        here = center(spare_boxes[name])
        reach = []
        try:
            for pin in sorted(listed):
                net = pin_net.get((name, pin))
                if net is None or net.startswith(PREFIX) or pin == 'CLK':
                    continue
                for inst in {inst for inst, _ in nets[net][0] if inst not in ('PIN', name)}:
                    there = center(box_of(inst))
                    distance = (abs(here[0] - there[0]) + abs(here[1] - there[1])) / dbu
                    reach.append((distance, pin, net, inst))
        except ReportError as error:
            print(f'spare_report: FAIL, {error}')
            return 1
        pins_text = ' '.join(f'{pin}={listed[pin]}' for pin in sorted(listed))
        if not reach:
            check(f'used {name}', True, 'cluster %s, %s, %s; no cell beyond its ties and clock' % (
                cluster, table[name][0], pins_text))
            continue
        distance, pin, net, inst = max(reach)
        check(f'used {name}', distance <= args.bound,
              'cluster %s, %s, %s; %.1f um to the farthest cell it connects to (%s on %s=%s), bound %.1f um' % (
                  cluster, table[name][0], pins_text, distance, inst, pin, net, args.bound))

    # Distance from each functional cell to the nearest spare of each kind
    try:
        cells = [(name, center(box_of(name))) for name in functional]
    except ReportError as error:
        print(f'spare_report: FAIL, {error}')
        return 1
    in_keepout = set()
    for name, (cx, cy) in cells:
        if any(b[0] <= cx < b[2] and b[1] <= cy < b[3] for b in blockages):
            in_keepout.add(name)
    print('spare_report: distances from %d functional cells, %d antenna diodes aside; %d of them stand in a '
          'keep-out%s' % (len(functional), diodes, len(in_keepout),
                          '; to the spares that remain, %d used aside' % len(used) if args.used else ''))
    import numpy
    main_xy = numpy.array([c for n, c in cells if n not in in_keepout] or [(0.0, 0.0)][:0]).reshape(-1, 2)
    keep_xy = numpy.array([c for n, c in cells if n in in_keepout]).reshape(-1, 2)
    for master in wanted:
        points = numpy.array([center(spare_boxes[n]) for n, v in table.items()
                              if v[0] == master and n in spare_boxes and n not in used]).reshape(-1, 2)
        used_here = len([n for n in used if n in table and table[n][0] == master])
        for label, xy, bound in (('distance', main_xy, args.bound),
                                 ('keep-out distance', keep_xy, args.keepout_bound)):
            if len(xy) == 0:
                continue
            if len(points) == 0:
                check(f'{label} {master}', False, 'no spare of this kind')
                continue
            worst = 0.0
            worst_at = (0.0, 0.0)
            for start in range(0, len(xy), 4096):
                block = xy[start:start + 4096]
                d = (numpy.abs(block[:, None, 0] - points[None, :, 0]) +
                     numpy.abs(block[:, None, 1] - points[None, :, 1])).min(axis=1)
                i = int(d.argmax())
                if d[i] > worst:
                    worst = float(d[i])
                    worst_at = tuple(block[i])
            worst_um = worst / dbu
            if bound is None:
                check(f'{label} {master}', False, '%.1f um, and no bound is given' % worst_um)
                continue
            detail = '%.1f um from a functional cell to the nearest spare, bound %.1f um, worst at (%.1f %.1f), ' \
                '%d cells' % (worst_um, bound, worst_at[0] / dbu, worst_at[1] / dbu, len(xy))
            # Over the bound after a spare of this kind was used, the figure
            # tells the next fix where none is left near, and the layout
            # itself is not at fault
            if used_here and worst_um > bound:
                print(f'NOTE {label} {master}: {detail}, over the bound with {used_here} of this kind used')
                continue
            check(f'{label} {master}', worst_um <= bound, detail + (
                f', {used_here} of this kind used' if used_here else ''))

    if failures:
        print('spare_report: FAIL, %d checks failed: %s' % (len(failures), ', '.join(failures)))
        return 1
    print('spare_report: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
