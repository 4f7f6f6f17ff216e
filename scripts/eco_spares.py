#!/usr/bin/env python3
# Spare choice of a metal-only ECO

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_nets  # noqa: E402

INPUTS = {"A", "B", "C", "D", "A1", "A2", "B1", "A0", "S", "A_N", "B_N", "SCD", "SCE", "RESET_B", "CLK"}
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}


def fail(message):
    print(f"eco_spares: FAIL, {message}")
    sys.exit(1)


# Edit list: cells taken from the spares, and pins moved to new nets
def read_edits(path):
    cells = []
    moves = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cell" and len(words) >= 5 and words[3].startswith("near="):
            pins = dict(word.split("=", 1) for word in words[4:])
            cells.append({"role": words[1], "kind": words[2], "near": words[3][5:].split(","), "pins": pins})
        elif words[0] == "move" and len(words) == 4:
            moves.append((words[1], words[2], words[3]))
        else:
            fail(f"{path} line {number} is not read: {line.strip()}")
    return cells, moves


# Spares as placed, from the table that the placement wrote
def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, master, cluster, x, y, orient = line.split()
        spares.append({"name": name, "master": master, "cluster": cluster, "x": int(x), "y": int(y)})
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()

    lef = def_nets.Lef(args.lef)
    layout = def_nets.Def(args.def_path, lef)
    dbu = layout.dbu
    cells, moves = read_edits(args.edits)
    spares = read_spares(args.spares)
    print(f"eco_spares: {len(cells)} cells, {len(moves)} moved pins, {len(spares)} spares")

    def center(instance):
        if instance not in layout.components:
            fail(f"cell {instance} is not in the layout")
        master, x, y, orient = layout.components[instance]
        width, height = lef.macros[master]["size"]
        return (x + width / 2, y + height / 2)

    # Drivers and loads of each existing net once the pins have moved
    moved = {(instance, pin) for instance, pin, _ in moves}
    drivers = {}
    loads = {}
    for net in layout.nets:
        for inst, pin in net.connections:
            if inst == "PIN" or (inst, pin) in moved:
                continue
            if pin in OUTPUTS:
                drivers[net.name] = inst
            else:
                loads.setdefault(net.name, set()).add(inst)
    for instance, pin, net in moves:
        loads.setdefault(net, set()).add(instance)

    # Candidates of each cell, nearest to its logic first
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    candidates = []
    for cell in cells:
        master = f"sg13g2_{cell['kind']}"
        for pin in cell["pins"]:
            if pin not in lef.macros.get(master, {"pins": {}})["pins"]:
                fail(f"{master} has no pin {pin}")
        near = [center(instance) for instance in cell["near"]]
        target = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))
        ranked = sorted((distance(center(spare["name"]), target), spare["name"], spare)
                        for spare in spares if spare["master"] == master)
        if not ranked:
            fail(f"no spare {master}")
        candidates.append(ranked[:args.depth])

    # Farthest driver of an input or load of the output, for one choice of spares
    def reach(choice):
        place = {cell["role"]: center(spare["name"]) for cell, (_, _, spare) in zip(cells, choice)}
        worst = {}
        for cell in cells:
            here = place[cell["role"]]
            far = 0.0
            for pin, net in cell["pins"].items():
                if pin in OUTPUTS:
                    others = [center(inst) for inst in loads.get(net, set())]
                    others += [place[other["role"]] for other in cells
                               if any(n == net and p not in OUTPUTS for p, n in other["pins"].items())]
                else:
                    others = [center(drivers[net])] if net in drivers else []
                    others += [place[other["role"]] for other in cells
                               if any(n == net and p in OUTPUTS for p, n in other["pins"].items())]
                for there in others:
                    far = max(far, distance(here, there))
            worst[cell["role"]] = far
        return worst

    # Distance between the chosen cells that a new net joins, driver to load
    def links(choice):
        place = {cell["role"]: center(spare["name"]) for cell, (_, _, spare) in zip(cells, choice)}
        length = 0.0
        for source in cells:
            for pin, net in source["pins"].items():
                if pin not in OUTPUTS:
                    continue
                for sink in cells:
                    if any(n == net and p not in OUTPUTS for p, n in sink["pins"].items()):
                        length += distance(place[source["role"]], place[sink["role"]])
        return length

    # Search the sets of distinct spares for the least total distance within the bound
    best = None
    searched = 0
    for choice in itertools.product(*candidates):
        names = [spare["name"] for _, _, spare in choice]
        if len(set(names)) != len(names):
            continue
        total = sum(score for score, _, _ in choice)
        if best is not None and total >= best[0]:
            continue
        searched += 1
        worst = reach(choice)
        if max(worst.values()) > args.bound * dbu:
            continue
        total += links(choice)
        if best is None or total < best[0]:
            best = (total, choice, worst)
    if best is None:
        fail(f"no set of spares among the nearest {args.depth} of each kind keeps every driver and load "
             f"within {args.bound:g} um")
    total, choice, worst = best
    print(f"eco_spares: {searched} sets checked, distance to the logic and between the chosen cells {total / dbu:.1f} um")

    lines = []
    for cell, (score, _, spare) in zip(cells, choice):
        master = spare["master"]
        print(f"eco_spares: {cell['role']} {spare['name']} cluster {spare['cluster']}, "
              f"{score / dbu:.1f} um from its logic, farthest driver or load {worst[cell['role']] / dbu:.1f} um")

        # Pins as the layout will carry them: listed ones on their nets, the rest on their ties
        pins = {}
        for net in layout.nets:
            for inst, pin in net.connections:
                if inst == spare["name"]:
                    pins[pin] = net.name
        pins.update(cell["pins"])
        for pin in lef.macros[master]["pins"]:
            if pin not in pins and pin in INPUTS:
                fail(f"{spare['name']} pin {pin} has no net")
        text = " ".join(f"{pin}={pins[pin]}" for pin in sorted(pins))
        lines.append(f"{spare['name']} {master} {spare['cluster']} {spare['x']} {spare['y']} {text}")

    with open(args.out, "w") as out:
        out.write("# Spares used by the release 2.2 ECO, written by scripts/eco_spares.py\n")
        out.write(f"# from {os.path.basename(args.edits)} on the final partition, bound {args.bound:g} um\n")
        out.write("# name master cluster x y pin=net ...\n")
        for line in lines:
            out.write(line + "\n")
    print(f"eco_spares: PASS, {len(lines)} spares written to {args.out}")


if __name__ == "__main__":
    main()
