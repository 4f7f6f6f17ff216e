#!/usr/bin/env python3
# Removed cells of the layout ECO as frozen exceptions

import argparse
import re
import sys

BEGIN = "# begin removed cells, written by scripts/eco_except.py from the ECO's list"
END = "# end removed cells"


def fail(message):
    print(f"eco_except: FAIL, {message}")
    sys.exit(1)


# Order names by their text, with numbers by value
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Read the ECO's list, one instance name a line
def read_removed(path):
    try:
        with open(path) as listing:
            lines = [line.strip() for line in listing]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    names = [line.replace("\\", "") for line in lines if line]
    for name in names:
        if '"' in name or " " in name:
            fail(f"{path} holds a name that is not an instance name: {name!r}")
    if len(set(names)) != len(names):
        fail(f"{path} lists a cell twice")
    return sorted(names, key=natural)


# Return the lines between the markers and where they stand
def find_block(lines, config):
    starts = [index for index, line in enumerate(lines) if line.strip() == BEGIN]
    ends = [index for index, line in enumerate(lines) if line.strip() == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{config} needs one pair of marker lines in frozen.except ('{BEGIN}' and '{END}')")
    return starts[0], ends[0]


def main():
    parser = argparse.ArgumentParser(description="List the ECO's removed cells under frozen.except")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
    parser.add_argument("removed")
    parser.add_argument("config")
    args = parser.parse_args()

    names = read_removed(args.removed)
    print(f"eco_except: {len(names)} removed cells in {args.removed}")
    with open(args.config) as config_file:
        lines = config_file.read().split("\n")
    start, end = find_block(lines, args.config)
    indent = re.match(r"\s*", lines[start]).group(0)
    block = [f'{indent}"{name}",' for name in names]

    # Compare the listed cells with the ECO's
    if args.check:
        listed = [re.sub(r'^\s*"(.*)",\s*$', r"\1", line) for line in lines[start + 1:end]]
        missing = sorted(set(names) - set(listed), key=natural)
        extra = sorted(set(listed) - set(names), key=natural)
        if lines[start + 1:end] != block:
            print(f"eco_except: {len(missing)} removed cells not listed, such as {missing[:3]}")
            print(f"eco_except: {len(extra)} listed cells not removed, such as {extra[:3]}")
            fail(f"the removed cells of {args.config} differ from {args.removed}; run make eco-except")
        print(f"eco_except: PASS, {args.config} lists the {len(names)} removed cells")
        return 0

    # Rewrite the block
    lines[start + 1:end] = block
    with open(args.config, "w") as config_file:
        config_file.write("\n".join(lines))
    print(f"eco_except: {args.config} lists {len(names)} removed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
