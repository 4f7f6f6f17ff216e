#!/usr/bin/env python3
"""Hold buffers by endpoint class and direction."""

import argparse
import collections
import sys

from netlist_graph import (PORT, Netlist, TableError, add_common_arguments, bus, check_sum, heading,
                           level_argument, read_kinds, run, spread, table, write_tables)

TOOL = "hold_breakdown"
CONTROL_INPUTS = ("scan_en", "test_mode", "core_rst_n")
CORNERS = ("fast", "slow")


def split(name):
    """Instance and pin of a path point, the instance PORT for a port."""
    if "/" not in name:
        return PORT, name
    inst, pin = name.rsplit("/", 1)
    return inst, pin


def data_inputs(netlist):
    """The partition's data input ports: every input but the clock, scan and control inputs."""
    clock_ports = set()
    for pin in netlist.clocks:
        if "/" not in pin:
            clock_ports.add(pin)
    names = []
    for name, (direction, _) in netlist.ports.items():
        if direction != "INPUT" or bus(name) in CONTROL_INPUTS or bus(name) == "scan_in":
            continue
        if name in netlist.fanout_ends:
            names.append(name)
    return names


def mean(values):
    if not values:
        raise TableError("no values to average")
    return sum(values) / len(values)


def partition_figures(netlist):
    """Mean clock arrival of the partition's input, output and all registers, per corner."""
    inputs = data_inputs(netlist)
    input_registers = set()
    for port in inputs:
        for pin in netlist.fanout_ends[port]:
            inst, name = split(pin)
            if inst is not PORT and netlist.is_register(inst) and name in ("D", "SCD"):
                input_registers.add(inst)
    output_registers = set()
    outputs = [name for name, (direction, _) in netlist.ports.items() if direction == "OUTPUT" and name.startswith("po_")]
    for port in outputs:
        for pin in netlist.fanin_starts.get(port, []):
            inst, _ = split(pin)
            if inst is not PORT and netlist.is_register(inst):
                output_registers.add(inst)
    registers = [inst for inst in netlist.insts if netlist.is_register(inst) and netlist.clock_of(inst)]
    figures = {"data inputs": len(inputs), "po outputs": len(outputs), "input registers": len(input_registers),
               "output registers": len(output_registers), "registers": len(registers)}
    for group, members in (("input", input_registers), ("output", output_registers), ("all", registers)):
        clocked = [netlist.clock_of(inst) for inst in members if netlist.clock_of(inst)]
        if not clocked:
            raise TableError(f"the partition has no clocked {group} registers")
        figures[group, "fast"] = mean([clock[1] for clock in clocked])
        figures[group, "slow"] = mean([clock[2] for clock in clocked])
    return figures


def endpoint_class(netlist, start, end, inputs):
    """Class and direction of a hold path by its start and end."""
    start_inst, start_pin = split(start)
    end_inst, end_pin = split(end)
    top = netlist.has_partitions()
    if top:
        if end_inst is not PORT and netlist.is_partition(end_inst):
            if start_inst is not PORT and netlist.is_partition(start_inst):
                return "partition to partition", "across"
            if bus(end_pin) == "scan_in":
                return "scan shift", "to partition"
            if bus(end_pin) in CONTROL_INPUTS:
                return "partition control inputs", "to partition"
            return "partition inputs", "to partition"
        if start_inst is not PORT and netlist.is_partition(start_inst):
            if bus(start_pin) == "scan_out":
                return "scan shift", "from partition"
            if start_pin.startswith("po_"):
                return "partition po_ outputs", "from partition"
            return "partition other outputs", "from partition"
    else:
        if start_inst is PORT and start_pin in inputs:
            return "partition inputs", "in"
        if end_inst is PORT and end_pin.startswith("po_"):
            return "po_ outputs", "out"
    if end_inst is PORT:
        if bus(end_pin) == "scan_out":
            return "scan shift", "out"
        return ("top ports" if top else "other outputs"), "out"
    if start_inst is PORT:
        if bus(start_pin) == "scan_in":
            return "scan shift", "in"
        if start_pin in CONTROL_INPUTS:
            return "control inputs", "in"
        return ("top ports" if top else "other inputs"), "in"
    if netlist.is_sram(end_inst):
        return "SRAM inputs", "inside"
    if end_pin == "SCD":
        return "scan shift", "inside"
    if end_pin == "SCE":
        return "scan enables", "inside"
    if end_pin in ("RESET_B", "SET_B"):
        return "reset pins", "inside"
    return ("top registers" if top else "registers"), "inside"


