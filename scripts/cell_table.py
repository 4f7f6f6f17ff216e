#!/usr/bin/env python3
# Placed cells by kind and stage

import json
import sys

KINDS = ["rebuffer", "remap", "hold", "fanout", "tree", "port", "clock", "diode", "tie", "register", "logic", "other"]
FINAL = "6_final"


def fail(message):
    sys.exit(f"cell_table: {message}")


def read_counts(path):
    """Return the counts of each stage from the lines of cell_kinds.tcl."""
    stages = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if words[:1] != ["cell_kinds:"] or len(words) != len(KINDS) + 3:
                fail(f"{path}:{number}: unexpected line: {line.strip()}")
            counts = {}
            for word in words[2:]:
                kind, _, value = word.partition("=")
                if not value.isdigit():
                    fail(f"{path}:{number}: unexpected count: {word}")
                counts[kind] = int(value)
            if list(counts) != KINDS + ["total"]:
                fail(f"{path}:{number}: kinds {' '.join(counts)}")
            if sum(counts[kind] for kind in KINDS) != counts["total"]:
                fail(f"{path}:{number}: kinds do not add up to the total")
            stages[words[1]] = counts
    if not stages:
        fail(f"{path}: no stage")
    return stages


def print_table(design, stages):
    columns = KINDS + ["total"]
    widths = [max(20, *(len(stage) for stage in stages))] + [max(6, len(kind)) for kind in columns]
    rule = "  ".join("=" * width for width in widths)
    print(f"Cells of {design} by kind and stage")
    print()
    print(rule)
    print("  ".join(f"{title:<{width}}" for title, width in zip(["Stage"] + columns, widths)).rstrip())
    print(rule)
    for stage, counts in stages.items():
        cells = [f"{stage:<{widths[0]}}"] + [f"{counts[kind]:>{width},}" for kind, width in zip(columns, widths[1:])]
        print("  ".join(cells))
    print(rule)
    print()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cell_table.py DESIGN COUNTS REPORT_JSON")
    design, counts_path, report_path = sys.argv[1:]
    stages = read_counts(counts_path)
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{report_path}: {error}")
    if report.get("top") != design:
        fail(f"{report_path}: report of {report.get('top')}, expected {design}")
    placed = report.get("figures", {}).get("placed_cells")
    if placed is None:
        fail(f"{report_path}: no placed_cells")

    # The final database must hold what the sign-off counted
    if FINAL not in stages:
        fail(f"no count of {FINAL}")
    total = stages[FINAL]["total"]
    if total != placed:
        fail(f"{design}: {total} cells in {FINAL}, but {placed} placed_cells in the sign-off report")
    print_table(design, stages)
    print(f"cell_table: {design}: {total} cells in {FINAL}, equal to placed_cells", file=sys.stderr)


if __name__ == "__main__":
    main()
