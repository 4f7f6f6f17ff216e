#!/usr/bin/env python3
# Picture of an ECO's region

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_nets  # noqa: E402
from def_compare import unmatched  # noqa: E402
from spare_report import PREFIX, ReportError, read_used  # noqa: E402

ADDED = '#ffd400'
REMOVED = '#00e5ff'
SPARE = '#ff7a00'


# Added and removed shapes, and the spares that the ECO connects
def changes(start_path, eco_path, lef_paths, used_path):
    lef = def_nets.Lef(lef_paths)
    start = def_nets.Def(start_path, lef)
    eco = def_nets.Def(eco_path, lef)
    added, removed, spares = [], [], set()
    for net in eco.nets:
        old = start.by_name.get(net.name)
        old_elements = old.elements if old else []
        added += [shape for element in unmatched(net.elements, old_elements)
                  for shape in eco.element_shapes(net, element)]
        if old:
            removed += [shape for element in unmatched(old_elements, net.elements)
                        for shape in start.element_shapes(old, element)]
        moved = set(net.connections) ^ set(old.connections if old else [])
        spares |= {instance for instance, _ in moved if instance.startswith(PREFIX)}
    for old in start.nets:
        if old.name not in eco.by_name:
            removed += [shape for element in old.elements for shape in start.element_shapes(old, element)]
            spares |= {instance for instance, _ in old.connections if instance.startswith(PREFIX)}
    if used_path:
        spares |= set(read_used(used_path))
    boxes = []
    for name in sorted(spares):
        master, x, y, orient = eco.components[name]
        size = lef.macros[master]['size']
        boxes.append((name, def_nets.place_box((0, 0) + size, (x, y), orient, size)))
    return eco.dbu, added, removed, boxes


def window(args):
    dbu, added, removed, spares = changes(args.start, args.eco, args.lef, args.used)
    if args.window:
        area = [round(float(value) * dbu) for value in args.window.split()]
        if len(area) != 4 or area[0] >= area[2] or area[1] >= area[3]:
            raise SystemExit(f'eco_picture: FAIL, window "{args.window}" is not x0 y0 x1 y1 in microns')
    else:
        boxes = [box for _, box in added + removed] + [box for _, box in spares]
        if not boxes:
            raise SystemExit('eco_picture: FAIL, the two DEFs carry no change to frame')
        margin = round(args.margin * dbu)
        area = [min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
                max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin]
    with open(args.marks, 'w') as marks:
        marks.write('window %d %d %d %d %d\n' % (dbu, *area))
        for kind, shapes in (('added', added), ('removed', removed)):
            for layer, box in shapes:
                marks.write('%s %s %d %d %d %d\n' % (kind, layer, *box))
        for name, box in spares:
            marks.write('spare %s %d %d %d %d\n' % (name, *box))
    print('eco_picture: %d shapes added, %d removed, %d spares, window %s um' % (
        len(added), len(removed), len(spares), ' '.join('%.3f' % (v / dbu) for v in area)))
    with open(args.marks + '.area', 'w') as area_file:
        area_file.write(' '.join('%.3f' % (v / dbu) for v in area) + '\n')


