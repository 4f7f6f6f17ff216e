#!/usr/bin/env python3
"""The spare report, seen to fail on each kind of bad input.

Runs scripts/spare_report.py on the given DEF, table and chain file as they
are, where it must pass, and then on copies with one fault planted in each,
where it must fail on the named check. Any other outcome fails the demo.

A test ECO built from the same DEF (scripts/eco_test_def.py) wires a spare
inverter and flop into the logic. With its used table the report must pass on
it, and fail with a used spare left out of the table and with a table entry
that the layout does not carry.

usage: spare_report_demo.py WORK -- REPORT_ARGUMENTS
REPORT_ARGUMENTS are those of spare_report.py, with --def, --table, --chains
and --lef among them.
"""

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import eco_test_def  # noqa: E402


def argument(args, name):
    index = args.index(name)
    return args[index + 1]


def arguments(args, name):
    index = args.index(name) + 1
    values = []
    while index < len(args) and not args[index].startswith('--'):
        values.append(args[index])
        index += 1
    return values


def replaced(args, name, value):
    args = list(args)
    args[args.index(name) + 1] = value
    return args


def run(args):
    result = subprocess.run([sys.executable, os.path.join(HERE, 'spare_report.py')] + args,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def component_pattern(name):
    return re.compile(r'^\s*- %s \S+ .*?;\n' % re.escape(name), re.M | re.S)


def main():
    if '--' not in sys.argv:
        sys.exit(__doc__)
    work = sys.argv[1]
    args = sys.argv[sys.argv.index('--') + 1:]
    os.makedirs(work, exist_ok=True)
    def_text = open(argument(args, '--def')).read()
    table_lines = open(argument(args, '--table')).read().splitlines(keepends=True)
    chain_lines = open(argument(args, '--chains')).read().splitlines(keepends=True)
    rows = [line.split() for line in table_lines if line.strip() and not line.startswith('#')]
    by_master = {}
    for row in rows:
        by_master.setdefault(row[1], []).append(row)
    gate = by_master['sg13g2_nand2_1'][0]
    flop = by_master['sg13g2_sdfrbpq_1'][0]
    dbu = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', def_text, re.M).group(1))

    def write(name, text=None, table=None, chains=None):
        planted = list(args)
        if text is not None:
            path = os.path.join(work, name + '.def')
            open(path, 'w').write(text)
            planted = replaced(planted, '--def', path)
        if table is not None:
            path = os.path.join(work, name + '_spares.txt')
            open(path, 'w').write(''.join(table))
            planted = replaced(planted, '--table', path)
        if chains is not None:
            path = os.path.join(work, name + '_chains.txt')
            open(path, 'w').write(''.join(chains))
            planted = replaced(planted, '--chains', path)
        return planted

    cases = []

    # A spare missing from the layout
    text, count = component_pattern(gate[0]).subn('', def_text, count=1)
    assert count == 1, 'spare not found in the DEF'
    text = re.sub(r'^(COMPONENTS )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) - 1), text, flags=re.M)
    cases.append(('missing', 'present', write('missing', text=text)))

    # A spare moved by one site
    def shift(match):
        return '%s( %d %s )' % (match.group(1), int(match.group(2)) + round(0.48 * dbu), match.group(3))
    pattern = re.compile(r'(^\s*- %s \S+\s+\+\s+\w+\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)' % re.escape(gate[0]), re.M)
    text, count = pattern.subn(shift, def_text, count=1)
    assert count == 1
    cases.append(('moved', 'not moved', write('moved', text=text)))

    # A spare resized
    pattern = re.compile(r'(^\s*- %s )sg13g2_nand2_1' % re.escape(gate[0]), re.M)
    text, count = pattern.subn(r'\1sg13g2_nand2_2', def_text, count=1)
    assert count == 1
    cases.append(('resized', 'not resized', write('resized', text=text)))

    # A spare's output joined to a functional net
    nets = re.search(r'^NETS \d+ ;\n', def_text, re.M)
    net = re.compile(r'^(\s*- (?!spare_)\S+)', re.M).search(def_text, nets.end())
    text = def_text[:net.end()] + ' ( %s Y )' % gate[0] + def_text[net.end():]
    cases.append(('connected', 'connections', write('connected', text=text)))

    # A spare flop stitched into a scan chain
    chains = list(chain_lines)
    first = next(i for i, line in enumerate(chains) if line.strip() and not line.startswith('chain '))
    chains.insert(first + 1, flop[0] + '\n')
    cases.append(('chained', 'scan chains', write('chained', chains=chains)))

    # A whole cluster left out of the table and the layout, which leaves its
    # tile's cells beyond the bound
    cluster = gate[2]
    members = [row[0] for row in rows if row[2] == cluster]
    text = def_text
    for member in members:
        text = component_pattern(member).sub('', text, count=1)
    table = [line for line in table_lines if line.startswith('#') or line.split()[2] != cluster]
    cases.append(('cluster_removed', 'distance sg13g2_nand2_1', write('cluster_removed', text=text, table=table)))

    # A spare put over a macro, with the table moved to match
    macro = re.search(r'^\s*- (\S+) (RM_IHPSG13_\S+|slc_part)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', def_text, re.M)
    mx, my = int(macro.group(3)), int(macro.group(4))
    pattern = re.compile(r'(^\s*- %s \S+\s+\+\s+\w+\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)' % re.escape(gate[0]), re.M)
    text, count = pattern.subn(lambda m: '%s( %d %d )' % (m.group(1), mx, my), def_text, count=1)
    table = [line if line.split()[:1] != [gate[0]] else
             ' '.join(gate[:3] + [str(mx), str(my), gate[5]]) + '\n' for line in table_lines]
    cases.append(('over_macro', 'placement', write('over_macro', text=text, table=table)))

    # A table line that cannot be read
    table = list(table_lines) + ['spare_unreadable\n']
    cases.append(('unread_line', 'cannot read', write('unread_line', table=table)))

    # A test ECO with its used table, which must pass
    eco_def = os.path.join(work, 'eco.def')
    eco_used = os.path.join(work, 'eco_used.txt')
    eco = eco_test_def.build(argument(args, '--def'), argument(args, '--table'), arguments(args, '--lef'),
                             eco_def, eco_used)
    eco_args = replaced(args, '--def', eco_def) + ['--used', eco_used]
    used_lines = open(eco_used).read().splitlines(keepends=True)

    def with_used(name, lines):
        path = os.path.join(work, name + '_used.txt')
        open(path, 'w').write(''.join(lines))
        return replaced(eco_args, '--used', path)

    # A used spare left out of the table
    lines = [line for line in used_lines if line.split()[:1] != [eco['flop']]]
    cases.append(('used_unlisted', 'used listed', with_used('used_unlisted', lines)))

    # A table entry that the layout does not carry: the cluster's NAND2 on
    # the inverter's net, which it never left its ties for
    nand = eco['members']['sg13g2_nand2_1']
    master, cluster, x, y, _ = eco['table'][nand]
    lines = list(used_lines) + ['%s %s %s %d %d A=%s B=%s Y=eco_test_extra\n' % (
        nand, master, cluster, x, y, eco['source'], eco['source'])]
    cases.append(('used_not_carried', 'used connections', with_used('used_not_carried', lines)))

    # A used table line that cannot be read
    lines = list(used_lines) + ['%s %s A\n' % (nand, master)]
    cases.append(('used_unread', 'cannot read', with_used('used_unread', lines)))

    failed = 0
    status, output = run(args)
    clean = status == 0 and 'spare_report: PASS' in output
    print('spare_report_demo: %s clean input, exit %d' % ('PASS' if clean else 'FAIL', status))
    if not clean:
        print(output)
        failed += 1
    status, output = run(eco_args)
    clean = status == 0 and 'spare_report: PASS' in output
    print('spare_report_demo: %s test ECO with its used table, exit %d' % ('PASS' if clean else 'FAIL', status))
    if not clean:
        print(output)
        failed += 1
    for name, check, planted in cases:
        status, output = run(planted)
        wanted = ('FAIL, cannot read' in output) if check == 'cannot read' else ('FAIL %s:' % check in output)
        caught = status == 1 and wanted
        lines = [line for line in output.splitlines() if 'FAIL' in line]
        print('spare_report_demo: %s %s, exit %d, %s' % (
            'PASS' if caught else 'FAIL', name, status, lines[0] if lines else 'no FAIL line'))
        if not caught:
            failed += 1
    if failed:
        print('spare_report_demo: FAIL, %d outcomes not as planted' % failed)
        return 1
    print('spare_report_demo: PASS, the clean input and the test ECO pass and all %d planted faults fail' % len(cases))
    return 0


if __name__ == '__main__':
    sys.exit(main())
