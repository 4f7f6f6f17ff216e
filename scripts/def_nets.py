# DEF nets and their wiring

import re

LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


class DefError(Exception):
    pass


# Technology and cells from LEF
class Lef:
    def __init__(self, paths):
        self.width = {}
        self.vias = {}
        self.macros = {}
        self.dbu = 1000
        for path in paths:
            self._read(path)

    def _read(self, path):
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                index = self._layer(lines, index, words[1])
            elif words and words[0].upper() == "VIA" and len(words) >= 2:
                index = self._via(lines, index, words[1])
            elif words[:1] == ["MACRO"] and len(words) == 2:
                index = self._macro(lines, index, words[1])
            else:
                index += 1

    def _layer(self, lines, index, name):
        index += 1
        while index < len(lines):
            words = lines[index].split()
            if words[:2] == ["END", name]:
                return index + 1
            if words[:1] == ["WIDTH"] and len(words) == 3 and words[2] == ";":
                self.width[name] = round(float(words[1]) * self.dbu)
            index += 1
        raise DefError(f"LEF layer {name} has no end")

    def _via(self, lines, index, name):
        shapes = []
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["END"] and words[1:2] == [name]:
                self.vias[name] = shapes
                return index + 1
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                box = [round(float(value) * self.dbu) for value in words[1:5]]
                shapes.append((layer, tuple(box)))
            index += 1
        raise DefError(f"LEF via {name} has no end")

    def _macro(self, lines, index, name):
        macro = {"size": (0, 0), "pins": {}}
        pin = None
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            if words[:2] == ["END", name]:
                self.macros[name] = macro
                return index + 1
            if words[:1] == ["SIZE"]:
                macro["size"] = (round(float(words[1]) * self.dbu), round(float(words[3]) * self.dbu))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                macro["pins"].setdefault(pin, [])
            elif words[:1] == ["OBS"]:
                pin = None
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin:
                box = [round(float(value) * self.dbu) for value in words[1:5]]
                macro["pins"][pin].append((layer, tuple(box)))
            index += 1
        raise DefError(f"LEF macro {name} has no end")


# Placement transform of a cell's own coordinates
def place_box(box, origin, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orient in ("N", "R0"):
        points = [(x1, y1), (x2, y2)]
    elif orient in ("S", "R180"):
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient in ("FN", "MY"):
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient in ("FS", "MX"):
        points = [(x1, height - y1), (x2, height - y2)]
    else:
        raise DefError(f"orientation {orient} is not handled")
    xs = [origin[0] + p[0] for p in points]
    ys = [origin[1] + p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


# One wiring element after NEW
class Element:
    def __init__(self, text):
        self.text = text.strip()
        tokens = re.findall(r"\(|\)|[^\s()]+", self.text)
        if not tokens:
            raise DefError("empty wiring element")
        self.layer = tokens[0]
        self.taper = False
        self.points = []
        self.via = None
        self.rect = None
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token == "TAPER":
                self.taper = True
                position += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                raise DefError(f"wiring keyword {token} is not handled: {self.text}")
            elif token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                self.points.append(values)
                position = end + 1
            elif token == "RECT":
                end = tokens.index(")", position)
                self.rect = tuple(int(value) for value in tokens[position + 2:end])
                position = end + 1
            elif token == "VIRTUAL":
                raise DefError(f"VIRTUAL wiring is not handled: {self.text}")
            else:
                if self.via is not None or position != len(tokens) - 1:
                    raise DefError(f"unread wiring token {token}: {self.text}")
                self.via = token
                position += 1
        if not self.points:
            raise DefError(f"wiring element without a point: {self.text}")
        resolved = []
        last = None
        for values in self.points:
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            last = (x, y)
            resolved.append((x, y, ext))
        self.points = resolved
        if len(self.points) > 2 or (len(self.points) == 2 and (self.via or self.rect)):
            raise DefError(f"wiring path of more than one segment is not handled: {self.text}")

    @property
    def kind(self):
        if self.via:
            return "via"
        if self.rect:
            return "rect"
        if len(self.points) == 2:
            return "segment"
        return "point"

    # Layers that the element draws on
    def layers(self, defn):
        if self.via:
            return [layer for layer, _ in defn.via_shapes(self.via)]
        return [self.layer]

    # Shapes as (layer, box) in database units
    def shapes(self, defn, width):
        x, y, _ = self.points[0]
        if self.via:
            return [(layer, (x + b[0], y + b[1], x + b[2], y + b[3])) for layer, b in defn.via_shapes(self.via)]
        if self.rect:
            r = self.rect
            return [(self.layer, (x + r[0], y + r[1], x + r[2], y + r[3]))]
        if len(self.points) == 1:
            return []
        (x1, y1, e1), (x2, y2, e2) = self.points
        half = width // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if x1 == x2:
            low, high = (y1, e1), (y2, e2)
            if low[0] > high[0]:
                low, high = high, low
            return [(self.layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))]
        if y1 == y2:
            low, high = (x1, e1), (x2, e2)
            if low[0] > high[0]:
                low, high = high, low
            return [(self.layer, (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))]
        raise DefError(f"diagonal wire: {self.text}")


# One net of the NETS section
class Net:
    def __init__(self, text):
        self.text = text
        self.changed = False
        body = text.strip()
        if not body.startswith("-") or not body.endswith(";"):
            raise DefError(f"net statement not closed: {body[:80]}")
        body = body[1:-1]
        routed = None
        match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", body)
        head = body
        if match:
            head = body[:match.start()]
            rest = body[match.end():]
            following = re.search(r"\s\+\s+[A-Z]", rest)
            if following:
                raise DefError(f"net property after its wiring is not handled: {body[:80]}")
            self.route_kind = match.group(1)
            routed = rest
        else:
            self.route_kind = None
        words = head.split(None, 1)
        self.name = words[0]
        remainder = words[1] if len(words) > 1 else ""
        properties_at = remainder.find("+")
        connection_text = remainder if properties_at < 0 else remainder[:properties_at]
        self.properties = "" if properties_at < 0 else remainder[properties_at:].strip()
        self.connections = [tuple(pair) for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connection_text)]
        self.ndr = None
        ndr = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", self.properties)
        if ndr:
            self.ndr = ndr.group(1)
        self.elements = []
        if routed is not None:
            self.elements = [Element(part) for part in re.split(r"\bNEW\b", routed) if part.strip()]

    def write(self):
        if not self.changed:
            return self.text
        lines = [f"    - {self.name}"]
        for start in range(0, len(self.connections), 6):
            chunk = " ".join(f"( {inst} {pin} )" for inst, pin in self.connections[start:start + 6])
            lines.append(f"      {chunk}")
        if self.properties:
            lines.append(f"      {self.properties}")
        for number, element in enumerate(self.elements):
            lead = f"+ {self.route_kind or 'ROUTED'}" if number == 0 else "NEW"
            lines.append(f"      {lead} {element.text}")
        lines[-1] += " ;"
        return "\n".join(lines) + "\n"


