#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

LEGAL_ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
PASS_THROUGH = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf|bufinv|bufbuf)")


# INPUTS
def read_settings(paths):
    """The set lines of the settings files, a later file's replacing an
    earlier one's."""
    values = {}
    for path in paths:
        read_set_lines(open(path).read(), values)
    return values


def read_set_lines(text, values):
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = end = match.end()
        if text[start] == "{":
            depth = 0
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            values[match.group(1)] = text[start + 1:end - 1]
        else:
            while end < len(text) and not text[end].isspace():
                end += 1
            values[match.group(1)] = text[start:end]


def read_lef(paths):
    """Size, class and pin directions of each macro."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1[ \t]*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1[ \t]*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).upper() if direction else "INPUT"
            cells[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1).split() if kind else [],
                "pins": pins,
            }
    return cells


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                          text, re.M)
        self.rows = [(int(x) / self.units, int(y) / self.units, int(n) * int(step) / self.units)
                     for x, y, n, _, step, _ in rows]
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
            if place:
                self.components[match.group(1)] = (match.group(2), int(place.group(2)) / self.units,
                                                   int(place.group(3)) / self.units, place.group(4))
            else:
                self.components[match.group(1)] = (match.group(2), None, None, None)
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section, re.S):
            body = match.group(3)
            if "+ SPECIAL" in body.split("+ PORT")[0]:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            self.pins[match.group(1)] = (
                match.group(2),
                direction.group(1) if direction else "INPUT",
                layer.group(1) if layer else None,
                int(place.group(1)) / self.units if place else None,
                int(place.group(2)) / self.units if place else None,
            )
        self.nets = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
        for match in re.finditer(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", section):
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))

    def core(self):
        low_x = min(r[0] for r in self.rows)
        low_y = min(r[1] for r in self.rows)
        high_x = max(r[0] + r[2] for r in self.rows)
        high_y = max(r[1] for r in self.rows)
        return low_x, low_y, high_x, high_y


def plain(name):
    return name.replace("\\", "")


def base(bit):
    return re.sub(r"\[\d+\]$", "", bit)


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def utilization(layout, cells, row_height):
    low_x, low_y, high_x, high_y = layout.core()
    high_y += row_height
    core_area = (high_x - low_x) * (high_y - low_y)
    std_area = macro_area = 0.0
    count = 0
    for master, *_ in layout.components.values():
        cell = cells.get(master)
        if cell is None:
            continue
        area = cell["size"][0] * cell["size"][1]
        if cell["class"][:1] == ["BLOCK"]:
            macro_area += area
        elif "SPACER" not in cell["class"]:
            std_area += area
            count += 1
    return 100 * std_area / (core_area - macro_area), count, std_area, core_area, macro_area


def check_macros(report, layout, cells, halo, row_height):
    low_x, low_y, high_x, high_y = layout.core()
    high_y += row_height
    macros = []
    std = []
    for name, (master, x, y, orient) in layout.components.items():
        cell = cells.get(master)
        if cell is None or x is None:
            continue
        w, h = cell["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if cell["class"][:1] == ["BLOCK"]:
            macros.append((name, master, x, y, x + w, y + h, orient))
        else:
            std.append((name, x, y, x + w, y + h))

    bad = [f"{plain(n)} is {o}" for n, _, *_r, o in macros if o not in LEGAL_ORIENTATIONS]
    report.result("macro orientations", not bad,
                  "; ".join(bad) if bad else f"{len(macros)} macros in R0, MX, MY or R180")

    outside = [plain(n) for n, _, a, b, c, d, _ in macros
               if a < low_x - 1e-6 or b < low_y - 1e-6 or c > high_x + 1e-6 or d > high_y + 1e-6]
    report.result("macros inside the core", not outside,
                  ", ".join(outside) if outside else f"core {low_x:.2f} {low_y:.2f} {high_x:.2f} {high_y:.2f}")

    # cells by column of 50 um, for the halo search
    columns = collections.defaultdict(list)
    for cell in std:
        for column in range(int(cell[1] // 50), int(cell[3] // 50) + 1):
            columns[column].append(cell)
    intruders = []
    for name, _, a, b, c, d, _ in macros:
        a, b, c, d = a - halo, b - halo, c + halo, d + halo
        seen = set()
        for column in range(int(a // 50), int(c // 50) + 1):
            for cell in columns[column]:
                if cell[0] in seen:
                    continue
                seen.add(cell[0])
                if cell[1] < c - 1e-6 and cell[3] > a + 1e-6 and cell[2] < d - 1e-6 and cell[4] > b + 1e-6:
                    intruders.append(f"{plain(cell[0])} in the halo of {plain(name)}")
    report.result(f"macro halos of {halo} um free of cells", not intruders,
                  "; ".join(intruders[:5]) + (f" and {len(intruders) - 5} more" if len(intruders) > 5 else "")
                  if intruders else "none inside")


def check_pins(report, layout, settings):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    sides = collections.Counter()
    wrong = []
    corner = settings["corner_pin_offset"]
    counts = dict(zip(settings["pin_counts"].split()[0::2], map(int, settings["pin_counts"].split()[1::2])))
    for name, (net, direction, layer, x, y) in layout.pins.items():
        if x is None:
            wrong.append(f"{name} is not placed")
            continue
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        want = None
        for edge in ("west", "east", "south", "corner"):
            if any(fnmatch.fnmatchcase(base(name), p) for p in settings["pins_" + edge].split()):
                want = edge
                break
        if want == "corner":
            reach = float(corner) + 10.0
            near = (side == "north" and die[2] - x <= reach) or (side == "east" and die[3] - y <= reach)
            if not near:
                wrong.append(f"{name} at ({x:.2f}, {y:.2f}) is not at the north-east corner")
            sides["corner"] += 1
        elif want is None:
            wrong.append(f"{name} belongs to no edge")
        elif side != want:
            wrong.append(f"{name} on the {side} edge, not the {want}")
        else:
            sides[side] += 1
        if layer not in ("met2", "met3"):
            wrong.append(f"{name} on {layer}")
    for edge, count in counts.items():
        if sides[edge] != count:
            wrong.append(f"{sides[edge]} pins on the {edge} edge for {count}")
    report.result("pins on their edges", not wrong,
                  "; ".join(wrong[:6]) if wrong else
                  ", ".join(f"{sides[e]} {e}" for e in ("west", "east", "south", "corner")) + f" of a {width:.0f} x {height:.0f} um die")


def check_west_pins(report, layout, cells, settings):
    """The west pins stand on the band's edge, beside no macro, each on a
    track of its own."""
    reach = 100.0
    beside = []
    for name, (master, x, y, orient) in layout.components.items():
        cell = cells.get(master)
        if cell is None or x is None or cell["class"][:1] != ["BLOCK"]:
            continue
        height = cell["size"][0] if orient in ("E", "W", "FE", "FW") else cell["size"][1]
        if x - layout.die[0] < reach:
            beside.append((y, y + height))
    heights = sorted(y for name, (net, direction, layer, x, y) in layout.pins.items()
                     if x is not None and x - layout.die[0] < 1.0
                     and any(fnmatch.fnmatchcase(base(name), p) for p in settings["pins_west"].split()))
    if not heights:
        report.result("west pins on the band's edge", False, "no west pin found")
        return
    wrong = [y for y in heights if any(low <= y <= high for low, high in beside)]
    steps = [b - a for a, b in zip(heights, heights[1:])]
    least = min(steps) if steps else 0.0
    report.result("west pins on the band's edge", not wrong and least > 0,
                  f"{len(heights)} pins from y = {heights[0]:.2f} to {heights[-1]:.2f} um, "
                  f"{(heights[-1] - heights[0]) / max(len(steps), 1):.2f} um apart on average, at least {least:.2f}"
                  + (f"; {len(wrong)} beside a macro, the first at y = {wrong[0]:.2f}" if wrong else ""))


def sync_first_stages(layout, cells, rtl_files, driver):
    names = set()
    pattern = re.compile(r"\b(ctg_sync|ctg_reset_sync)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    for path in rtl_files:
        text = re.sub(r"//.*", "", open(path).read())
        names.update(m.group(3) for m in pattern.finditer(text))
    groups = collections.defaultdict(set)
    for name, (master, *_) in layout.components.items():
        if "SCD" not in cells.get(master, {}).get("pins", {}):
            continue
        parts = re.split(r"\.(?![^\[]*\])", plain(name))
        for depth, part in enumerate(parts[:-1]):
            if re.sub(r"\[\d+\]$", "", part) in names:
                groups[".".join(parts[:depth + 1])].add(name)
                break
    first = set()
    for members in groups.values():
        for flop in members:
            source = driver.get(pin_net(layout, flop, "D"))
            if not (source and source[0] in members):
                first.add(flop)
    return first


_PIN_NET = {}


def pin_net(layout, inst, pin):
    if not _PIN_NET:
        for net, conns in layout.nets.items():
            for i, p in conns:
                _PIN_NET[(i, p)] = net
    return _PIN_NET.get((inst, pin))


def check_chains(report, layout, cells, settings, rtl_files):
    driver = {}
    loads = collections.defaultdict(list)
    for net, conns in layout.nets.items():
        for inst, pin in conns:
            if inst == "PIN":
                if layout.pins.get(pin, (None, "INPUT"))[1] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            direction = cells.get(layout.components[inst][0], {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master(inst):
        return layout.components[inst][0]

    def onward(net, seen):
        """Scan inputs and ports that a net reaches through buffers."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
            elif pin == "SCD":
                found.append((inst, pin))
            elif PASS_THROUGH.search(master(inst)) and inst not in seen:
                seen.add(inst)
                for out_pin, direction in cells[master(inst)]["pins"].items():
                    if direction == "OUTPUT":
                        found += onward(pin_net(layout, inst, out_pin), seen)
        return found

    def clock_root(inst):
        pin = "CLK" if pin_net(layout, inst, "CLK") else "CLK_N"
        net = pin_net(layout, inst, pin)
        for _ in range(100):
            source = driver.get(net)
            if source is None:
                return f"undriven net {plain(net or '?')}"
            if source[0] == "PIN":
                return source[1]
            pins = cells[master(source[0])]["pins"]
            for candidate in ("CLK", "A"):
                if candidate in pins and pin_net(layout, source[0], candidate):
                    net = pin_net(layout, source[0], candidate)
                    break
            else:
                return f"{plain(source[0])} ({master(source[0])})"
        return "a loop"

    flops = {name for name, (m, *_) in layout.components.items() if "SCD" in cells.get(m, {}).get("pins", {})}
    first_stages = sync_first_stages(layout, cells, rtl_files, driver)
    domain_of = {}
    for match in re.finditer(r"(\w+)\s*\{([^}]*)\}", settings["scan_chain_domains"]):
        for index in match.group(2).split():
            domain_of[int(index)] = match.group(1)
    wanted = len(domain_of)
    problems = []
    on_chain = set()
    summary = []
    for index in sorted(domain_of):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if scan_in not in layout.pins:
            problems.append(f"no port {scan_in}")
            continue
        net = layout.pins[scan_in][0]
        chain = []
        end = None
        while True:
            reached = onward(net, set())
            scan_inputs = [r for r in reached if r[0] != "PIN"]
            ports = [r[1] for r in reached if r[0] == "PIN"]
            if scan_out in ports and not scan_inputs:
                end = scan_out
                break
            if len(scan_inputs) != 1 or any(p.startswith("scan_out") for p in ports):
                problems.append(f"chain from {scan_in} forks or stops after {len(chain)} flops "
                                f"({len(scan_inputs)} scan inputs, scan ports {ports})")
                break
            flop = scan_inputs[0][0]
            if flop in on_chain:
                problems.append(f"chain from {scan_in} meets {plain(flop)} a second time")
                break
            on_chain.add(flop)
            chain.append(flop)
            net = pin_net(layout, flop, "Q")
            if net is None:
                problems.append(f"{plain(flop)} has no Q net")
                break
        if end is None:
            continue
        roots = collections.Counter(clock_root(flop) for flop in chain)
        if len(roots) != 1:
            problems.append(f"chain {scan_in} mixes clocks {dict(roots)}")
        elif next(iter(roots)) != domain_of[index]:
            problems.append(f"chain {scan_in} runs on {next(iter(roots))}, the constraints give it {domain_of[index]}")
        if chain and chain[-1] in first_stages:
            problems.append(f"chain {scan_in} ends on the synchronizer first stage {plain(chain[-1])}")
        summary.append(f"{index}:{len(chain)}/{'+'.join(roots)}")
    missing = flops - on_chain
    # Spare flops stay off the chains until a change uses them, so those of
    # a level with spares count apart while their Q drives nothing.
    if "spare_pitch" in settings:
        spares = {flop for flop in missing
                  if plain(flop).startswith("spare_") and not loads.get(pin_net(layout, flop, "Q"))}
        missing -= spares
        summary.append(f"{len(spares)} unused spare flops off the chains")
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {plain(sorted(missing)[0])}")
    report.result(f"{wanted} scan chains, one clock each, none ending on a synchronizer's first stage",
                  not problems,
                  "; ".join(problems[:6]) if problems else
                  f"{len(on_chain)} flops, {len(first_stages)} first stages; " + " ".join(summary))


