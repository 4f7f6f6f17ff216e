#!/usr/bin/env python3
"""Sign-off configuration of an ECO'd level, with its frozen table."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('config', help='release configuration of the level')
    parser.add_argument('out', help='configuration to write')
    parser.add_argument('--start', required=True, help="the level's frozen final DEF")
    parser.add_argument('--removed', required=True, help='cells that the ECO removed, one a line')
    parser.add_argument('--edits', required=True, help="the ECO's edit list, which names the new flops")
    parser.add_argument('--added', action='append', default=[],
                        help='other new clock cells, as names with * wildcards')
    parser.add_argument('--path', action='append', default=[],
                        help='OLD=NEW, a path of the release configuration to replace')
    args = parser.parse_args()

    # Point the files at the ECO's products
    text = open(args.config).read()
    for entry in args.path:
        old, new = entry.split('=', 1)
        if f'"{old}"' not in text:
            sys.exit(f'eco_signoff_config: {old} is not in {args.config}')
        text = text.replace(f'"{old}"', f'"{new}"')

    # Add the frozen table before the power table, or at the end
    edits = open(args.edits).read()
    flops = re.search(r'set eco_flops \{(.*?)\n\}', edits, flags=re.S).group(1)
    added = [name.replace('\\', '') for name in re.findall(r'\{\{([^{}]+)\} \{[^{}]+\}\}', flops)]
    added += args.added
    removed = [line.strip() for line in open(args.removed) if line.strip()]
    names = added + removed
    table = ['[frozen]', f'start = "{args.start}"',
             'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]', 'except = [']
    table += [f'    "{name}",' for name in names]
    table += [']', 'reason = "release 1.2 ECO: the new flops, their clock leaf buffers and the swept cone cells"',
              '']
    block = '\n'.join(table) + '\n'
    match = re.search(r'^# The chip may feed', text, flags=re.M)
    if match:
        text = text[:match.start()] + block + text[match.start():]
    else:
        text = text.rstrip('\n') + '\n\n' + block
    open(args.out, 'w').write(text)
    print(f'eco_signoff_config: {args.out} with {len(added)} added and {len(removed)} removed names')


if __name__ == '__main__':
    sys.exit(main())
