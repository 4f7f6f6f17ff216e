#!/usr/bin/env python3
# Reset release stages in the top's netlist

import argparse
import re
import sys
from collections import defaultdict

STAGES = [f"u_{unit}_reset.released" for unit in
          ("decoder", "frame_fifo", "config", "scheduler", "aux_path", "aux_cov", "merge", "part")]
STAGES += [f"u_spine{bank}.u_reset.released" for bank in range(4)]
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUTS = ("Q", "Q_N", "X", "Y", "L_HI", "L_LO")


def fail(message):
    print(f"reset_netlist: FAIL, {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "").strip()


# Read every cell as (type, name, pins)
def read_cells(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = []
    for match in CELL.finditer(text):
        pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3) + ",")}
        cells.append((match.group(1), clean(match.group(2)), pins))
    if not cells:
        fail(f"{path} holds no kit cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Check the reset release stages of a netlist of slc_top")
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells = read_cells(args.netlist)
    print(f"reset_netlist: {len(cells)} cells in {args.netlist}")

    # Index drivers and loads
    driver = {}
    loads = defaultdict(list)
    for kind, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (kind, name, pin)
            else:
                loads[net].append((kind, name, pin))

    # Find the stage registers under their own names
    # A register's instance may carry a suffix after '$' for its kind.
    stages = {}
    for kind, name, pins in cells:
        register = name.split("$")[0]
        if register in STAGES:
            if register in stages:
                fail(f"{register} stands twice")
            stages[register] = pins
    missing = [stage for stage in STAGES if stage not in stages]
    if missing:
        fail(f"{len(missing)} stage registers are missing: {', '.join(missing)}")

    # Check that every stage is cleared by one net and loads a constant one
    cleared_by = {pins.get("RESET_B") for pins in stages.values()}
    if len(cleared_by) != 1 or None in cleared_by:
        fail(f"the stages are cleared by {len(cleared_by)} nets: {', '.join(sorted(map(str, cleared_by)))}")
    synced = cleared_by.pop()
    for stage, pins in stages.items():
        data = pins.get("D")
        tie = driver.get(data, ("", "", ""))[0]
        if data not in ("1'b1", "1'h1") and not tie.startswith("sg13g2_tiehi"):
            fail(f"{stage} loads {data}, which is not tied high")

    # Check that the synchronized reset reaches the stages alone
    others = [f"{name}/{pin}" for kind, name, pin in loads[synced] if name.split("$")[0] not in STAGES]
    if others:
        fail(f"the synchronized reset {synced} also reaches {len(others)} other pins, such as "
             f"{', '.join(others[:5])}")
    print(f"reset_netlist: {len(stages)} stage registers, all cleared by {synced} and tied high, "
          f"which reaches nothing else")

    # Count the register pins behind each stage, through its multiplexer
    # The multiplexer may come out of synthesis as several gates, so the
    # trace passes up to four gates that have no clock.
    outputs = {name: [net for pin, net in pins.items() if pin in OUTPUTS] for kind, name, pins in cells}
    for stage in STAGES:
        front = [stages[stage].get("Q")]
        seen = set(front)
        resets = data = 0
        for level in range(5):
            following = []
            for net in front:
                for kind, name, pin in loads[net]:
                    if kind.startswith("sg13g2_df") or kind.startswith("sg13g2_sdf"):
                        resets += pin == "RESET_B"
                        data += pin == "D"
                    elif level < 4:
                        following += [out for out in outputs[name] if out not in seen]
            seen.update(following)
            front = following
        if resets + data == 0:
            fail(f"{stage} reaches no register")
        print(f"reset_netlist: {stage:28s} {resets:4d} register resets, {data} register inputs")
    print("RESET NETLIST PASS")


if __name__ == "__main__":
    main()
