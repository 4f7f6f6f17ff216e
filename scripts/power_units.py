#!/usr/bin/env python3
# Sign-off power by unit and group

import argparse
import json
import os
import re
import sys
from collections import defaultdict

GROUPS = ["clock", "gate", "register", "logic", "rebuffer", "remap", "hold", "fanout", "tree", "port", "tie",
          "diode", "spare", "sram"]
FLOW_KINDS = ["rebuffer", "remap", "hold", "fanout", "tree", "port", "tie", "diode", "spare"]

NAME_KINDS = [
    ("spare", re.compile(r"^spare_")),
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("fanout", re.compile(r"^(fanout|load_slew|max_cap|wire)\d+$")),
    ("tree", re.compile(r"^(tree|spine_rep)_")),
    ("port", re.compile(r"^(input|output)\d+$")),
    ("clock", re.compile(r"^(clkbuf_.*|clock_(pin_buffer|rise|root|partitions)\d+|link_clk_port_buffer_\d+)$")),
]
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
GATE = "sg13g2_slgcp_1"
RTL_NAME = re.compile(r"[.\[$]")

# Units of the names at the top of each level
PART_TOP = {
    "reset_q": "reset",
    "slot_beam": "slot inputs", "slot_frame": "slot inputs", "slot_block": "slot inputs",
    "slot_gap": "slot inputs", "main_valid": "slot inputs", "main_data": "slot inputs",
    "u_slot_gate": "slot inputs",
    "enable_q": "config", "mu_q": "config", "threshold_q": "config", "noise_q": "config",
    "aux_valid": "broadcast inputs", "aux_pair": "broadcast inputs", "u_aux_gate": "broadcast inputs",
    "r_valid": "broadcast inputs", "r_index": "broadcast inputs", "r_data": "broadcast inputs",
    "r_exp": "broadcast inputs", "u_r_gate": "broadcast inputs",
    "slot_pulse": "tick line", "tick_line": "tick line", "g_tag": "tick line",
}
TOP_RESET = re.compile(r"^(u_\w+_reset|part_reset_q)$")

# Buses into and out of each partition, as the top drives them
PART_PINS = ["sch_slot", "sch_beam", "sch_frame", "sch_block", "sch_gap", "mb_valid", "mb_data",
             "bc_aux_valid", "bc_aux", "bc_r_valid", "bc_r_index", "bc_r_data", "bc_r_exp",
             "cfg_enable", "cfg_mu", "cfg_threshold", "cfg_noise", "po_valid", "po_data", "po_excised"]


def fail(message):
    sys.exit(f"power_units: {message}")


def say(message):
    print(f"power_units: {message}", flush=True)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    """Return {cell: {pin: direction}} from liberty files."""
    directions = {}
    token = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)|^\s*direction\s*:\s*"?(\w+)"?')
    for path in paths:
        cell = pin = None
        try:
            file = open(path)
        except OSError as error:
            fail(f"liberty {path}: {error}")
        with file:
            for line in file:
                match = token.match(line)
                if not match:
                    continue
                if match.group(1) == "cell":
                    cell = match.group(2).strip()
                    directions.setdefault(cell, {})
                elif match.group(1) in ("pin", "bus"):
                    pin = re.sub(r"\[.*", "", match.group(2).strip())
                elif cell and pin:
                    directions[cell].setdefault(pin, match.group(3))
    return directions


