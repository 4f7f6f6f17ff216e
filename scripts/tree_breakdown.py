#!/usr/bin/env python3
"""Fanout, slew, capacitance and port buffer trees by driver net."""

import argparse
import collections

from netlist_graph import (FANOUT_LIMIT, NET_CLASSES, Netlist, TableError, add_common_arguments, check_sum,
                           driver_group, heading, level_argument, net_class, read_kinds, run, table, tree_floor, write_tables)

TOOL = "tree_breakdown"
LIMITS = (("fanout", "max fanout"), ("load_slew", "slew"), ("max_cap", "capacitance"), ("input", "input port"),
          ("output", "output port"))
LARGEST = 12


def limit(inst):
    for prefix, name in LIMITS:
        if inst.startswith(prefix) and inst[len(prefix):].isdigit():
            return name
    raise TableError(f"no limit in the name {inst}")


def level_tables(name, netlist, counts):
    cells = sorted(inst for inst in netlist.insts if netlist.kind(inst) in ("fanout", "port"))

    # Group the tree cells by the net of their root driver
    trees = collections.defaultdict(list)
    roots = {}
    for inst in cells:
        net = netlist.input_net(inst)
        if net is None:
            raise TableError(f"{name}: tree cell {inst} has no single input")
        driver, root_net = netlist.root(net)
        trees[root_net].append(inst)
        roots[root_net] = driver

    # Size and class of each tree
    rows = collections.defaultdict(lambda: collections.Counter())
    largest = []
    limits = collections.Counter()
    others = collections.defaultdict(lambda: collections.Counter())
    for root_net, members in trees.items():
        driver = roots[root_net]
        sinks, buffers = netlist.sinks(root_net)
        crossed = set(buffers)
        strays = [inst for inst in members if inst not in crossed]
        if strays:
            raise TableError(f"{name}: tree cell {strays[0]} is not reached from its root net {root_net}")
        label = net_class(netlist, driver, root_net, sinks)
        floor = tree_floor(len(sinks))
        row = rows[label]
        row["trees"] += 1
        row["sinks"] += len(sinks)
        row["cells"] += len(members)
        row["others"] += len(crossed) - len(members)
        row["floor"] += floor
        for inst in members:
            limits[label, limit(inst)] += 1
        if label == "other":
            group = others[driver_group(netlist, driver)]
            group["trees"] += 1
            group["sinks"] += len(sinks)
            group["cells"] += len(members)
            group["buffers"] += len(crossed)
            group["floor"] += floor
        largest.append((len(members), root_net, netlist.driver_name(driver), label, len(sinks), floor,
                        ", ".join(sorted({limit(inst) for inst in members}))))

    # Check the sum against the cell count
    labels = [label for label in NET_CLASSES if label in rows]
    total = sum(rows[label]["cells"] for label in labels)
    check_sum(TOOL, name, "fanout+port", total, {"fanout+port": counts["fanout"] + counts["port"]})
    if total != len(cells):
        raise TableError(f"{name}: {total} tree cells in the rows, {len(cells)} in the dump")

    class_rows = []
    for label in labels:
        row = rows[label]
        class_rows.append([label, row["trees"], row["sinks"], row["cells"], row["others"], row["floor"],
                           row["cells"] + row["others"] - row["floor"]])
    class_rows.append(["total"] + [sum(row[column] for row in class_rows) for column in range(1, 7)])
    limit_names = [limit_name for _, limit_name in LIMITS]
    limit_rows = []
    for label in labels:
        limit_rows.append([label] + [limits[label, limit_name] for limit_name in limit_names] + [rows[label]["cells"]])
    limit_rows.append(["total"] + [sum(row[column] for row in limit_rows) for column in range(1, len(limit_names) + 2)])
    if limit_rows[-1][-1] != total:
        raise TableError(f"{name}: the limit rows add up to {limit_rows[-1][-1]}, not {total}")

    other_rows = []
    for group in sorted(others, key=lambda group: (-others[group]["cells"], group)):
        entry = others[group]
        other_rows.append([group, entry["trees"], entry["sinks"], entry["cells"], entry["buffers"] - entry["cells"],
                           entry["floor"], entry["buffers"] - entry["floor"]])
    if other_rows:
        other_rows.append(["total"] + [sum(row[column] for row in other_rows) for column in range(1, 7)])
        if other_rows[-1][3] != rows["other"]["cells"]:
            raise TableError(f"{name}: the other trees' rows do not add up to the class")

    largest.sort(key=lambda entry: (-entry[0], entry[1]))
    largest_rows = [[f"``{entry[2]}``", entry[3], entry[4], entry[0], entry[5], entry[6]] for entry in largest[:LARGEST]]

    text = [f"{total:,} tree cells ({counts['fanout']:,} fanout, slew and capacitance buffers and "
            f"{counts['port']:,} port buffers) on {len(trees):,} root nets.",
            table(["Net class", "Trees", "Sinks", "Tree cells", "Other buffers", "Floor", "Above floor"],
                  class_rows),
            "The class other by its root driver, registers by the unit in their names:",
            table(["Root driver", "Trees", "Sinks", "Tree cells", "Other buffers", "Floor", "Above floor"],
                  other_rows),
            "Tree cells by the limit that the name gives:",
            table(["Net class"] + [name.capitalize() for name in limit_names] + ["Total"], limit_rows),
            f"The {LARGEST} trees with the most cells:",
            table(["Root driver", "Class", "Sinks", "Tree cells", "Floor", "Limits"], largest_rows)]
    return "\n\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, action="append", type=level_argument,
                        help="NAME=DUMP,KINDS, once for each level")
    add_common_arguments(parser)
    args = parser.parse_args()

    body = [f"A tree is every tree cell (``fanoutN``, ``load_slewN``, ``max_capN``, ``inputN``, ``outputN``) "
            f"whose input leads up through buffers and inverters to the same driver that is neither, the root "
            f"driver. Its sinks are the pins that the root net reaches down through buffers and inverters. "
            f"Other buffers are the rebuffer, hold and remaining buffers crossed on the way. The floor is the "
            f"least number of buffers for the sinks at a fanout of {FANOUT_LIMIT}, with the root driver as "
            f"the first level: for N sinks, ceil(N/8) + ceil(N/64) + ... - 1, summed until a term is 1, and 0 "
            f"for 8 sinks or fewer. Above floor is every buffer of the tree, its tree cells and the "
            f"other buffers, less the floor, and a tree whose cells are there for slew, load or a port stands "
            f"above a floor of 0."]
    for name, dump, kinds in args.level:
        print(f"{TOOL}: reading {dump}")
        netlist = Netlist(dump)
        body.append(heading(name, "-"))
        body.append(level_tables(name, netlist, read_kinds(kinds)))
    write_tables(args.out, "Fanout, slew and capacitance trees by driver net", TOOL, args, "\n\n".join(body))


if __name__ == "__main__":
    run(TOOL, main)