def check_layers(report, settings):
    problems = []
    for name in ("signal_layers", "clock_layers"):
        top = settings[name].split("-")[-1]
        if int(re.sub(r"\D", "", top)) > 4:
            problems.append(f"{name} reaches {top}")
    for name in ("pin_layer_west", "pin_layer_east", "pin_layer_south", "pin_layer_north"):
        if int(re.sub(r"\D", "", settings[name])) > 4:
            problems.append(f"{name} is {settings[name]}")
    report.result("signal layers met4 and below", not problems,
                  "; ".join(problems) if problems else f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--later", nargs="*", default=[])
    parser.add_argument("--finished")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="*", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    cells = read_lef([args.cell_lef] + args.lef)
    report = Report()
    target = 100 * float(settings["utilization"])
    tolerance = 100 * float(settings["utilization_tolerance"])
    # A derivative may hold its finished layout to a band of its own.
    low = 100 * float(settings.get("utilization_min", target / 100 - tolerance / 100))
    high = 100 * float(settings.get("utilization_max", target / 100 + tolerance / 100))
    row_height = float(settings["row_height"])

    # The outline is sized for the finished cells, so the floorplan holds the
    # netlist's cells at the target over the growth that the settings allow.
    growth = float(settings["area_growth"])
    floorplan = Layout(args.floorplan)
    value, count, std_area, core_area, macro_area = utilization(floorplan, cells, row_height)
    report.result(f"utilization at the floorplan within ({target:.0f} +/- {tolerance:.0f}%) / {growth:.3f}",
                  abs(value * growth - target) <= tolerance,
                  f"{value:.2f}% ({count} cells with taps, {std_area / 1e6:.4f} mm2, over "
                  f"{(core_area - macro_area) / 1e6:.4f} mm2 of core less macros), "
                  f"{value * growth:.2f}% when grown")
    if args.finished:
        netlist_area = std_area
        value, count, std_area, *_ = utilization(Layout(args.finished), cells, row_height)
        band = (f"within {target:.0f} +/- {tolerance:.0f}%" if "utilization_min" not in settings
                else f"between {low:g} and {high:g}%")
        report.result(f"utilization of the finished layout {band}",
                      low - 1e-9 <= value <= high + 1e-9,
                      f"{value:.2f}% ({count} cells with taps, {std_area / 1e6:.4f} mm2, "
                      f"{std_area / netlist_area:.3f} times the floorplan's cells)")

    placed = Layout(args.placed)
    for path, layout in [(args.placed, placed)] + [(p, Layout(p)) for p in args.later]:
        value, count, std_area, *_ = utilization(layout, cells, row_height)
        print(f"INFO  utilization of {path}: {value:.2f}% ({count} cells with taps, {std_area / 1e6:.4f} mm2)")

    check_macros(report, placed, cells, float(settings["macro_halo"]), row_height)
    check_pins(report, placed, settings)
    check_west_pins(report, placed, cells, settings)
    check_chains(report, placed, cells, settings, args.rtl)
    check_layers(report, settings)

    if report.failures:
        print(f"check_floorplan: {report.failures} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