def mark(args):
    rows = [line.split() for line in open(args.marks) if line.strip()]
    dbu, x0, y0, x1, y1 = (int(value) for value in rows[0][1:])
    size = subprocess.run(['magick', 'identify', '-format', '%w %h', args.image], capture_output=True, text=True,
                          check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale = width / (x1 - x0)
    if abs(height - (y1 - y0) * scale) > 2:
        raise SystemExit(f'eco_picture: FAIL, {args.image} is {width} x {height}, not the window\'s shape')

    def pixels(box, least=0.0):
        left, top = (box[0] - x0) * scale, (y1 - box[3]) * scale
        right, bottom = (box[2] - x0) * scale, (y1 - box[1]) * scale
        grow_x = max(0.0, least - (right - left)) / 2
        grow_y = max(0.0, least - (bottom - top)) / 2
        return left - grow_x, top - grow_y, right + grow_x, bottom + grow_y

    # Fade the layout, then draw removed wiring as outlines, added wiring filled, used spares framed
    # A wire is a pixel wide or less over a whole region, so each mark is
    # drawn at least three pixels wide.
    command = ['magick', args.image, '-fill', 'white', '-colorize', '55%',
               '-fill', 'none', '-stroke', REMOVED, '-strokewidth', '2']
    for row in rows:
        if row[0] == 'removed':
            command += ['-draw', 'rectangle %.1f,%.1f %.1f,%.1f' % pixels([int(v) for v in row[2:6]], 3)]
    command += ['-fill', ADDED, '-stroke', 'none']
    for row in rows:
        if row[0] == 'added':
            command += ['-draw', 'rectangle %.1f,%.1f %.1f,%.1f' % pixels([int(v) for v in row[2:6]], 3)]
    command += ['-fill', 'none', '-stroke', SPARE, '-strokewidth', '4']
    spares = [row for row in rows if row[0] == 'spare']
    for row in spares:
        command += ['-draw', 'rectangle %.1f,%.1f %.1f,%.1f' % pixels([int(v) for v in row[2:6]])]
    command += ['-font', 'DejaVu-Sans', '-pointsize', '15', '-stroke', 'none', '-fill', SPARE,
                '-undercolor', '#000000a0']
    # One label for each cluster, naming the kinds used there
    clusters = {}
    for row in spares:
        cluster, kind = row[1].split('_')[1][1:], '_'.join(row[1].split('_')[2:-1])
        box = pixels([int(v) for v in row[2:6]])
        entry = clusters.setdefault(cluster, [box[0], box[1], []])
        entry[0], entry[1] = min(entry[0], box[0]), min(entry[1], box[1])
        entry[2].append(kind)
    for cluster, (left, top, kinds) in sorted(clusters.items()):
        text = 'cluster %s: %s' % (cluster, ', '.join(sorted(kinds)))
        command += ['-draw', "text %.1f,%.1f '%s'" % (min(left + 2, width - 9 * len(text)), max(top - 6, 16), text)]

    # Legend band below the picture
    band = 56
    command += ['-undercolor', 'none', '-background', 'white', '-gravity', 'north', '-extent',
                f'{width}x{height + band}', '-gravity', 'northwest', '-strokewidth', '1']
    keys = [(ADDED, 'black', 'added wiring'), ('none', REMOVED, 'removed wiring'), ('none', SPARE, 'used spare')]
    for index, (fill, stroke, text) in enumerate(keys):
        left = 12 + index * 200
        command += ['-fill', fill, '-stroke', stroke, '-strokewidth', '3' if fill == 'none' else '1',
                    '-draw', 'rectangle %d,%d %d,%d' % (left, height + 14, left + 30, height + 34),
                    '-fill', 'black', '-stroke', 'none', '-draw', "text %d,%d '%s'" % (left + 40, height + 15, text)]
    command += ['-fill', 'black', '-draw', "text %d,%d '(%.2f %.2f) to (%.2f %.2f) um'" % (
        12 + len(keys) * 200, height + 15, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)]
    subprocess.run(command + [args.out], check=True)
    print('eco_picture: %s with %d added and %d removed shapes and %d used spares marked' % (
        args.out, len([r for r in rows if r[0] == 'added']), len([r for r in rows if r[0] == 'removed']),
        len(spares)))


def main():
    parser = argparse.ArgumentParser(description='Picture of the region that an ECO changed')
    steps = parser.add_subparsers(dest='step', required=True)
    first = steps.add_parser('window', help='the changes and the window round them, as a marks file')
    first.add_argument('start')
    first.add_argument('eco')
    first.add_argument('marks')
    first.add_argument('--lef', nargs='+', required=True)
    first.add_argument('--used', default=None, help='table of used spares, to mark them all')
    first.add_argument('--window', default=None, help='x0 y0 x1 y1 in microns, in place of the computed one')
    first.add_argument('--margin', type=float, default=4.0, help='microns round the changes')
    second = steps.add_parser('mark', help='the marks drawn on the rendered window')
    second.add_argument('image')
    second.add_argument('marks')
    second.add_argument('out')
    args = parser.parse_args()
    try:
        if args.step == 'window':
            window(args)
        else:
            mark(args)
    except (OSError, KeyError, ValueError, def_nets.DefError, ReportError, subprocess.CalledProcessError) as error:
        print(f'eco_picture: FAIL, {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
