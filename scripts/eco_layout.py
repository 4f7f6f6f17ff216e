#!/usr/bin/env python3
# Metal-only ECO of a routed DEF: netlist edits, cuts, routing session and splice

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_nets  # noqa: E402
from def_nets import touches  # noqa: E402

ALLOWED = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}


def fail(message):
    print(f"eco_layout: FAIL, {message}")
    sys.exit(1)


def read_used(path):
    used = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) < 6:
            fail(f"{path} line {number} is not read")
        used.append({"name": words[0], "pins": dict(word.split("=", 1) for word in words[5:])})
    return used


def read_moves(path):
    moves = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["move"]:
            if len(words) != 4:
                fail(f"{path}: move line is not read: {line.strip()}")
            moves.append((words[1], words[2], words[3]))
    return moves


def pin_shapes(layout, instance, pin):
    return layout.pin_shapes(instance, pin)


# Remove the branches that lead to pins, keeping what joins the other pins
# An element goes when the other pins stay joined without it, starting at the
# leaving pins and spreading only through removed elements, and never above
# Metal3.
def cut(layout, net, leaving):
    shapes = [layout.element_shapes(net, element) for element in net.elements]
    target = [shape for inst, p in leaving for shape in pin_shapes(layout, inst, p)]
    others = [(inst, p) for inst, p in net.connections if (inst, p) not in leaving and inst != "PIN"]
    other_shapes = [pin_shapes(layout, inst, p) for inst, p in others]

    def touching(i, pool):
        return any(la == lb and touches(ba, bb) for la, ba in shapes[i] for lb, bb in pool)

    neighbours = {i: set() for i in range(len(shapes))}
    for i in range(len(shapes)):
        for j in range(i + 1, len(shapes)):
            if touching(i, shapes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    at_pin = {k: {i for i in range(len(shapes)) if touching(i, pool)} for k, pool in enumerate(other_shapes)}

    # Groups of the other pins over the kept elements
    def joined(kept):
        parent = {i: i for i in kept}

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        for i in kept:
            for j in neighbours[i]:
                if j in parent:
                    parent[find(i)] = find(j)
        roots = set()
        for k in at_pin:
            pins = {find(i) for i in at_pin[k] if i in parent}
            roots.add(min(pins) if pins else ("alone", k))
        return len(roots)

    kept = set(range(len(shapes)))
    start_groups = joined(kept)
    queue = [i for i in range(len(shapes)) if touching(i, target)]
    seen = set()
    while queue:
        i = queue.pop(0)
        if i in seen:
            continue
        seen.add(i)
        if any(i in at_pin[k] for k in at_pin):
            continue
        if not {layer for layer, _ in shapes[i]} <= ALLOWED:
            continue
        if joined(kept - {i}) > start_groups:
            continue
        kept.discard(i)
        queue.extend(sorted(neighbours[i] - seen))

    # Keep one wire under a kept via whose pad would stand alone on its layer
    # The pad alone is below the minimum area, so the shortest removed wire on
    # that layer stays as a stub, away from the pins that leave.
    original = set(kept)
    for v in sorted(original):
        if not net.elements[v].via:
            continue
        for layer, box in shapes[v]:
            if not layer.startswith("Metal"):
                continue
            beside = [k for k in neighbours[v] & kept
                      if not net.elements[k].via and any(la == layer for la, _ in shapes[k])]
            on_pin = any(la == layer and touches(box, pb) for pool in other_shapes for la, pb in pool)
            if beside or on_pin:
                continue
            stubs = [i for i in neighbours[v] - kept
                     if not net.elements[i].via and not touching(i, target)
                     and any(la == layer for la, _ in shapes[i])]
            if stubs:
                kept.add(min(stubs, key=lambda i: sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in shapes[i])))

    if any(touching(k, target) for k in kept):
        fail(f"{net.name}: the wiring still reaches {' '.join(map(' '.join, leaving))} after the cut")
    lost = [net.elements[i] for i in range(len(shapes)) if i not in kept]
    net.elements = [net.elements[i] for i in range(len(shapes)) if i in kept]
    net.connections = [c for c in net.connections if c not in leaving]
    net.changed = True
    return lost


# Paths that draw a box exactly
# A path's width must be even to centre it on the grid, so a box of odd width
# is drawn as two overlapping paths of even width.
def box_paths(name, layer, x1, y1, x2, y2):
    horizontal = x2 - x1 >= y2 - y1
    low, high = (y1, y2) if horizontal else (x1, x2)
    width = high - low
    if width < 2:
        fail(f"{name}: shape of width {width} on {layer}")
    spans = [(low, high)] if width % 2 == 0 else [(low, high - 1), (low + 1, high)]
    paths = []
    for a, b in spans:
        middle = (a + b) // 2
        if horizontal:
            paths.append(f"{layer} {b - a} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )")
        else:
            paths.append(f"{layer} {b - a} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )")
    return paths