def arrival(netlist, inst, corner, part, side):
    """Clock arrival behind a path's start or end, across a partition pin with the partition's own mean."""
    if inst is PORT:
        return None
    index = 1 if corner == "fast" else 2
    clock = netlist.clock_of(inst)
    if clock is None:
        raise TableError(f"no clock arrival for {inst}")
    if netlist.is_partition(inst):
        group = "input" if side == "capture" else "output"
        return clock[index] + part[group, corner]
    return clock[index]


CLASS_ORDER = ("partition inputs", "po_ outputs", "partition po_ outputs", "partition control inputs",
               "partition other outputs", "partition to partition", "SRAM inputs", "registers", "top registers",
               "top ports", "control inputs", "other inputs", "other outputs", "scan shift", "scan enables",
               "reset pins", "untimed")


def level_tables(name, netlist, counts, part):
    """The class table of one level, with the per-partition and per-bus tables of the top."""
    inputs = set(data_inputs(netlist)) if not netlist.has_partitions() else set()
    hold_cells = sorted(inst for inst in netlist.insts if netlist.kind(inst) == "hold")
    missing = [inst for inst in hold_cells if inst not in netlist.hold_paths]
    if missing:
        raise TableError(f"{name}: {len(missing)} hold buffers have no path line, such as {missing[0]}")

    # Sort each buffer by its worst path and each endpoint by its own worst
    buffer_class = {}
    endpoint_worst = {}
    reach = collections.Counter()
    for inst in hold_cells:
        paths = netlist.hold_paths[inst]
        if not paths:
            buffer_class[inst] = ("untimed", "-", None)
            continue
        worst = min(paths, key=lambda path: path["slack"])
        buffer_class[inst] = endpoint_class(netlist, worst["start"], worst["end"], inputs) + (worst,)
        for path in paths:
            held = endpoint_worst.get(path["end"])
            if held is None or path["slack"] < held["slack"]:
                endpoint_worst[path["end"]] = path
        sinks, _ = netlist.sinks(netlist.output_net(inst))
        sink_names = {pin if sink is PORT else f"{sink}/{pin}" for sink, pin in sinks}
        ends = {path["end"] for path in paths}
        reach["endpoints" if sink_names <= ends else "logic"] += 1

    # Gather the figures of each class
    rows = collections.defaultdict(lambda: {"buffers": 0, "endpoints": 0, "direction": set(),
                                            "launch": collections.defaultdict(list),
                                            "capture": collections.defaultdict(list),
                                            "skew": collections.defaultdict(list)})
    for inst, (label, direction, _) in buffer_class.items():
        rows[label]["buffers"] += 1
        rows[label]["direction"].add(direction)
    per_partition = collections.defaultdict(lambda: collections.Counter())
    per_bus = collections.defaultdict(lambda: {"buffers": 0, "pins": set()})
    for end, path in endpoint_worst.items():
        label, direction = endpoint_class(netlist, path["start"], end, inputs)
        row = rows[label]
        row["endpoints"] += 1
        row["direction"].add(direction)
        start_inst, _ = split(path["start"])
        end_inst, end_pin = split(end)
        for corner in ("fast", "slow"):
            launch = arrival(netlist, start_inst, corner, part, "launch")
            capture = arrival(netlist, end_inst, corner, part, "capture")
            if launch is not None:
                row["launch"][corner].append(launch)
            if capture is not None:
                row["capture"][corner].append(capture)
            if launch is not None and capture is not None:
                row["skew"][corner].append(capture - launch)
        if label == "partition inputs":
            per_partition[end_inst]["input endpoints"] += 1
            per_bus[bus(end_pin)]["pins"].add(end)
        elif label == "partition po_ outputs":
            per_partition[start_inst]["output endpoints"] += 1
    for inst, (label, _, worst) in buffer_class.items():
        if label == "partition inputs":
            end_inst, end_pin = split(worst["end"])
            per_partition[end_inst]["input buffers"] += 1
            per_bus[bus(end_pin)]["buffers"] += 1
        elif label == "partition po_ outputs":
            start_inst, _ = split(worst["start"])
            per_partition[start_inst]["output buffers"] += 1

    # Check the sum against the cell count
    labels = [label for label in CLASS_ORDER if label in rows] + sorted(set(rows) - set(CLASS_ORDER))
    total = sum(rows[label]["buffers"] for label in labels)
    check_sum(TOOL, name, "hold", total, counts)
    if total != len(hold_cells):
        raise TableError(f"{name}: {total} hold buffers in the rows, {len(hold_cells)} in the dump")

    table_rows = []
    for label in labels:
        row = rows[label]
        table_rows.append([label, "/".join(sorted(row["direction"])), row["buffers"], row["endpoints"],
                           spread(row["launch"]["fast"]), spread(row["capture"]["fast"]),
                           spread(row["skew"]["fast"]), spread(row["launch"]["slow"]),
                           spread(row["capture"]["slow"]), spread(row["skew"]["slow"])])
    table_rows.append(["total", "", total, sum(rows[label]["endpoints"] for label in labels),
                       "", "", "", "", "", ""])
    text = [table(["Class", "Direction", "Buffers", "Endpoints", "Launch fast", "Capture fast", "Skew fast",
                   "Launch slow", "Capture slow", "Skew slow"], table_rows)]
    text.append(f"{reach['endpoints']} of the {len(hold_cells)} hold buffers reach only their paths' endpoints "
                f"through buffers, and {reach['logic']} reach logic or other pins first.")

    if netlist.has_partitions():
        partitions = sorted(inst for inst in netlist.insts if netlist.is_partition(inst))
        partition_rows = []
        for inst in partitions:
            figures = per_partition[inst]
            partition_rows.append([inst, figures["input buffers"],
                                   figures["input endpoints"], figures["output buffers"],
                                   figures["output endpoints"]])
        partition_rows.append(["total", sum(per_partition[inst]["input buffers"] for inst in partitions),
                               sum(per_partition[inst]["input endpoints"] for inst in partitions),
                               sum(per_partition[inst]["output buffers"] for inst in partitions),
                               sum(per_partition[inst]["output endpoints"] for inst in partitions)])
        text.append("By partition:")
        text.append(table(["Partition", "Input buffers", "Input pins",
                           "po_ buffers", "po_ pins"], partition_rows))
        pins_per_bus = collections.Counter()
        for port, (direction, _) in part["ports"].items():
            if direction == "INPUT" and port in part["inputs"]:
                pins_per_bus[bus(port)] += 1
        bus_rows = []
        for name_of_bus in sorted(pins_per_bus):
            entry = per_bus.get(name_of_bus, {"buffers": 0, "pins": set()})
            bus_rows.append([name_of_bus, pins_per_bus[name_of_bus] * len(partitions), len(entry["pins"]),
                             entry["buffers"]])
        bus_rows.append(["total", sum(row[1] for row in bus_rows), sum(row[2] for row in bus_rows),
                         sum(row[3] for row in bus_rows)])
        if sum(row[3] for row in bus_rows[:-1]) != sum(per_partition[inst]["input buffers"] for inst in partitions):
            raise TableError(f"{name}: the bus rows do not add up to the partition input buffers")
        text.append(f"By input bus, over the {len(part['inputs'])} data input pins of each of the "
                    f"{len(partitions)} partitions:")
        text.append(table(["Bus", "Pins", "Pins held", "Buffers"], bus_rows))
    return "\n\n".join(text), rows


