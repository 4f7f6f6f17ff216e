#!/usr/bin/env python3
"""Mark the spare clusters on a layout picture that spans the die.

usage: spare_picture.py IN.png OUT.png DEF TABLE LEF...
The picture comes from flow/common/spare_picture.tcl, which renders the die
area exactly. Each cluster of the table (flow/common/spares.tcl) gets a
frame, grown so that it shows at the picture's scale: a white line on a
black one, which stands out on any layer's colour.
"""

import re
import subprocess
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from spare_report import read_lef_sizes, read_table  # noqa: E402


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    image_in, image_out, def_path, table_path = sys.argv[1:5]
    sizes, _ = read_lef_sizes(sys.argv[5:])
    text = open(def_path).read()
    dbu = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    die = re.search(r'^DIEAREA (.*?);', text, re.M).group(1)
    points = [(int(x), int(y)) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', die)]
    x0 = min(p[0] for p in points)
    y0 = min(p[1] for p in points)
    x1 = max(p[0] for p in points)
    y1 = max(p[1] for p in points)
    size = subprocess.run(['magick', 'identify', '-format', '%w %h', image_in], capture_output=True,
                          text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)
    table, _ = read_table(table_path)
    clusters = {}
    for name, (master, cluster, x, y, orient) in table.items():
        w, h = sizes[master]
        box = (x, y, x + round(w * dbu), y + round(h * dbu))
        old = clusters.get(cluster, box)
        clusters[cluster] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    grow = 6
    draw = []
    for cluster, (bx0, by0, bx1, by1) in sorted(clusters.items()):
        px0 = (bx0 - x0) * scale_x - grow
        px1 = (bx1 - x0) * scale_x + grow
        py0 = (y1 - by1) * scale_y - grow
        py1 = (y1 - by0) * scale_y + grow
        draw.append('rectangle %.0f,%.0f %.0f,%.0f' % (px0, py0, px1, py1))
    command = ['magick', image_in, '-fill', 'none', '-stroke', 'black', '-strokewidth', '7']
    for shape in draw:
        command += ['-draw', shape]
    command += ['-stroke', 'white', '-strokewidth', '3']
    for shape in draw:
        command += ['-draw', shape]
    subprocess.run(command + [image_out], check=True)
    print('spare_picture: %d clusters marked in %s' % (len(clusters), image_out))


if __name__ == '__main__':
    main()
