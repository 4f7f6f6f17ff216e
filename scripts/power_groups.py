#!/usr/bin/env python3
# Sign-off power by group

import json
import sys

GROUPS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
PARTITIONS = 4


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_power(path, design):
    """Return the power figures of one level's sign-off report in mW."""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if report.get("top") != design:
        fail(f"{path}: report of {report.get('top')}, expected {design}")
    figures = report.get("figures", {})
    keys = [f"{group}_power_mw" for group in GROUPS] + ["power_mw"]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return {key: float(figures[key]) for key in keys}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_groups.py PART_REPORT_JSON TOP_REPORT_JSON")
    part = read_power(sys.argv[1], "slc_part")
    top = read_power(sys.argv[2], "slc_top")

    # Print each group of both levels
    rule = "  ".join("=" * width for width in (14, 12, 12))
    print("Sign-off power by group (mW)")
    print()
    print(rule)
    print(f"{'Group':<14}  {'slc_part':>12}  {'slc_top':>12}")
    print(rule)
    for group in GROUPS:
        key = f"{group}_power_mw"
        print(f"{group:<14}  {part[key]:>12.4f}  {top[key]:>12.4f}")
    print(f"{'total':<14}  {part['power_mw']:>12.4f}  {top['power_mw']:>12.4f}")
    print(rule)
    print()

    # The top's own power leaves out its partitions
    own = top["power_mw"] - PARTITIONS * part["power_mw"]
    print(f"Own power of slc_top: {own:.4f} mW ({top['power_mw']:.4f} mW less {PARTITIONS} x {part['power_mw']:.4f} mW)")


if __name__ == "__main__":
    main()
