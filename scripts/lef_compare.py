#!/usr/bin/env python3
# Two abstracts compared pin by pin

import re
import sys


def blocks(path):
    text = open(path).read()
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.S | re.M)
    return pins, rest


def main():
    if len(sys.argv) != 3:
        print("usage: lef_compare.py WRITTEN.lef FROZEN.lef")
        sys.exit(2)
    written, written_rest = blocks(sys.argv[1])
    frozen, frozen_rest = blocks(sys.argv[2])
    if not frozen:
        print(f"lef_compare: FAIL, no pins read from {sys.argv[2]}")
        sys.exit(1)
    findings = []
    if sorted(name for name, _ in written) != sorted(name for name, _ in frozen):
        findings.append("the pin names differ")
    frozen_pins = dict(frozen)
    findings += [f"pin {name} differs" for name, body in written if frozen_pins.get(name, body) != body]
    if written_rest != frozen_rest:
        findings.append("the text outside the pins differs")
    for finding in findings[:10]:
        print(f"lef_compare: {finding}")
    if findings:
        print(f"lef_compare: FAIL, {len(findings)} findings")
        sys.exit(1)
    order = "in the same order" if [n for n, _ in written] == [n for n, _ in frozen] else "in another order"
    print(f"lef_compare: PASS, {len(frozen)} pins and the rest equal, {order}")


if __name__ == "__main__":
    main()