def read_netlist(path, module):
    """Return the ports and instances of one module of a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"netlist {path}: {error}")
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        fail(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    instances = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for text_statement in body.split(";")[1:]:
        words = text_statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(\S+)", words[1].strip())
            name = unescape(match.group(3))
            if match.group(1) is None:
                ports[name] = (words[0], [name])
            else:
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                ports[name] = (words[0], [f"{name}[{bit}]" for bit in range(high, low + step, step)])
            continue
        if words[0] in ("wire", "assign"):
            if words[0] == "assign":
                fail(f"{path}: assign statements are not read: {text_statement.strip()[:60]}")
            continue
        match = statement.match(text_statement)
        if not match:
            fail(f"{path}: unparsed statement: {text_statement.strip()[:80]}")
        master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        connections = {}
        for pin, nets in connection.findall(pins):
            if nets.startswith("{"):
                connections[pin] = [unescape(net) for net in nets[1:-1].split(",")]
            elif nets:
                connections[pin] = [unescape(nets)]
        instances[name] = (master, connections)
    return ports, instances


def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], *[float(value) for value in fields[2:6]])
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for line in file:
            match = pattern.match(line.strip())
            if not match:
                # Stop at the loop that applies the table
                if line.startswith("foreach {objects setter}"):
                    break
                fail(f"{path}: unparsed line: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def kind_of(name, master):
    if master.startswith("RM_IHPSG13"):
        return "sram"
    if master == "slc_part":
        return "partition"
    if re.match(r"^sg13g2_(fill|decap)", master) or name.startswith("FILLER"):
        return "fill"
    for kind, pattern in NAME_KINDS[:1]:
        if pattern.match(name):
            return kind
    if master == "sg13g2_antennanp":
        return "diode"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    for kind, pattern in NAME_KINDS[1:]:
        if pattern.match(name):
            return kind
    if master == GATE:
        return "gate"
    if REGISTER.match(master):
        return "register"
    if re.match(r"^_\d+_$", name) or RTL_NAME.search(name):
        return "logic"
    fail(f"cell of no kind: {name} ({master})")


def rtl_parts(name):
    """Split an RTL cell name into its hierarchy, without the bit and the synthesis suffix."""
    name = re.sub(r"\$.*$", "", name)
    return name.split(".")


def unit_of(design, parts):
    first = re.sub(r"\[.*", "", parts[0])
    if design == "slc_part":
        if first.startswith("u_") and len(parts) > 1 and first not in PART_TOP:
            return first
        return PART_TOP.get(first, "top level")
    if TOP_RESET.match(first):
        return "reset stages"
    if first.startswith("u_") and len(parts) > 1:
        return first
    return "top level"


def group_of(design, name):
    """Register group of an RTL name: the hierarchy with generate indices folded and the bit dropped."""
    parts = rtl_parts(name)
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]] + [re.sub(r"\[\d+\]$", "", parts[-1])]
    parts[-1] = re.sub(r"_\d+$", "", parts[-1]) if re.search(r"u_macro_\d+$", parts[-1]) else parts[-1]
    return unit_of(design, rtl_parts(name)), ".".join(parts)


def spread(weights):
    total = sum(weights.values())
    return {key: value / total for key, value in weights.items()} if total else {}


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of one level by unit and group")
    parser.add_argument("signoff", help="output folder of a sign-off run")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--name", help="name of the run in the tables (default: the folder's name)")
    parser.add_argument("--part-report", help="report.json of the partition's run that the top's total counts")
    args = parser.parse_args()
    folder = args.signoff
    run = args.name or os.path.basename(os.path.normpath(folder))

    # Read the report, the netlist, the power and the activity
    try:
        report = json.load(open(os.path.join(folder, "report.json")))
    except (OSError, ValueError) as error:
        fail(f"{folder}/report.json: {error}")
    design = report.get("top")
    if design not in ("slc_part", "slc_top"):
        fail(f"{folder}: report of {design}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{folder}/report.json: no power_mw, the power check did not pass")
    period = figures.get("period_core_clk_ns") or figures.get("period_ns")
    if not period:
        fail(f"{folder}/report.json: no core_clk period")
    frequency = 1e3 / period
    say(f"{run}: {design} at {period} ns ({frequency:.1f} MHz)")

    tcl = open(os.path.join(folder, "power", "power.tcl")).read()
    libs = re.search(r"set ::so::libs \[list (.*)\]", tcl)
    if not libs:
        fail(f"{folder}/power/power.tcl: no liberty list")
    directions = read_directions([path.strip('"') for path in libs.group(1).split()])
    ports, instances = read_netlist(os.path.join(folder, "layout", "final.v"), design)
    power = read_power(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    say(f"{run}: {len(instances)} instances, {len(power)} power rows, {len(activity)} activity entries")

    # Check that both sides list the same cells, fill cells aside
    physical = [name for name, row in power.items()
                if name not in instances and not (re.match(r"^sg13g2_(fill|decap)", row[0]) and row[4] == 0.0)]
    missing = [name for name in instances if name not in power]
    if physical or missing:
        fail(f"{len(physical)} power rows are not in the netlist and {len(missing)} cells have no power row, "
             f"e.g. {(physical + missing)[:3]}")

    # Connect drivers and loads
    driver = {}
    loads = defaultdict(list)
    for port, (direction, nets) in ports.items():
        for net in nets:
            if direction == "input":
                driver[net] = ("port", net)
            else:
                loads[net].append(("port", net))
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for name, (master, connections) in instances.items():
        pins = directions.get(master)
        if pins is None:
            fail(f"no liberty cell {master}")
        for pin, nets in connections.items():
            direction = pins.get(pin)
            if direction is None:
                fail(f"no pin {pin} on {master}")
            for net in nets:
                if direction == "output":
                    driver[net] = (name, pin)
                    outputs[name].append(net)
                else:
                    loads[net].append((name, pin))
                    inputs[name].append((pin, net))

    # Name each cell's kind and the register group of RTL-named cells
    kind = {name: kind_of(name, master) for name, (master, _) in instances.items()}
    anchor = {}
    for name, cell_kind in kind.items():
        if cell_kind in ("register", "gate", "sram") or (cell_kind == "logic" and RTL_NAME.search(name)):
            anchor[name] = group_of(design, name)
        elif cell_kind == "spare":
            anchor[name] = ("spares", re.sub(r"^spare_c\d+_(\w+?)(_\d+)+$", r"\1", name))

    # Spread every other cell over the register groups that its output reaches
    # A cell passes its share on in equal parts to its loads, so each cell
    # weighs the same. Cells that reach only ports or partitions take the
    # groups of their drivers in the same way.
    def neighbours_forward(name):
        return [(load, pin) for net in outputs[name] for load, pin in loads[net]]

    def neighbours_backward(name):
        return [driver.get(net, ("port", net)) for _, net in inputs[name]]

    def passes(name):
        return name != "port" and name not in anchor and kind.get(name) != "partition"

    # The clock pins of the partitions end the top's partition clock tree
    def anchor_of(name, pin):
        if name in anchor:
            return anchor[name]
        if kind.get(name) == "partition" and pin == "core_clk":
            return ("partition clocks", f"{name}.{pin}")
        return None

    loops = [0]

    def reach(start, result, neighbours):
        stack = [start]
        state = {}
        while stack:
            name = stack[-1]
            if name in result:
                stack.pop()
                continue
            if name not in state:
                state[name] = "open"
                for other, _ in neighbours(name):
                    if passes(other) and other not in result:
                        if state.get(other) == "open":
                            loops[0] += 1
                        else:
                            stack.append(other)
                continue
            stack.pop()
            weights = defaultdict(float)
            for other, pin in neighbours(name):
                if anchor_of(other, pin):
                    weights[anchor_of(other, pin)] += 1.0
                elif passes(other):
                    for key, value in result.get(other, {}).items():
                        weights[key] += value
            result[name] = spread(weights)

    forward = {}
    backward = {}
    share = {}
    rule = {}
    for name, cell_kind in kind.items():
        if cell_kind in ("fill", "partition"):
            continue
        if name in anchor:
            share[name] = {anchor[name]: 1.0}
            rule[name] = "name"
            continue
        reach(name, forward, neighbours_forward)
        weights = forward[name]
        rule[name] = "loads"
        if not weights:
            reach(name, backward, neighbours_backward)
            weights = backward[name]
            rule[name] = "drivers"
        if not weights:
            rule[name] = "none"
        share[name] = weights
    if loops[0]:
        fail(f"{loops[0]} loops through unnamed cells")

    # Trace each register's clock back to a clock gate or a port
    def clock_source(net):
        for _ in range(100):
            source, pin = driver.get(net, ("port", net))
            if source == "port":
                return "port"
            master = instances[source][0]
            if master == GATE:
                return source
            data = [input_net for input_pin, input_net in inputs[source]]
            if len(data) != 1:
                return f"cell {master}"
            net = data[0]
        return "loop"

    gated = {}
    for name, cell_kind in kind.items():
        if cell_kind == "register":
            clock = instances[name][1].get("CLK")
            gated[name] = clock_source(clock[0]) if clock else "none"

    # Sum the power by group and register group
    rows = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(lambda: {"bits": 0, "gated": 0, "clock": 0.0, "q": 0.0, "d": 0.0})
    totals = defaultdict(float)
    counts = defaultdict(int)
    split = {"loads": [0, 0.0], "drivers": [0, 0.0], "none": [0, 0.0], "shared": [0, 0.0]}
    for name, weights in share.items():
        cell_kind = kind[name]
        watts = power[name][4]
        totals[cell_kind] += watts
        counts[cell_kind] += 1
        if rule[name] != "name":
            split[rule[name]][0] += 1
            split[rule[name]][1] += watts
            if len(weights) > 1:
                split["shared"][0] += 1
                split["shared"][1] += watts
        if not weights:
            weights = {("unattributed", "unattributed"): 1.0}
        for key, value in weights.items():
            rows[key][cell_kind] += watts * value
            cells[key][cell_kind] += value
        if cell_kind == "register":
            entry = registers[anchor[name]]
            entry["bits"] += 1
            entry["gated"] += gated[name] not in ("port", "none") and not gated[name].startswith("cell")
            entry["clock"] += activity.get(f"{name}.CLK", (0.0, 0.0))[0]
            entry["q"] += activity.get(f"{name}.Q", (0.0, 0.0))[0]
            entry["d"] += activity.get(f"{name}.D", (0.0, 0.0))[0]

    own = sum(totals.values()) * 1e3
    reported = figures["power_mw"]
    partitions = sum(1 for name in kind if kind[name] == "partition")
    if partitions:
        if not args.part_report:
            fail("a top's total needs the partition's report (--part-report)")
        try:
            part_report = json.load(open(args.part_report))
            part_power = float(part_report["figures"]["power_mw"])
        except (OSError, ValueError, KeyError) as error:
            fail(f"{args.part_report}: {error}")
        check = own + partitions * part_power
    else:
        part_power = None
        check = own
    say(f"{run}: {own:.4f} mW in the cells of this level, report total {reported:.4f} mW")
    if abs(check - reported) > 1e-3 * reported:
        fail(f"cells and partitions sum to {check:.4f} mW, the report says {reported:.4f} mW")

    os.makedirs(args.out, exist_ok=True)
    cycles = frequency * 1e6

    # Write the register groups
    path = os.path.join(args.out, f"{run}_groups.tsv")
    with open(path, "w") as file:
        file.write("# Written by scripts/power_units.py from the sign-off run " + run + "\n")
        file.write("unit\tgroup\tbits\tgated\tclock_per_cycle\tq_per_cycle\td_per_cycle\tcells\t"
                   + "\t".join(f"{group}_mw" for group in GROUPS) + "\ttotal_mw\n")
        for key in sorted(rows, key=lambda key: -sum(rows[key].values())):
            entry = registers.get(key, {"bits": 0, "gated": 0, "clock": 0.0, "q": 0.0, "d": 0.0})
            bits = entry["bits"]
            clock_rate = entry["clock"] / bits / (2 * cycles) if bits else 0.0
            q_rate = entry["q"] / bits / cycles if bits else 0.0
            d_rate = entry["d"] / bits / cycles if bits else 0.0
            file.write(f"{key[0]}\t{key[1]}\t{bits}\t{entry['gated']}\t{clock_rate:.4f}\t{q_rate:.4f}\t{d_rate:.4f}\t"
                       f"{sum(cells[key].values()):.1f}\t"
                       + "\t".join(f"{rows[key][group] * 1e3:.5f}" for group in GROUPS)
                       + f"\t{sum(rows[key].values()) * 1e3:.5f}\n")

    # Fold the groups into units
    units = defaultdict(lambda: defaultdict(float))
    unit_registers = defaultdict(lambda: [0, 0])
    for key, groups in rows.items():
        for group, watts in groups.items():
            units[key[0]][group] += watts
        if key in registers:
            unit_registers[key[0]][0] += registers[key]["bits"]
            unit_registers[key[0]][1] += registers[key]["gated"]
    order = sorted(units, key=lambda unit: -sum(units[unit].values()))
    path = os.path.join(args.out, f"{run}_units.tsv")
    with open(path, "w") as file:
        file.write("# Written by scripts/power_units.py from the sign-off run " + run + "\n")
        file.write("unit\tregisters\tgated\t" + "\t".join(f"{group}_mw" for group in GROUPS) + "\ttotal_mw\n")
        for unit in order:
            file.write(f"{unit}\t{unit_registers[unit][0]}\t{unit_registers[unit][1]}\t"
                       + "\t".join(f"{units[unit][group] * 1e3:.5f}" for group in GROUPS)
                       + f"\t{sum(units[unit].values()) * 1e3:.5f}\n")

    # Buses of the top to each partition, at the partition pins and at the spine inputs
    buses = []
    if partitions:
        for part in sorted(name for name in kind if kind[name] == "partition"):
            for pin in PART_PINS:
                keys = [key for key in activity if re.fullmatch(rf"{part}\.{pin}(\[\d+\])?", key)]
                if not keys:
                    fail(f"no activity for {part}.{pin}")
                rate = sum(activity[key][0] for key in keys)
                nets = instances[part][1][pin]
                path_watts = 0.0
                for net in nets:
                    # Sum the buffers between the pin and the register on the other end
                    if directions["slc_part"][pin] == "input":
                        source = driver.get(net, ("port", net))[0]
                        while source != "port" and source not in anchor and len(inputs[source]) == 1:
                            path_watts += power[source][4]
                            source = driver.get(inputs[source][0][1], ("port", ""))[0]
                        if source in anchor:
                            path_watts += power[source][2]
                    else:
                        targets = [load for load, _ in loads[net]]
                        while len(targets) == 1 and targets[0] != "port" and targets[0] not in anchor \
                                and len(outputs[targets[0]]) == 1:
                            path_watts += power[targets[0]][4]
                            targets = [load for load, _ in loads[outputs[targets[0]][0]]]
                        path_watts += power[part][2] if part in power else 0.0
                buses.append((part, pin, len(keys), rate / cycles, rate / cycles / len(keys), path_watts))
        path = os.path.join(args.out, f"{run}_buses.tsv")
        with open(path, "w") as file:
            file.write("# Written by scripts/power_units.py from the sign-off run " + run + "\n")
            file.write("partition\tpin\tbits\ttoggles_per_cycle\tper_bit_per_cycle\tpath_mw\tpj_per_toggle\n")
            for part, pin, bits, per_cycle, per_bit, watts in buses:
                energy = watts / (per_cycle * cycles) * 1e12 if per_cycle else 0.0
                file.write(f"{part}\t{pin}\t{bits}\t{per_cycle:.4f}\t{per_bit:.4f}\t{watts * 1e3:.5f}\t{energy:.3f}\n")

    # Write the tables for reading
    def table(header, rows_out, aligns):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows_out)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
        for row in rows_out:
            cells_out = [f"{cell:<{width}}" if align == "l" else f"{cell:>{width}}"
                         for cell, width, align in zip(row, widths, aligns)]
            lines.append("  ".join(cells_out).rstrip())
        lines.append(rule)
        return "\n".join(lines) + "\n"

    columns = ["clock", "gate", "register", "logic", "flow", "sram"]

    def folded(groups):
        values = {group: groups.get(group, 0.0) for group in ("clock", "gate", "register", "logic", "sram")}
        values["flow"] = sum(groups.get(kind_name, 0.0) for kind_name in FLOW_KINDS)
        return values

    title = f"Power of {run} by unit"
    text = [title, "=" * len(title), "",
            f"Written by scripts/power_units.py from the sign-off run {run} ({design}, core_clk at "
            f"{period} ns). Power is in mW on the workload at the typical corner.", ""]
    unit_rows = []
    for unit in order:
        values = folded(units[unit])
        unit_rows.append([unit, unit_registers[unit][0], unit_registers[unit][1]]
                         + [f"{values[column] * 1e3:.3f}" for column in columns]
                         + [f"{sum(units[unit].values()) * 1e3:.3f}"])
    values = folded(totals)
    unit_rows.append(["total", sum(entry[0] for entry in unit_registers.values()),
                      sum(entry[1] for entry in unit_registers.values())]
                     + [f"{values[column] * 1e3:.3f}" for column in columns] + [f"{own:.3f}"])
    text.append(table(["Unit", "Registers", "Gated", "Clock", "Gates", "Registers", "Logic", "Flow", "SRAM", "Total"],
                      unit_rows, "lrrrrrrrrr"))
    group_rows = []
    for key in sorted(rows, key=lambda key: -sum(rows[key].values()))[:40]:
        entry = registers.get(key, {"bits": 0, "gated": 0, "clock": 0.0, "q": 0.0, "d": 0.0})
        bits = entry["bits"]
        values = folded(rows[key])
        group_rows.append([key[1], bits, entry["gated"],
                           f"{entry['clock'] / bits / (2 * cycles):.3f}" if bits else "",
                           f"{entry['q'] / bits / cycles:.3f}" if bits else "",
                           f"{values['clock'] * 1e3:.3f}", f"{values['register'] * 1e3:.3f}",
                           f"{(values['logic'] + values['flow']) * 1e3:.3f}", f"{sum(rows[key].values()) * 1e3:.3f}"])
    text += ["The forty register groups of most power follow. Clock is the share of cycles in which the "
             "group's clock pins rise, and Q the toggles of each output per core cycle.", ""]
    text.append(table(["Group", "Bits", "Gated", "Clock", "Q", "Clock tree", "Registers", "Logic and flow", "Total"],
                      group_rows, "lrrrrrrrr"))
    if buses:
        bus_rows = []
        for pin in PART_PINS:
            entries = [entry for entry in buses if entry[1] == pin]
            per_cycle = sum(entry[3] for entry in entries) / len(entries)
            watts = sum(entry[5] for entry in entries)
            bus_rows.append([pin, entries[0][2], f"{per_cycle:.4f}", f"{per_cycle / entries[0][2]:.4f}",
                             f"{watts * 1e3:.4f}"])
        text += ["Each partition pin's toggles per core cycle, the mean of the four partitions, and the power "
                 "of the four wires between the pins and the spine registers.", ""]
        text.append(table(["Pin", "Bits", "Toggles", "Per bit", "Wires (mW)"], bus_rows, "lrrrr"))

        # Fold the four spine banks by register group
        spine = defaultdict(lambda: {"bits": 0, "clock": 0.0, "q": 0.0, "d": 0.0, "tree": 0.0, "register": 0.0})
        for key, groups in rows.items():
            match = re.match(r"^u_spine\d+\.(\w+)$", key[1])
            if not match or key not in registers:
                continue
            entry = spine[match.group(1)]
            for field in ("bits", "clock", "q", "d"):
                entry[field] += registers[key][field]
            values = folded(groups)
            entry["tree"] += values["logic"] + values["flow"]
            entry["register"] += values["register"] + values["clock"]
        spine_rows = []
        for name in sorted(spine, key=lambda name: -spine[name]["tree"] - spine[name]["register"]):
            entry = spine[name]
            bits = entry["bits"]
            spine_rows.append([name, bits, f"{entry['clock'] / bits / (2 * cycles):.3f}",
                               f"{entry['d'] / bits / cycles:.4f}", f"{entry['q'] / bits / cycles:.4f}",
                               f"{entry['register'] * 1e3:.3f}", f"{entry['tree'] * 1e3:.3f}"])
        text += ["The spine registers of the four banks by group. D and Q are the toggles of each input and "
                 "output per core cycle, Registers includes their clock tree share, and Logic and flow holds "
                 "the cells that feed them.", ""]
        text.append(table(["Register", "Bits", "Clock", "D", "Q", "Registers", "Logic and flow"], spine_rows,
                          "lrrrrrr"))
    with open(os.path.join(args.out, f"{run}.rst"), "w") as file:
        file.write("\n".join(text))

    # Write the summary
    summary = {
        "run": run, "design": design, "period_ns": period, "power_mw": reported, "own_mw": own,
        "partition_mw": part_power, "partitions": partitions,
        "groups_mw": {group: totals[group] * 1e3 for group in GROUPS},
        "cells": {group: counts[group] for group in GROUPS},
        "report_groups_mw": {group: figures.get(f"{group}_power_mw") for group in
                             ("clock", "sequential", "combinational", "macro")},
        "attribution": {rule_name: {"cells": value[0], "mw": value[1] * 1e3} for rule_name, value in split.items()},
        "registers": sum(1 for name in kind if kind[name] == "register"),
        "gated": sum(entry[1] for entry in unit_registers.values()),
        "clock_sources": dict(sorted(((source, sum(1 for value in gated.values() if value == source))
                                      for source in set(gated.values()) if not source in instances), key=str)),
    }
    with open(os.path.join(args.out, f"{run}_summary.json"), "w") as file:
        json.dump(summary, file, indent=1)
    unattributed = units.get("unattributed", {})
    say(f"{run}: {summary['registers']} registers, {summary['gated']} behind a clock gate")
    say(f"{run}: {split['none'][0]} cells ({sum(unattributed.values()) * 1e3:.4f} mW) reach no register group")
    say(f"{run}: tables in {args.out}")


if __name__ == "__main__":
    main()
