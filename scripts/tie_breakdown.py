#!/usr/bin/env python3
"""Tie cells by the class of pin they hold."""

import argparse
import collections
import math
import re

from netlist_graph import (FANOUT_LIMIT, PORT, Netlist, TableError, add_common_arguments, check_sum, heading,
                           level_argument, read_kinds, run, table, write_tables)

TOOL = "tie_breakdown"
CLASSES = ("flop reset pins", "SRAM test pins and masks", "SRAM A_DLY", "SRAM other pins", "partition pins",
           "port constants", "logic constants", "spares' own ties", "unloaded")
SPARE = "spare_"


def pin_class(netlist, inst, pin):
    if inst is PORT:
        return "port constants"
    if netlist.is_register(inst) and pin in ("RESET_B", "SET_B"):
        return "flop reset pins"
    if netlist.is_sram(inst):
        if pin == "A_DLY":
            return "SRAM A_DLY"
        if re.match(r"^A_(BIST_|BM\b|BM\[)", pin):
            return "SRAM test pins and masks"
        return "SRAM other pins"
    if netlist.is_partition(inst):
        return "partition pins"
    return "logic constants"


def level_tables(name, netlist, counts):
    ties = sorted(inst for inst in netlist.insts if netlist.kind(inst) == "tie")
    rows = collections.defaultdict(lambda: collections.Counter())
    mixed = 0
    for inst in ties:
        polarity = "high" if netlist.insts[inst] == "sg13g2_tiehi" else "low"
        net = netlist.output_net(inst)
        sinks, _ = netlist.sinks(net) if net else ([], [])
        if inst.startswith(SPARE) or (net or "").startswith(SPARE):
            classes = collections.Counter({"spares' own ties": len(sinks)})
        else:
            classes = collections.Counter(pin_class(netlist, sink, pin) for sink, pin in sinks)
        if not classes:
            label = "unloaded"
        else:
            label = classes.most_common(1)[0][0]
            mixed += len(classes) > 1
        rows[label][f"ties {polarity}"] += 1
        for pin_label, count in classes.items():
            rows[pin_label][f"pins {polarity}"] += count

    # Check the sum against the cell count
    labels = [label for label in CLASSES if label in rows]
    total = sum(rows[label]["ties high"] + rows[label]["ties low"] for label in labels)
    check_sum(TOOL, name, "tie", total, counts)
    if total != len(ties):
        raise TableError(f"{name}: {total} tie cells in the rows, {len(ties)} in the dump")

    table_rows = []
    for label in labels:
        row = rows[label]
        pins = row["pins high"] + row["pins low"]
        cells = row["ties high"] + row["ties low"]
        if label == "spares' own ties":
            floor = cells
        else:
            floor = math.ceil(row["pins high"] / FANOUT_LIMIT) + math.ceil(row["pins low"] / FANOUT_LIMIT)
        per_tie = f"{pins / cells:.2f}" if cells else "-"
        table_rows.append([label, row["pins high"], row["pins low"], row["ties high"], row["ties low"], per_tie,
                           floor, cells - floor])
    sums = [sum(row[column] for row in table_rows) for column in range(1, 5)]
    floors = sum(row[6] for row in table_rows)
    table_rows.append(["total"] + sums + [f"{(sums[0] + sums[1]) / max(1, sums[2] + sums[3]):.2f}", floors,
                                          sums[2] + sums[3] - floors])
    text = [table(["Pin class", "Pins high", "Pins low", "Ties high", "Ties low", "Pins per tie", "Floor",
                   "Above floor"], table_rows),
            f"{mixed} tie cells hold pins of more than one class and are counted under the class of most of "
            f"their pins, while their pins are counted under their own classes."]
    return "\n\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, action="append", type=level_argument,
                        help="NAME=DUMP,KINDS, once for each level")
    add_common_arguments(parser)
    args = parser.parse_args()

    body = [f"Every ``sg13g2_tiehi`` and ``sg13g2_tielo`` is counted under the class of the pins it holds, "
            f"found down its output net through any buffers. Flop reset pins are the RESET_B and SET_B pins "
            f"of flops without a reset, SRAM test pins and masks the A_BIST pins and A_BM, SRAM other pins "
            f"any other SRAM input (such as unused data bits), port constants "
            f"output ports driven by a tie, and logic constants every other cell input. The spares' own ties "
            f"(instance or net named ``{SPARE}``) stay as they are, so their floor is their count. The floor "
            f"of every other class is ceil(pins/{FANOUT_LIMIT}) for each polarity, added up."]
    for name, dump, kinds in args.level:
        print(f"{TOOL}: reading {dump}")
        netlist = Netlist(dump)
        body.append(heading(name, "-"))
        body.append(level_tables(name, netlist, read_kinds(kinds)))
    write_tables(args.out, "Tie cells by pin class", TOOL, args, "\n\n".join(body))


if __name__ == "__main__":
    run(TOOL, main)
