#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
BUCKET = 5000


class ParseError(Exception):
    pass


# TECHNOLOGY
def read_tech_lef(path):
    """Default width of each routing layer and the metal of each fixed via, in microns."""
    text = open(path).read()
    widths = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"TYPE\s+ROUTING", body):
            widths[match.group(1)] = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1))
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\b", text, re.M | re.S):
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *(float(v) for v in words[1:5])))
        vias[match.group(1)] = rects
    return widths, vias


# DEF STATEMENTS
def statements(lines, first):
    """Statements of a DEF section as token lists, with the line each one starts on."""
    tokens = []
    start = first
    for number, line in enumerate(lines, first):
        if line.startswith("END "):
            return
        if not tokens:
            start = number
        words = line.split()
        tokens.extend(words)
        if words and words[-1] == ";":
            yield start, tokens[:-1]
            tokens = []


def via_rule_rects(tokens, units):
    """Metal of a via made from a VIARULE, as the DEF's VIAS section gives it."""
    values = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"via definition: {' '.join(tokens)}")
        key = tokens[index + 1]
        count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                 "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}.get(key)
        if count is None:
            raise ParseError(f"via definition key {key}")
        values[key] = tokens[index + 2:index + 2 + count]
        index += 2 + count
    cut_x, cut_y = (int(v) for v in values["CUTSIZE"])
    space_x, space_y = (int(v) for v in values["CUTSPACING"])
    rows, columns = (int(v) for v in values.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in values["ENCLOSURE"])
    origin_x, origin_y = (int(v) for v in values.get("ORIGIN", ["0", "0"]))
    offset = [int(v) for v in values.get("OFFSET", ["0"] * 4)]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = values["LAYERS"]
    rects = []
    for layer, enc_x, enc_y, off_x, off_y in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                (top, top_x, top_y, offset[2], offset[3])):
        x = origin_x + off_x
        y = origin_y + off_y
        rects.append((layer, (x - half_x - enc_x) / units, (y - half_y - enc_y) / units,
                      (x + half_x + enc_x) / units, (y + half_y + enc_y) / units))
    return rects


def parse_point(tokens, index, last):
    """A point ( x y [ext] ), where * repeats the last coordinate."""
    end = tokens.index(")", index)
    words = tokens[index + 1:end]
    if len(words) not in (2, 3):
        raise ParseError(f"point {' '.join(tokens[index:end + 1])}")
    x = last[0] if words[0] == "*" else int(words[0])
    y = last[1] if words[1] == "*" else int(words[1])
    ext = None if len(words) == 2 or words[2] == "*" else int(words[2])
    return (x, y), ext, end + 1