def skew_table(top_netlist, part):
    """Clock arrival of both levels' registers and the skew between them, partition by partition."""
    partitions = sorted(inst for inst in top_netlist.insts if top_netlist.is_partition(inst))
    top_registers = [top_netlist.clock_of(inst) for inst in top_netlist.insts
                     if top_netlist.is_register(inst) and top_netlist.clock_of(inst)
                     and top_netlist.clock_of(inst)[0] == "core_clk"]
    top_mean = {corner: mean([clock[1 if corner == "fast" else 2] for clock in top_registers])
                for corner in CORNERS}
    own = [["top core_clk registers, top build", len(top_registers), f"{top_mean['fast']:.3f}",
            f"{top_mean['slow']:.3f}"]]
    for group, label in (("input", "partition input registers"), ("output", "partition output registers"),
                         ("all", "partition registers")):
        count = part["registers" if group == "all" else f"{group} registers"]
        own.append([f"{label}, partition build", count, f"{part[group, 'fast']:.3f}", f"{part[group, 'slow']:.3f}"])
    rows = []
    sums = collections.defaultdict(list)
    for inst in partitions:
        clock = top_netlist.clock_of(inst)
        row = [inst]
        for corner in CORNERS:
            row.append(f"{clock[1 if corner == 'fast' else 2]:.3f}")
        for corner in CORNERS:
            pin = clock[1 if corner == "fast" else 2]
            into = pin + part["input", corner] - top_mean[corner]
            sums["into", corner].append(into)
            row.append(f"{into:+.3f}")
        for corner in CORNERS:
            pin = clock[1 if corner == "fast" else 2]
            out = top_mean[corner] - (pin + part["output", corner])
            sums["out", corner].append(out)
            row.append(f"{out:+.3f}")
        rows.append(row)
    rows.append(["mean", "", ""] + [f"{mean(sums[direction, corner]):+.3f}" for direction in ("into", "out")
                                    for corner in CORNERS])
    return (table(["Registers", "Count", "Fast", "Slow"], own) + "\n\n" +
            "Skew is the capture registers' mean arrival less the launch registers' (ns). Into a partition the "
            "top's registers launch and the partition's input registers capture, out of it the partition's "
            "output registers launch and the top's registers capture.\n\n" +
            table(["Partition", "Pin fast", "Pin slow", "Into fast", "Into slow", "Out fast", "Out slow"], rows))


