#!/usr/bin/env python3
# DEF comparison on a test ECO and on planted faults

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import eco_test_def  # noqa: E402

LAYERS = 'Metal1 Via1 Metal2 Via2 Metal3'


def compare(start, eco, lef):
    result = subprocess.run([sys.executable, os.path.join(HERE, 'def_compare.py'), start, eco, '--lef'] + lef
                            + ['--layers', LAYERS], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description='DEF comparison on a test ECO and on planted faults')
    parser.add_argument('work')
    parser.add_argument('--def', dest='def_path', required=True, help='routed partition to start from')
    parser.add_argument('--table', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='technology, cell and macro LEFs')
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Test ECO, which must pass
    eco_def = os.path.join(args.work, 'eco.def')
    eco_test_def.build(args.def_path, args.table, args.lef, eco_def, os.path.join(args.work, 'eco_used.txt'))
    text = open(eco_def).read()
    cases = []

    def plant(name, check, pattern, replace):
        planted, count = re.subn(pattern, replace, text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f'def_compare_demo: FAIL, {name} could not be planted')
        path = os.path.join(args.work, name + '.def')
        open(path, 'w').write(planted)
        cases.append((name, check, path))

    # A Metal4 jog with its Via3 on a net of the ECO
    plant('metal4', 'layers', r'^(\s*- %s\n(?:.*\n)*?\s*\+ ROUTED Metal1 \( (\d+) (\d+) \) Via1_YY)' %
          eco_test_def.NET_STAGE,
          lambda m: '%s\n      NEW Metal3 ( %s %s ) Via3_XY\n      NEW Metal4 ( %s %s ) ( %d * )' % (
              m.group(1), m.group(2), m.group(3), m.group(2), m.group(3), int(m.group(2)) + 2400))

    # A cell moved by one site
    plant('moved', 'components moved', r'^(\s*- (?!FILLER|spare_)\S+ sg13g2_\S+ .*\+ PLACED \( )(\d+)',
          lambda m: '%s%d' % (m.group(1), int(m.group(2)) + 480))

    # A stripe of the supply grid shortened
    plant('special', 'special nets', r'^(\s*\+ ROUTED Metal5 \d+ \+ SHAPE STRIPE \( \d+ \d+ \) \( )(\d+)',
          lambda m: '%s%d' % (m.group(1), int(m.group(2)) - 480))

    # Wiring that cannot be read
    plant('unread', 'cannot read', r'^(\s*- %s\n(?:.*\n)*?\s*\+ ROUTED Metal1 \( \d+ \d+ \)) Via1_YY' %
          eco_test_def.NET_INVERTER, r'\1 STYLE 1 Via1_YY')

    # Four comparisons at a time, each on one thread
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        runs = [pool.submit(compare, args.def_path, path, args.lef) for path in [eco_def] + [c[2] for c in cases]]
        results = [run.result() for run in runs]

    failed = 0
    status, output = results[0]
    clean = status == 0 and 'def_compare: PASS' in output
    print('def_compare_demo: %s test ECO, exit %d, %s' % (
        'PASS' if clean else 'FAIL', status, next((l for l in output.splitlines() if 'masks changed' in l), '')))
    if not clean:
        print(output)
        failed += 1
    for (name, check, path), (status, output) in zip(cases, results[1:]):
        wanted = 'FAIL, cannot read' in output if check == 'cannot read' else f'FAIL {check}:' in output
        caught = status == 1 and wanted
        lines = [line for line in output.splitlines() if 'FAIL' in line]
        print('def_compare_demo: %s %s, exit %d, %s' % (
            'PASS' if caught else 'FAIL', name, status, lines[0] if lines else 'no FAIL line'))
        if not caught:
            failed += 1
    if failed:
        print('def_compare_demo: FAIL, %d outcomes not as planted' % failed)
        return 1
    print('def_compare_demo: PASS, the test ECO passes and all %d planted faults fail' % len(cases))
    return 0


if __name__ == '__main__':
    sys.exit(main())