# Special-net text of one held net, every shape drawn as a path
def special_text(layout, net):
    parts = []
    for element in net.elements:
        if element.via:
            x, y, _ = element.points[0]
            parts.append(f"{element.layer} 0 ( {x} {y} ) {element.via}")
            continue
        for layer, (x1, y1, x2, y2) in layout.element_shapes(net, element):
            parts.extend(box_paths(net.name, layer, x1, y1, x2, y2))
    connections = " ".join(f"( {inst} {pin} )" for inst, pin in net.connections if inst != "PIN")
    text = f"    - {net.name} {connections} + USE SIGNAL"
    if parts:
        text += "\n      + ROUTED " + "\n      NEW ".join(parts)
    return text + " ;\n"


def prepare(args):
    lef = def_nets.Lef(args.lef)
    layout = def_nets.Def(args.def_path, lef)
    used = read_used(args.used)
    moves = read_moves(args.edits)

    # Pin changes: (instance, pin, old net, new net)
    owner = {}
    for net in layout.nets:
        for inst, pin in net.connections:
            owner[(inst, pin)] = net.name
    changes = []
    for spare in used:
        if spare["name"] not in layout.components:
            fail(f"{spare['name']} is not in the layout")
        for pin, net in spare["pins"].items():
            old = owner.get((spare["name"], pin))
            # The flop's clock is on the tree already, or on the clock port before the tree
            if pin == "CLK":
                continue
            if old != net:
                changes.append((spare["name"], pin, old, net))
    for instance, pin, net in moves:
        old = owner.get((instance, pin))
        if old is None:
            fail(f"{instance} {pin} is on no net")
        changes.append((instance, pin, old, net))

    # Layers of each existing net that the edits touch, before any cut
    touched = sorted({net for _, _, old, new in changes for net in (old, new) if net in layout.by_name})
    for name in touched:
        layers = {layer for element in layout.by_name[name].elements for layer in element.layers(layout)}
        print(f"eco_layout: {name} runs on {' '.join(sorted(layers, key=def_nets.LAYER_ORDER.index)) or 'no layer'}")

    # Netlist edits alone, on a layout without wiring to cut
    if args.netlist_only:
        for instance, pin, old, new in changes:
            if old is not None:
                net = layout.by_name[old]
                net.connections = [c for c in net.connections if c != (instance, pin)]
                net.changed = True
            if new not in layout.by_name:
                net = def_nets.Net(f"- {new} + USE SIGNAL ;\n")
                layout.nets.append(net)
                layout.by_name[new] = net
            net = layout.by_name[new]
            net.connections.append((instance, pin))
            net.changed = True
        layout.write(args.patched)
        print(f"eco_layout: {len(changes)} pin changes written to {args.patched}, no wiring changed")
        return

    if not args.session or not args.report:
        fail("prepare needs --session and --report, or --netlist-only")

    # Tie nets that lose loads, routed again with the loads that stay
    # They lie wholly on Metal1 to Metal3 inside their cluster and run over
    # the pins that the ECO takes, so they are rewired rather than cut.
    report = {"cuts": [], "taps": [], "new_nets": [], "rewired": [], "changes": changes}
    clusters = sorted({spare["name"].split("_")[1] for spare in used})
    rewired = []
    for net in layout.nets:
        words = net.name.split("_")
        if len(words) == 4 and words[0] == "spare" and words[1] in clusters and words[2] in ("lo", "hi"):
            leaving = {(inst, pin) for inst, pin, old, new in changes if old == net.name}
            if not leaving:
                continue
            layers = {layer for element in net.elements for layer in element.layers(layout)}
            if not layers <= ALLOWED:
                fail(f"{net.name} has wiring on {' '.join(sorted(layers - ALLOWED))}")
            report["rewired"].append({"net": net.name, "elements": [e.text for e in net.elements],
                                      "leaving": sorted(leaving)})
            net.elements = []
            net.connections = [c for c in net.connections if c not in leaving]
            net.changed = True
            rewired.append(net.name)
            print(f"eco_layout: tie net {net.name} rewired, {len(leaving)} loads leave, "
                  f"{len(net.connections) - 1} stay")

    # Cut the pins that leave each other existing net
    leaving = {}
    for instance, pin, old, new in changes:
        if old is not None and old not in rewired:
            leaving.setdefault(old, []).append((instance, pin))
    for old, pins in sorted(leaving.items()):
        net = layout.by_name[old]
        lost = cut(layout, net, pins)
        layers = sorted({layer for element in lost for layer in element.layers(layout)},
                        key=def_nets.LAYER_ORDER.index)
        names = ", ".join(f"{inst} {pin}" for inst, pin in pins)
        print(f"eco_layout: cut {old} at {names}: {len(lost)} elements on {' '.join(layers) or 'no layer'}")
        report["cuts"].append({"net": old, "pins": pins, "elements": [element.text for element in lost]})

    gained = {}
    # Nets that the router makes: new nets, tie nets, and a branch from each existing net to its new pins
    for instance, pin, old, new in changes:
        gained.setdefault(new, []).append((instance, pin))
    routes = [{"name": name, "net": name, "pins": list(layout.by_name[name].connections)} for name in rewired]
    for name, pins in sorted(gained.items()):
        if name in layout.by_name:
            net = layout.by_name[name]
            if not net.connections:
                fail(f"{name} has no pins to tap")
            for instance, pin in pins:
                center = box_center(pin_shapes(layout, instance, pin))
                tap = tap_point(layout, net, center)
                routes.append({"name": f"eco_branch_{len(routes)}", "net": name, "pins": [(instance, pin)],
                               "tap": tap})
                report["taps"].append({"net": name, "pin": (instance, pin), "tap": tap})
                print(f"eco_layout: branch of {name} to {instance} {pin} from {tap['layer']} "
                      f"({tap['box'][0] / layout.dbu:.2f} {tap['box'][1] / layout.dbu:.2f}), "
                      f"{distance(box_center([(tap['layer'], tap['box'])]), center) / layout.dbu:.1f} um away")
            net.connections.extend(pins)
            net.changed = True
        else:
            routes.append({"name": name, "net": name, "pins": pins})
            report["new_nets"].append({"net": name, "pins": pins})
            print(f"eco_layout: new net {name} with {len(pins)} pins")
    for spare in used:
        for pin, net in spare["pins"].items():
            if net not in layout.by_name and not any(r["net"] == net for r in routes):
                fail(f"{net} of {spare['name']} is not made")

    # Patched DEF before routing, with the new nets unrouted
    routed_pins = {tuple(p) for r in routes for p in r["pins"]}
    for name in [r["net"] for r in routes if r["net"] not in layout.by_name]:
        pins = [p for r in routes if r["net"] == name for p in r["pins"]]
        net = def_nets.Net("- " + name + " " + " ".join(f"( {i} {p} )" for i, p in pins) + " + USE SIGNAL ;\n")
        net.changed = True
        layout.nets.append(net)
        layout.by_name[name] = net
    layout.write(args.patched)

    # Routing session: every other net held as special wiring
    with open(args.session, "w") as out:
        before = layout.before
        marker = "SPECIALNETS "
        start = before.find(marker)
        if start < 0:
            fail("the DEF has no SPECIALNETS section ahead of NETS")
        count_end = before.index(";", start)
        special_count = int(before[start + len(marker):count_end])
        end = before.index("END SPECIALNETS", start)
        new_nets = {r["net"] for r in routes if r["name"] == r["net"]}
        held = [net for net in layout.nets if net.name not in new_nets]
        held_text = []
        for net in held:
            copy = def_nets.Net(net.write())
            copy.connections = [c for c in copy.connections if c not in routed_pins]
            tapped = {r["tap"]["element"] for r in routes if r.get("tap") and r["net"] == net.name}
            copy.elements = [element for element in copy.elements if element.text not in tapped]
            held_text.append(special_text(layout, copy))
        pins_at = before.find("PINS ")
        pins_end = before.index("END PINS", pins_at)
        pin_count_end = before.index(";", pins_at)
        pin_count = int(before[pins_at + 5:pin_count_end])
        taps = [r for r in routes if "tap" in r]
        tap_text = ""
        for r in taps:
            x1, y1, x2, y2 = r["tap"]["box"]
            cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
            tap_text += (f"    - {r['name']} + NET {r['name']} + DIRECTION INPUT + USE SIGNAL\n"
                         f"      + LAYER {r['tap']['layer']} ( {x1 - cx} {y1 - cy} ) ( {x2 - cx} {y2 - cy} )"
                         f" + FIXED ( {cx} {cy} ) N ;\n")
        before = (before[:pins_at] + f"PINS {pin_count + len(taps)} ;" + before[pin_count_end + 1:pins_end]
                  + tap_text + before[pins_end:])
        start = before.find(marker)
        count_end = before.index(";", start)
        end = before.index("END SPECIALNETS", start)
        out.write(before[:start])
        out.write(f"SPECIALNETS {special_count + len(held)} ;")
        out.write(before[count_end + 1:end])
        out.write("".join(held_text))
        out.write(before[end:])
        out.write(f"NETS {len(routes)} ;\n")
        for r in routes:
            pins = " ".join(f"( {i} {p} )" for i, p in r["pins"])
            if "tap" in r:
                pins = f"( PIN {r['name']} ) " + pins
            out.write(f"    - {r['name']} {pins} + USE SIGNAL ;\n")
        out.write(layout.after)
    report["routes"] = routes
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"eco_layout: {len(changes)} pin changes, {len(report['cuts'])} cuts, {len(routes)} nets to route, "
          f"{len(held)} nets held")