# LAYOUT
class Layout:
    def __init__(self, def_path, tech_lef):
        self.widths, lef_vias = read_tech_lef(tech_lef)
        self.units = 1000
        self.vias = {}
        self.rules = {}
        self.net_names = []
        self.net_rules = []
        self.supplies = set()
        self.shapes = []
        self.spaced = None
        self.unruled_route_line = None
        self.lef_vias = lef_vias
        self.read(def_path)

    def via_rects(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef_vias:
            return self.lef_vias[name]
        raise ParseError(f"unknown via {name}")

    def read(self, path):
        lines = open(path).read().split("\n")
        number = 0
        while number < len(lines):
            line = lines[number]
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                self.units = int(words[3])
            elif words[:1] == ["VIAS"]:
                for _, tokens in statements(lines[number + 1:], number + 2):
                    self.vias[tokens[1]] = via_rule_rects(tokens[2:], self.units) \
                        if "VIARULE" in tokens else self.via_shapes(tokens)
            elif words[:1] == ["NONDEFAULTRULES"]:
                for _, tokens in statements(lines[number + 1:], number + 2):
                    self.read_rule(tokens)
            elif words[:1] in (["SPECIALNETS"], ["NETS"]) and self.spaced is None:
                self.spaced = {layer for layers in self.rules.values()
                               for layer, values in layers.items() if "SPACING" in values}
            if words[:1] == ["SPECIALNETS"]:
                for _, tokens in statements(lines[number + 1:], number + 2):
                    self.read_net(tokens, special=True)
            elif words[:1] == ["NETS"]:
                for start, tokens in statements(lines[number + 1:], number + 2):
                    if self.read_net(tokens, special=False) and self.unruled_route_line is None:
                        self.unruled_route_line = start + 1
            number += 1
        if not self.net_names:
            raise ParseError("no NETS section")

    def via_shapes(self, tokens):
        rects = []
        index = 2
        while index < len(tokens):
            if tokens[index:index + 2] != ["+", "RECT"]:
                raise ParseError(f"via definition: {' '.join(tokens)}")
            layer = tokens[index + 2]
            (x1, y1), _, index = parse_point(tokens, index + 3, (0, 0))
            (x2, y2), _, index = parse_point(tokens, index, (0, 0))
            rects.append((layer, x1 / self.units, y1 / self.units, x2 / self.units, y2 / self.units))
        return rects

    def read_rule(self, tokens):
        layers = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise ParseError(f"rule {tokens[1]}: {tokens[index]}")
            key = tokens[index + 1]
            if key == "LAYER":
                layer = tokens[index + 2]
                index += 3
                values = {}
                while index < len(tokens) and tokens[index] != "+":
                    values[tokens[index]] = int(tokens[index + 1])
                    index += 2
                layers[layer] = values
            elif key in ("VIA", "VIARULE", "MINCUTS"):
                index += 4 if key == "MINCUTS" else 3
            elif key == "HARDSPACING":
                index += 2
            else:
                raise ParseError(f"rule {tokens[1]}: {key}")
        self.rules[tokens[1]] = layers

    def add(self, layer, box, net, judged):
        if layer in self.spaced:
            self.shapes.append((layer, *box, net, judged))

    def read_net(self, tokens, special):
        """Shapes of one net. Returns whether it is an unruled routed net."""
        net = len(self.net_names)
        name = tokens[1]
        rule = None
        if "NONDEFAULTRULE" in tokens:
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
            if rule not in self.rules:
                raise ParseError(f"net {name}: unknown rule {rule}")
        self.net_names.append(name)
        self.net_rules.append(rule)
        if special:
            self.supplies.add(net)
        index = 0
        routed = False
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and (token == "NEW" or tokens[index - 1] == "+"):
                routed = True
                index = self.read_path(tokens, index + 1, net, rule, special)
            elif token == "SHIELD" and tokens[index - 1] == "+":
                raise ParseError(f"net {name}: shield wiring")
            else:
                index += 1
        return routed and rule is None and not special

    def read_path(self, tokens, index, net, rule, special):
        layer = tokens[index]
        index += 1
        taper = False
        width = None
        if special:
            width = int(tokens[index])
            index += 1
            while index < len(tokens) and tokens[index] == "+":
                if tokens[index + 1] not in ("SHAPE", "MASK", "STYLE"):
                    raise ParseError(f"special wire option {tokens[index + 1]}")
                index += 3
        else:
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                taper = taper or tokens[index] in ("TAPER", "TAPERRULE")
                index += 1 if tokens[index] == "TAPER" else 2
        ruled = rule is not None and not taper
        if width is None:
            if ruled and "WIDTH" in self.rules[rule].get(layer, {}):
                width = self.rules[rule][layer]["WIDTH"]
            else:
                width = round(self.widths[layer] * self.units)
        last = None
        last_ext = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                point, ext, index = parse_point(tokens, index, last)
                if last is not None and width > 0:
                    self.add_segment(layer, last, last_ext, point, ext, width, net, "wire" if ruled else None)
                last, last_ext = point, ext
            elif token == "RECT":
                end = tokens.index(")", index)
                if tokens[index + 1] != "(" or end != index + 6:
                    raise ParseError(f"patch {' '.join(tokens[index:end + 1])}")
                x1, y1, x2, y2 = (int(v) for v in tokens[index + 2:end])
                index = end + 1
                self.add(layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2), net,
                         "patch" if ruled else None)
            elif token == "VIRTUAL":
                last, _, index = parse_point(tokens, index + 1, last)
            elif token == "MASK":
                index += 2
            elif token in ORIENTATIONS:
                raise ParseError(f"turned via at {last}")
            else:
                for via_layer, x1, y1, x2, y2 in self.via_rects(token):
                    box = (last[0] + round(x1 * self.units), last[1] + round(y1 * self.units),
                           last[0] + round(x2 * self.units), last[1] + round(y2 * self.units))
                    self.add(via_layer, box, net, "via" if ruled else None)
                index += 1
        return index

    def add_segment(self, layer, start, start_ext, end, end_ext, width, net, judged):
        half = width // 2
        ext_a = half if start_ext is None else start_ext
        ext_b = half if end_ext is None else end_ext
        (x1, y1), (x2, y2) = start, end
        if x1 == x2:
            low, high = sorted(((y1, ext_a), (y2, ext_b)))
            box = (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
        elif y1 == y2:
            low, high = sorted(((x1, ext_a), (x2, ext_b)))
            box = (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
        else:
            raise ParseError(f"diagonal wire from {start} to {end}")
        self.add(layer, box, net, judged)


# SPACING
def distance(a, b):
    dx = max(0, b[1] - a[3], a[1] - b[3])
    dy = max(0, b[2] - a[4], a[2] - b[4])
    return math.hypot(dx, dy)


def measure(layout):
    spacing = {}
    for layers in layout.rules.values():
        for layer, values in layers.items():
            if "SPACING" in values:
                spacing[layer] = max(spacing.get(layer, 0), values["SPACING"])
    buckets = collections.defaultdict(list)
    ruled_shapes = [shape for shape in layout.shapes if shape[6]]
    for number, shape in enumerate(ruled_shapes):
        reach = spacing[shape[0]]
        for bx in range((shape[1] - reach) // BUCKET, (shape[3] + reach) // BUCKET + 1):
            for by in range((shape[2] - reach) // BUCKET, (shape[4] + reach) // BUCKET + 1):
                buckets[shape[0], bx, by].append(number)
    closest = {kind: [math.inf] * len(ruled_shapes) for kind in ("signal", "supply")}
    neighbour = {kind: [None] * len(ruled_shapes) for kind in ("signal", "supply")}
    for shape in layout.shapes:
        kind = "supply" if shape[5] in layout.supplies else "signal"
        if shape[0] not in spacing:
            continue
        seen = set()
        for bx in range(shape[1] // BUCKET, shape[3] // BUCKET + 1):
            for by in range(shape[2] // BUCKET, shape[4] // BUCKET + 1):
                for number in buckets.get((shape[0], bx, by), ()):
                    if number in seen or ruled_shapes[number][5] == shape[5]:
                        continue
                    seen.add(number)
                    gap = distance(ruled_shapes[number], shape)
                    if gap < closest[kind][number]:
                        closest[kind][number] = gap
                        neighbour[kind][number] = shape[5]
    return spacing, ruled_shapes, closest, neighbour


# BAD COPY
def plant(layout, def_path, out_path, ruled_shapes):
    """A copy with a wire of an unruled net beside the longest ruled wire, at the layer's own spacing."""
    if layout.unruled_route_line is None:
        raise ParseError("no unruled routed net to plant a wire on")
    wires = [shape for shape in ruled_shapes if shape[6] == "wire"]
    layer, x1, y1, x2, y2, net, _ = max(wires, key=lambda s: max(s[3] - s[1], s[4] - s[2]))
    pitch = round(2 * layout.widths[layer] * layout.units)
    if x2 - x1 > y2 - y1:
        y = (y1 + y2) // 2 + pitch
        line = f"      NEW {layer} ( {x1 + pitch} {y} ) ( {x2 - pitch} {y} )"
    else:
        x = (x1 + x2) // 2 + pitch
        line = f"      NEW {layer} ( {x} {y1 + pitch} ) ( {x} {y2 - pitch} )"
    planted = False
    with open(def_path) as source, open(out_path, "w") as out:
        for number, text in enumerate(source, 1):
            if not planted and number >= layout.unruled_route_line and "ROUTED" in text.split():
                closing = text.rstrip().endswith(";")
                out.write(text.rstrip().rstrip(";").rstrip() + "\n" + line + (" ;" if closing else "") + "\n")
                planted = True
            else:
                out.write(text)
    if not planted:
        raise ParseError("no routed line to plant a wire after")
    print(f"planted beside {layout.net_names[net]}: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description="Spacing of the routed nets that carry a non-default rule.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rule", help="rule that must be present")
    parser.add_argument("--plant", metavar="OUT_DEF", help="write a copy with one wire too close to a ruled wire")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    try:
        layout = Layout(args.def_path, args.tech_lef)
        spacing, ruled_shapes, closest, neighbour = measure(layout)
        if args.plant:
            plant(layout, args.def_path, args.plant, ruled_shapes)
            return
    except (ParseError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"clock spacing: cannot read {args.def_path}: {error}")

    # RULES AND NETS
    units = layout.units
    counts = collections.Counter(rule for rule in layout.net_rules if rule)
    if args.rule and args.rule not in layout.rules:
        print(f"rule {args.rule}: not in {args.def_path}")
    for rule, count in sorted(counts.items()):
        layers = ", ".join(f"{layer} {values['SPACING'] / units:.3f} um"
                           for layer, values in layout.rules[rule].items() if "SPACING" in values)
        print(f"rule {rule}: {count} nets, spacing {layers}")

    # SHAPES CLOSER THAN THE RULE
    # Supply shapes are quiet neighbours, so they are listed but do not fail the check.
    shapes = collections.Counter()
    length = collections.Counter()
    near = {kind: collections.Counter() for kind in closest}
    least = {kind: {} for kind in closest}
    for number, shape in enumerate(ruled_shapes):
        key = (shape[0], shape[6])
        shapes[key] += 1
        if shape[6] == "wire":
            length[key] += max(shape[3] - shape[1], shape[4] - shape[2]) / units
        for kind in closest:
            gap = closest[kind][number]
            if gap < spacing[shape[0]]:
                near[kind][key] += 1
            least[kind][key] = min(least[kind].get(key, math.inf), gap)
    print(f"{'layer':6} {'shapes':6} {'count':>7} {'wire um':>9} {'closer':>7} {'closest um':>10} "
          f"{'closer to supply':>16} {'closest um':>10}")
    for key in sorted(shapes):
        wire = f"{length[key]:9.0f}" if key[1] == "wire" else f"{'':9}"
        gaps = [f"{least[kind][key] / units:10.3f}" if least[kind][key] < math.inf else f"{'none':>10}"
                for kind in ("signal", "supply")]
        print(f"{key[0]:6} {key[1]:6} {shapes[key]:7d} {wire} {near['signal'][key]:7d} {gaps[0]} "
              f"{near['supply'][key]:16d} {gaps[1]}")
    for kind in ("signal", "supply"):
        order = sorted(range(len(ruled_shapes)), key=lambda n: closest[kind][n])
        for number in order[:args.worst]:
            layer, x1, y1, x2, y2, net, shape_kind = ruled_shapes[number]
            if closest[kind][number] >= spacing[layer]:
                break
            print(f"  {layer} {shape_kind} ({x1 / units:.3f} {y1 / units:.3f}) ({x2 / units:.3f} {y2 / units:.3f}) "
                  f"of {layout.net_names[net]}: {closest[kind][number] / units:.3f} um from "
                  f"{layout.net_names[neighbour[kind][number]]}")
    print("not judged: wire written as taper, and cell and macro shapes")
    failed = not counts or sum(near["signal"].values()) > 0 or (args.rule and counts[args.rule] == 0)
    print(f"clock spacing: {'MISSED' if failed else 'met'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
