#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import tomllib

STRAP_LAYER = "met5"
SHOWN = 5
WIRE_KEYS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
PATH_OPTIONS = {"SHAPE", "MASK"}

End = collections.namedtuple("End", "net side edge y width")
Point = collections.namedtuple("Point", "net layer x y")


class Unreadable(Exception):
    pass


# CONFIGURATION
def read_points(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path} does not parse: {error}")
    power = config.get("power")
    sources = power.get("sources") if isinstance(power, dict) else None
    if not isinstance(sources, dict) or not sources:
        raise Unreadable(f"{path} has no [power] sources")
    points = []
    for net, entries in sources.items():
        if not isinstance(entries, list):
            raise Unreadable(f"sources.{net} in {path} is not a list of points")
        for entry in entries:
            if not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str) or \
                    not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in entry[1:]):
                raise Unreadable(f"sources.{net} in {path} has an entry that is not [layer, x, y]: {entry!r}")
            points.append(Point(net, entry[0], float(entry[1]), float(entry[2])))
    return points


# FINISHED LAYOUT
def read_def(path):
    units = die = None
    section = []
    try:
        with open(path) as handle:
            for line in handle:
                word = line.split(None, 1)[0] if line.strip() else ""
                if word == "UNITS":
                    match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                    if not match:
                        raise Unreadable(f"unparsed UNITS line in {path}: {line.strip()}")
                    units = int(match.group(1))
                elif word == "DIEAREA":
                    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(corners) < 2 or not line.rstrip().endswith(";"):
                        raise Unreadable(f"unparsed DIEAREA line in {path}: {line.strip()}")
                    xs = [int(x) for x, _ in corners]
                    ys = [int(y) for _, y in corners]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif word == "SPECIALNETS":
                    break
            else:
                raise Unreadable(f"{path} has no SPECIALNETS section")
            for line in handle:
                if line.startswith("END SPECIALNETS"):
                    break
                section.append(line)
            else:
                raise Unreadable(f"the SPECIALNETS section of {path} has no end")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if units is None or die is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA before SPECIALNETS")
    return units, die, "".join(section)


def coordinate(token, previous, where):
    if token == "*":
        if previous is None:
            raise Unreadable(f"'*' with no point before it in {where}")
        return previous
    try:
        return int(token)
    except ValueError:
        raise Unreadable(f"unparsed coordinate {token!r} in {where}")


def read_path(tokens, index, where):
    """Points of one wiring path from tokens[index] on, and the index after it."""
    points = []
    via_seen = False
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            break
        if token == "+":
            option = tokens[index + 1] if index + 1 < len(tokens) else ""
            if option in PATH_OPTIONS:
                index += 3
                continue
            if option == "STYLE":
                raise Unreadable(f"a custom wire end style in {where}")
            break
        if token == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise Unreadable(f"unclosed point in {where}")
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise Unreadable(f"unparsed point ( {' '.join(values)} ) in {where}")
            if via_seen:
                raise Unreadable(f"a path that goes on past a via in {where}")
            x = coordinate(values[0], points[-1][0] if points else None, where)
            y = coordinate(values[1], points[-1][1] if points else None, where)
            extension = coordinate(values[2], 0, where) if len(values) == 3 else 0
            points.append((x, y, extension))
            index = close + 1
            continue
        via_seen = True
        index += 1
    return points, index


def read_grid(section, layer):
    """Each supply net's pieces on the layer, as (x low, x high, y, width, horizontal)."""
    pieces = collections.defaultdict(list)
    for statement in section.split(";"):
        tokens = re.findall(r"[()]|[^\s()]+", statement)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"unparsed SPECIALNETS statement: {' '.join(tokens[:8])}")
        net = tokens[1]
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else ""
        if use not in ("POWER", "GROUND"):
            continue
        index = 2
        while index < len(tokens):
            token = tokens[index]
            after_plus = tokens[index - 1] == "+"
            if token == "NEW" or (after_plus and token in WIRE_KEYS):
                start = index + (2 if token == "SHIELD" else 1)
                wire_layer, width = tokens[start], tokens[start + 1]
                where = f"{net} {wire_layer} wire"
                points, index = read_path(tokens, start + 2, where)
                if wire_layer != layer:
                    continue
                try:
                    width = int(width)
                except ValueError:
                    raise Unreadable(f"unparsed width {width!r} of a {where}")
                if not points:
                    raise Unreadable(f"a {where} with no points")
                for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                    if y1 == y2 and x1 != x2:
                        low, high = sorted(((x1, e1), (x2, e2)))
                        pieces[net].append((low[0] - low[1], high[0] + high[1], y1, width, True))
                    else:
                        pieces[net].append((min(x1, x2), max(x1, x2), y1, width, False))
                continue
            if after_plus and token == "RECT" and tokens[index + 1:index + 2] == [layer]:
                corners, index = read_path(tokens, index + 2, f"{net} {layer} RECT")
                if len(corners) != 2:
                    raise Unreadable(f"a {net} {layer} RECT without two corners")
                (x1, y1, _), (x2, y2, _) = corners
                low_x, high_x, low_y, high_y = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
                pieces[net].append((low_x, high_x, (low_y + high_y) // 2, high_y - low_y,
                                    high_x - low_x > high_y - low_y))
                continue
            if after_plus and token == "POLYGON" and tokens[index + 1:index + 2] == [layer]:
                raise Unreadable(f"a {layer} polygon on {net}, which this check cannot judge")
            index += 1
    return pieces