# Tap on an existing net: the free middle of its nearest Metal2 or Metal3 wire
# The router reaches it as a pin of the branch, kept clear of the net's other
# shapes, so that the session sees no short between the net and its branch.
def tap_point(layout, net, toward, clearance=300, shortest=600):
    shapes = [layout.element_shapes(net, element) for element in net.elements]
    best = None
    for i, element in enumerate(net.elements):
        if element.kind != "segment" or element.layer not in ("Metal2", "Metal3"):
            continue
        layer, (x1, y1, x2, y2) = shapes[i][0]
        horizontal = x2 - x1 >= y2 - y1
        low, high = (x1, x2) if horizontal else (y1, y2)
        blocked = []
        for j, others in enumerate(shapes):
            if j == i:
                continue
            for other_layer, box in others:
                if other_layer == layer and touches(box, (x1, y1, x2, y2)):
                    a, b = (box[0], box[2]) if horizontal else (box[1], box[3])
                    blocked.append((a - clearance, b + clearance))
        blocked.append((low - clearance, low + clearance))
        blocked.append((high - clearance, high + clearance))
        edges = sorted(blocked)
        position = low
        for a, b in edges + [(high, high)]:
            if a - position >= shortest:
                start, end = position, a
                box = (start, y1, end, y2) if horizontal else (x1, start, x2, end)
                gap = distance(box_center([(layer, box)]), toward)
                if best is None or gap < best[0]:
                    best = (gap, {"layer": layer, "box": box, "element": element.text})
            position = max(position, b)
    if best is None:
        fail(f"{net.name} has no Metal2 or Metal3 wire with {shortest / layout.dbu:.2f} um free to tap")
    return best[1]


