#!/usr/bin/env python3
"""Rebuffer and remap cells by net and path class."""

import argparse
import collections

from netlist_graph import (NET_CLASSES, PORT, Netlist, TableError, add_common_arguments, check_sum, heading,
                           level_argument, net_class, read_kinds, run, table, unit, write_tables)

TOOL = "rebuffer_breakdown"
SEARCH_LIMIT = 4000


def captured_units(netlist, net):
    """Units of the registers that a net reaches forward through logic, with ports and partitions."""
    found = collections.Counter()
    stack = [net]
    seen = set()
    while stack and len(seen) < SEARCH_LIMIT:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.loads.get(current, []):
            if inst is PORT:
                found["port"] += 1
            elif netlist.is_partition(inst):
                found["partition"] += 1
            elif netlist.is_sram(inst):
                found["SRAM"] += 1
            elif netlist.is_register(inst):
                found[unit(inst)] += 1
            else:
                stack.extend(output for _, output in netlist.outputs(inst))
    return found


def path_class(netlist, driver, root_net, sinks):
    """Class of the net a cell buffers: a net class, an SRAM read, a port path or a unit's data path."""
    label = net_class(netlist, driver, root_net, sinks)
    if label != "other":
        return label
    if driver is not None and driver[0] is not PORT and netlist.is_sram(driver[0]):
        return "SRAM read paths"
    if driver is None or driver[0] is PORT or netlist.is_partition(driver[0]):
        return "port and partition pin paths"
    if any(inst is PORT or netlist.is_partition(inst) for inst, _ in sinks):
        return "port and partition pin paths"
    units = captured_units(netlist, root_net)
    for name in ("port", "partition"):
        units.pop(name, None)
    if netlist.is_register(driver[0]):
        units[unit(driver[0])] += len(sinks) + 1
    if not units:
        return "data paths, no register reached"
    return f"data paths, {units.most_common(1)[0][0]}"


def level_tables(name, netlist, counts):
    cells = sorted(inst for inst in netlist.insts if netlist.kind(inst) in ("rebuffer", "remap"))
    rows = collections.defaultdict(lambda: collections.Counter())
    root_nets = collections.defaultdict(set)
    cache = {}
    for inst in cells:
        if netlist.kind(inst) == "rebuffer" and netlist.is_buffer(inst):
            driver, root_net = netlist.root(netlist.input_net(inst))
        else:
            outputs = netlist.outputs(inst)
            if len(outputs) != 1:
                raise TableError(f"{name}: {inst} has {len(outputs)} outputs")
            driver, root_net = (inst, outputs[0][0]), outputs[0][1]
        if root_net not in cache:
            sinks, _ = netlist.sinks(root_net)
            cache[root_net] = path_class(netlist, driver, root_net, sinks)
        label = cache[root_net]
        kind = netlist.kind(inst)
        if kind == "rebuffer":
            kind = "inverter" if netlist.master(inst)["inverter"] else "buffer"
        rows[label][kind] += 1
        root_nets[label].add(root_net)

    # Check the sums against the cell count
    labels = [label for label in NET_CLASSES if label in rows and label != "other"]
    labels += sorted((label for label in rows if label not in NET_CLASSES),
                     key=lambda label: (-sum(rows[label].values()), label))
    rebuffers = sum(rows[label]["buffer"] + rows[label]["inverter"] for label in labels)
    remaps = sum(rows[label]["remap"] for label in labels)
    check_sum(TOOL, name, "rebuffer", rebuffers, counts)
    check_sum(TOOL, name, "remap", remaps, counts)

    table_rows = []
    for label in labels:
        row = rows[label]
        table_rows.append([label, len(root_nets[label]), row["buffer"], row["inverter"], row["remap"],
                           row["buffer"] + row["inverter"] + row["remap"]])
    table_rows.append(["total"] + [sum(row[column] for row in table_rows) for column in range(1, 6)])
    return table(["Net or path class", "Root nets", "Buffers", "Inverters", "Remaps", "Total"], table_rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, action="append", type=level_argument,
                        help="NAME=DUMP,KINDS, once for each level")
    add_common_arguments(parser)
    args = parser.parse_args()

    body = ["A rebuffer cell (``rebufferN``, a buffer or an inverter) buffers the net of its root driver, found up "
            "its input through buffers and inverters. A remap cell (``remapN``) is logic, and its own output net "
            "is taken as the root. Each root net takes the class of the fanout tables where one fits. Otherwise "
            "it is an SRAM read path when an SRAM drives it, a port and partition pin path when a port or a "
            "partition pin drives it or is among its sinks, and else a data path of the unit that holds most of "
            f"the registers it reaches forward through logic (at most {SEARCH_LIMIT} nets searched), its own "
            "driver included when that is a register."]
    for name, dump, kinds in args.level:
        print(f"{TOOL}: reading {dump}")
        netlist = Netlist(dump)
        body.append(heading(name, "-"))
        body.append(level_tables(name, netlist, read_kinds(kinds)))
    write_tables(args.out, "Rebuffer and remap cells by net and path class", TOOL, args, "\n\n".join(body))


if __name__ == "__main__":
    run(TOOL, main)