def strap_ends(pieces, die):
    ends = []
    straps = collections.Counter()
    for net, shapes in pieces.items():
        for low, high, y, width, horizontal in shapes:
            if not horizontal:
                continue
            if low <= die[0]:
                ends.append(End(net, "west", die[0], y, width))
            if high >= die[2]:
                ends.append(End(net, "east", die[2], y, width))
            if low <= die[0] or high >= die[2]:
                straps[net] += 1
    return ends, straps


# MATCHING
# A point feeds a strap end when it lies on the strap's metal within one strap
# width of the die edge, which admits the stage's half-width inset and its
# rounding to 1 nm but no point left at an older outline's edge.
def on_end(point, end, units):
    x = round(point.x * units)
    y = round(point.y * units)
    inward = x - end.edge if end.side == "west" else end.edge - x
    return 2 * abs(y - end.y) <= end.width and 0 <= inward <= end.width


def match(points, ends, units, layer):
    fed = collections.Counter()
    stray, wrong, doubled = [], [], []
    for point in points:
        hits = [end for end in ends if point.layer == layer and on_end(point, end, units)]
        own = [end for end in hits if end.net == point.net]
        if own:
            if fed[own[0]]:
                doubled.append(point)
            fed[own[0]] += 1
        elif hits:
            wrong.append((point, hits[0]))
        else:
            stray.append(point)
    missing = [end for end in ends if not fed[end]]
    return missing, stray, wrong, doubled


def count(number, thing, things):
    return f"{number} {thing if number == 1 else things}"


def um(value, units):
    return f"{value / units:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--def", dest="def_path", required=True, help="finished layout")
    parser.add_argument("--layer", default=STRAP_LAYER)
    args = parser.parse_args()

    try:
        points = read_points(args.config)
        units, die, section = read_def(args.def_path)
        pieces = read_grid(section, args.layer)
    except Unreadable as error:
        print(f"power sources: FAIL, cannot judge: {error}")
        return 1
    ends, straps = strap_ends(pieces, die)
    if not ends:
        print(f"power sources: FAIL, no {args.layer} strap of a supply net reaches the die edge in {args.def_path}")
        return 1

    interior = sum(len(shapes) for shapes in pieces.values()) - sum(straps.values())
    per_net = ", ".join(f"{net} {count}" for net, count in sorted(straps.items()))
    print(f"power sources: {args.def_path} has {sum(straps.values())} {args.layer} straps at the die edge "
          f"({per_net}) with {len(ends)} ends, and {interior} other {args.layer} pieces on supply nets")
    print(f"power sources: {args.config} has {count(len(points), 'point', 'points')}")

    missing, stray, wrong, doubled = match(points, ends, units, args.layer)
    if not (missing or stray or wrong or doubled):
        print("power sources: PASS, every strap end has exactly one point of its own net")
        return 0

    print(f"power sources: FAIL, {count(len(missing), 'strap end', 'strap ends')} without a point, "
          f"{count(len(stray), 'point', 'points')} on no strap end, "
          f"{count(len(wrong), 'point', 'points')} on the wrong net, "
          f"{count(len(doubled), 'second point', 'second points')} on one end")
    for end in missing[:SHOWN]:
        print(f"  no point: {end.net} {end.side} end at ({um(end.edge, units)}, {um(end.y, units)})")
    for point in stray[:SHOWN]:
        print(f"  no strap end: {point.net} [{point.layer}, {point.x:.3f}, {point.y:.3f}]")
    for point, end in wrong[:SHOWN]:
        print(f"  wrong net: {point.net} [{point.layer}, {point.x:.3f}, {point.y:.3f}] is on a {end.net} strap end")
    for point in doubled[:SHOWN]:
        print(f"  second point: {point.net} [{point.layer}, {point.x:.3f}, {point.y:.3f}]")
    return 1


if __name__ == "__main__":
    sys.exit(main())