def box_center(shapes):
    xs = [b[0] for _, b in shapes] + [b[2] for _, b in shapes]
    ys = [b[1] for _, b in shapes] + [b[3] for _, b in shapes]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def splice(args):
    lef = def_nets.Lef(args.lef)
    layout = def_nets.Def(args.patched, lef)
    session = def_nets.Def(args.routed, lef)
    report = json.load(open(args.report))
    for r in report["routes"]:
        if len(r["pins"]) + ("tap" in r) < 2:
            print(f"eco_layout: {r['net']} keeps only its driver and has no wiring")
            continue
        routed = session.by_name.get(r["name"])
        if routed is None or not routed.elements:
            fail(f"{r['name']} has no wiring in the routed session")
        layers = {layer for element in routed.elements for layer in element.layers(session)}
        if not layers <= ALLOWED:
            fail(f"{r['name']} is routed on {' '.join(sorted(layers - ALLOWED))}")
        for element in routed.elements:
            if element.via and element.via in session.def_vias and element.via not in layout.def_vias:
                fail(f"{r['name']} uses via {element.via}, which the layout does not define")
        net = layout.by_name[r["net"]]
        net.elements.extend(routed.elements)
        net.route_kind = net.route_kind or "ROUTED"
        net.changed = True
        length = sum(abs(e.points[0][0] - e.points[1][0]) + abs(e.points[0][1] - e.points[1][1])
                     for e in routed.elements if e.kind == "segment") / layout.dbu
        print(f"eco_layout: {r['name']} into {r['net']}: {len(routed.elements)} elements, {length:.1f} um, "
              f"{' '.join(sorted(layers, key=def_nets.LAYER_ORDER.index))}")
    layout.write(args.out)
    print(f"eco_layout: spliced into {args.out}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    first = sub.add_parser("prepare")
    first.add_argument("--def", dest="def_path", required=True)
    first.add_argument("--used", required=True)
    first.add_argument("--edits", required=True)
    first.add_argument("--patched", required=True)
    first.add_argument("--session")
    first.add_argument("--report")
    first.add_argument("--netlist-only", action="store_true")
    first.add_argument("--lef", nargs="+", required=True)
    second = sub.add_parser("splice")
    second.add_argument("--patched", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--report", required=True)
    second.add_argument("--out", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else splice(args)


if __name__ == "__main__":
    main()
