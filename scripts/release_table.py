#!/usr/bin/env python3
"""Before-and-after table of two release builds, level by level.

usage: release_table.py BEFORE_BUILD AFTER_BUILD [LABEL_BEFORE LABEL_AFTER]

Each build folder is the build/ of a release run: it reads the sign-off
reports of slc_part_130, slc_part, slc_top_130 and slc_top, the global
route's last usage line of each level, the flat timing summaries, the spare
reports where they exist, and the wall time of each layout stage. It prints
one reStructuredText table for each level. A figure that a build lacks makes
the script fail, except the spare report of a build from before spares,
which counts no spare.
"""

import json
import os
import re
import sys


def fail(message):
    sys.exit(f'release_table: {message}')


def report(build, config):
    path = os.path.join(build, 'signoff', config, 'report.json')
    if not os.path.exists(path):
        fail(f'no {path}')
    data = json.load(open(path))
    return data.get('verdict'), data.get('figures', {})


def figure(figures, name, config):
    if name not in figures:
        fail(f'{config}: no figure {name}')
    return figures[name]


def overflow(build, level):
    path = os.path.join(build, 'part/reports/grt.txt' if level == 'part' else 'top/logs/5_1_grt.log')
    lines = [line for line in open(path) if line.startswith('Total ')]
    if not lines:
        fail(f'no usage line in {path}')
    words = lines[-1].split()
    # Total, resources, demand, usage, then overflow as H / V / total
    return words[3], words[-1]


def flat(build, grade):
    path = os.path.join(build, 'checks', 'flat_130' if grade == 130 else 'flat', 'summary.txt')
    setup = hold = None
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[2] in ('setup', 'hold'):
            value = float(words[3])
            if words[2] == 'setup':
                setup = value if setup is None else min(setup, value)
            else:
                hold = value if hold is None else min(hold, value)
    if setup is None or hold is None:
        fail(f'no setup or hold in {path}')
    return setup, hold


def spares(build, level):
    path = os.path.join(build, 'checks', f'spares_{level}.txt')
    if not os.path.exists(path):
        return None
    for line in open(path):
        match = re.match(r'spare_report: (\d+) placed cells, fill aside: (\d+) spares and (\d+) tie cells', line)
        if match:
            return tuple(int(value) for value in match.groups())
    fail(f'no count in {path}')


def layout_minutes(build, level):
    folder = os.path.join(build, level, 'logs')
    total = 0.0
    for name in sorted(os.listdir(folder)):
        if not name.endswith('.time') or name.startswith('synth'):
            continue
        text = open(os.path.join(folder, name)).read()
        match = re.search(r'Elapsed \(wall clock\) time.*: (?:(\d+):)?(\d+):([\d.]+)', text)
        if not match:
            fail(f'no wall time in {name}')
        hours, minutes, seconds = match.groups()
        total += int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    return total / 60.0


def column(build, level):
    name = 'slc_part' if level == 'part' else 'slc_top'
    verdict_130, fig_130 = report(build, name + '_130')
    verdict_115, fig_115 = report(build, name)
    placed = figure(fig_130, 'placed_cells', name + '_130')
    counted = spares(build, level)
    spare_cells = 0 if counted is None else counted[1] + counted[2]
    if counted is not None and counted[0] != placed:
        fail(f'{level}: the spare report counts {counted[0]} placed cells, the sign-off report {placed}')
    usage, over = overflow(build, level)
    rows = [
        ('Verdicts, 130 and 115 MHz', f'{verdict_130}, {verdict_115}'),
        ('Placed cells', f'{placed:,}'),
        ('Functional cells', f'{placed - spare_cells:,}'),
        ('Spares and their tie cells', f'{spare_cells:,}'),
        ('Utilization', '%.2f%%' % figure(fig_130, 'utilisation_pct', name)),
        ('Global route usage, overflow', f'{usage}, {over}'),
    ]
    for grade, figures in ((130, fig_130), (115, fig_115)):
        rows.append((f'Setup, hold at {grade} MHz (ns)', '%+.3f, %+.3f' % (
            figure(figures, 'setup_slack_ns', name), figure(figures, 'hold_slack_ns', name))))
    if level == 'top':
        for grade in (130, 115):
            rows.append((f'Flat setup, hold at {grade} MHz (ns)', '%+.3f, %+.3f' % flat(build, grade)))
    for grade, figures in ((130, fig_130), (115, fig_115)):
        rows.append((f'Leakage (uW), power (mW) at {grade} MHz', '%.2f, %.2f' % (
            1000.0 * figure(figures, 'leakage_power_mw', name), figure(figures, 'power_mw', name))))
    if level == 'top':
        # The top's own power: the whole less its four partitions
        for grade, figures in ((130, fig_130), (115, fig_115)):
            part = report(build, 'slc_part' + ('_130' if grade == 130 else ''))[1]
            rows.append((f'Own power at {grade} MHz (mW)', '%.2f' % (
                figure(figures, 'power_mw', name) - 4 * figure(part, 'power_mw', 'slc_part'))))
    rows.append(('IR drop at 130 MHz', '%.3f%% (%.2f mV)' % (
        figure(fig_130, 'ir_drop_pct', name), figure(fig_130, 'ir_drop_mv', name))))
    rows.append(('DRC violations', '%d' % figure(fig_130, 'drc_violations', name)))
    rows.append(('Layout run time, synthesis aside', '%.1f min' % layout_minutes(build, level)))
    return rows


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    before, after = sys.argv[1:3]
    labels = sys.argv[3:5] if len(sys.argv) == 5 else ['Before', 'After']
    for level in ('part', 'top'):
        old = column(before, level)
        new = column(after, level)
        width = [max(len(r[0]) for r in old), max(len(labels[0]), max(len(r[1]) for r in old)),
                 max(len(labels[1]), max(len(r[1]) for r in new))]
        rule = '  '.join('=' * w for w in width)
        print(f'``slc_{level}``\n')
        print(rule)
        print('  '.join(text.ljust(w) for text, w in zip(['Figure'] + labels, width)).rstrip())
        print(rule)
        for (label, a), (_, b) in zip(old, new):
            print('  '.join(text.ljust(w) for text, w in zip([label, a, b], width)).rstrip())
        print(rule)
        print()


if __name__ == '__main__':
    main()