# A whole DEF, with its components and nets parsed
class Def:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        start = re.search(r"^NETS (\d+) ;\n", text, re.M)
        end = re.search(r"^END NETS\n", text, re.M)
        if not start or not end:
            raise DefError(f"{path} has no NETS section")
        self.before = text[:start.start()]
        self.after = text[end.start():]
        self.nets = []
        for chunk in re.split(r"\n(?=\s*- )", text[start.end():end.start()]):
            if chunk.strip():
                self.nets.append(Net(chunk.rstrip("\n") + "\n"))
        if len(self.nets) != int(start.group(1)):
            raise DefError(f"{path}: NETS says {start.group(1)}, {len(self.nets)} read")
        self.by_name = {net.name: net for net in self.nets}
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        for line in re.split(r";\s*\n", section.group(1)):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             line, re.S)
            if match:
                self.components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                   match.group(5))
        self.def_vias = {}
        vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
        if vias:
            for line in vias.group(1).split(";"):
                match = re.match(r"\s*-\s+(\S+)(.*)", line, re.S)
                if match:
                    self.def_vias[match.group(1)] = self._generated_via(match.group(2))
        self.ndr_width = {}
        rules = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
        if rules:
            for rule in rules.group(1).split(";"):
                name = re.search(r"-\s+(\S+)", rule)
                if name:
                    for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule):
                        self.ndr_width[(name.group(1), layer)] = int(width)

    # Shapes of a via generated by a via rule
    def _generated_via(self, text):
        values = dict(re.findall(r"\+\s+(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS)\s+([^+]*)", text))
        if "LAYERS" not in values:
            raise DefError(f"generated via without layers: {text}")
        bottom, cut, top = values["LAYERS"].split()
        cut_x, cut_y = (int(v) for v in values["CUTSIZE"].split())
        space_x, space_y = (int(v) for v in values["CUTSPACING"].split())
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in values["ENCLOSURE"].split())
        rows, cols = (int(v) for v in values.get("ROWCOL", "1 1").split())
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        half_x, half_y = width // 2, height // 2
        return [(bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)),
                (cut, (-half_x, -half_y, half_x, half_y)),
                (top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))]

    def via_shapes(self, name):
        if name in self.def_vias:
            return self.def_vias[name]
        if name in self.lef.vias:
            return self.lef.vias[name]
        raise DefError(f"via {name} is not defined")

    def wire_width(self, net, element):
        if net.ndr and not element.taper and (net.ndr, element.layer) in self.ndr_width:
            return self.ndr_width[(net.ndr, element.layer)]
        if element.layer not in self.lef.width:
            raise DefError(f"layer {element.layer} has no width")
        return self.lef.width[element.layer]

    def element_shapes(self, net, element):
        width = self.wire_width(net, element) if element.kind == "segment" else 0
        return element.shapes(self, width)

    # Pin shapes of a placed cell
    def pin_shapes(self, instance, pin):
        master, x, y, orient = self.components[instance]
        macro = self.lef.macros[master]
        return [(layer, place_box(box, (x, y), orient, macro["size"])) for layer, box in macro["pins"][pin]]

    def write(self, path):
        with open(path, "w") as out:
            out.write(self.before)
            out.write(f"NETS {len(self.nets)} ;\n")
            for net in self.nets:
                out.write(net.write())
            out.write(self.after)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]