def read_flat(path):
    """Mean flop arrivals of the flat top by group: count, fast and slow."""
    groups = {}
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read the flat arrivals {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if line.startswith("#"):
            continue
        if line == "end" and not ended:
            ended = True
        elif len(fields) == 4 and not ended:
            try:
                groups[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]))
            except ValueError:
                raise TableError(f"cannot read line {number} of {path}: {line}")
        else:
            raise TableError(f"cannot read line {number} of {path}: {line}")
    if not ended:
        raise TableError(f"{path} stops before its end line")
    return groups


def flat_table(top_netlist, part, flat):
    """The partition registers' arrival in the top, added up and timed flat."""
    rows = []
    for inst in sorted(inst for inst in top_netlist.insts if top_netlist.is_partition(inst)):
        if inst not in flat:
            raise TableError(f"the flat arrivals have no {inst}")
        clock = top_netlist.clock_of(inst)
        count, fast, slow = flat[inst]
        added_fast = clock[1] + part["all", "fast"]
        added_slow = clock[2] + part["all", "slow"]
        rows.append([inst, count, f"{added_fast:.3f}", f"{fast:.3f}", f"{added_fast - fast:+.3f}",
                     f"{added_slow:.3f}", f"{slow:.3f}", f"{added_slow - slow:+.3f}"])
    if "top" not in flat:
        raise TableError("the flat arrivals have no top group")
    count, fast, slow = flat["top"]
    rows.append(["top flops", count, "", f"{fast:.3f}", "", "", f"{slow:.3f}", ""])
    return table(["Flops", "Count", "Added fast", "Flat fast", "Difference", "Added slow", "Flat slow",
                  "Difference"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, type=level_argument, help="slc_part=DUMP,KINDS")
    parser.add_argument("--top", required=True, type=level_argument, help="slc_top=DUMP,KINDS")
    parser.add_argument("--flat", help="mean flop arrivals of the flat top, from scripts/flat_arrivals.tcl")
    add_common_arguments(parser)
    args = parser.parse_args()

    part_name, part_dump, part_kinds = args.part
    top_name, top_dump, top_kinds = args.top
    print(f"{TOOL}: reading {part_dump} and {top_dump}")
    part_netlist = Netlist(part_dump)
    top_netlist = Netlist(top_dump)
    if part_netlist.has_partitions() or not top_netlist.has_partitions():
        raise TableError("the partition dump must hold no partitions and the top dump some")
    part = partition_figures(part_netlist)
    part["ports"] = part_netlist.ports
    part["inputs"] = set(data_inputs(part_netlist))

    body = []
    body.append("Each hold buffer is counted under the class of the worst fast-corner hold path through it, "
                "and each endpoint under the class of its own worst path through any hold buffer. Arrivals are "
                "the clock's rise arrival at the launch and capture register, least at the fast corner and "
                "greatest at the slow corner, as mean (min to max) in ns over the endpoints. Skew is capture "
                "less launch. Across a partition pin the partition's own mean arrival at its input or output "
                f"registers is added to the top's arrival at the partition's clock pin. The partition has "
                f"{part['data inputs']} data inputs (every input but core_clk, core_rst_n, scan_en, test_mode "
                f"and scan_in) and {part['po outputs']} po_ outputs.")
    for name, netlist, kinds in ((part_name, part_netlist, part_kinds), (top_name, top_netlist, top_kinds)):
        counts = read_kinds(kinds)
        text, _ = level_tables(name, netlist, counts, part)
        body.append(heading(name, "-"))
        body.append(text)
    body.append(heading("Clock arrival across the boundary", "-"))
    body.append("Mean clock arrival over the registers of each level in its own build, and the top's arrival at "
                "each partition's clock pin, in ns. A partition's registers stand in the top at the pin's arrival "
                "plus their own mean. Hold across the boundary is read at the fast corner and setup at the slow "
                "corner.")
    body.append(skew_table(top_netlist, part))
    if args.flat:
        body.append("The same partition registers in the flat top, the top's netlist linked with four copies of "
                    "the partition's and each annotated with its own SPEF. Added is the top's arrival at the "
                    "clock pin plus the partition's own mean over every register, flat is the mean over the "
                    "flops of that instance, in ns:")
        body.append(flat_table(top_netlist, part, read_flat(args.flat)))
    write_tables(args.out, "Hold buffers by endpoint class", TOOL, args, "\n\n".join(body))


if __name__ == "__main__":
    run(TOOL, main)
