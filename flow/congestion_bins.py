#!/usr/bin/env python3
import argparse
import collections
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from floorplan import rst_table  # noqa: E402

# A free span under this width, between macros or a macro and the core edge,
# is a channel; wider free area is open area.
CHANNEL_SPAN = 200.0
EDGE_DEPTH = 30.0


# LAYOUT
def read_layout(def_path, macros, cells):
    layout = netlist.Def(def_path)
    text = open(def_path).read()
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
    units = layout.units
    x0 = min(int(r[0]) for r in rows) / units
    y0 = min(int(r[1]) for r in rows) / units
    x1 = max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / units
    y1 = max(int(r[1]) for r in rows) / units + 2.72
    blocks, placed = [], []
    for name, (master, x, y, orient) in layout.components.items():
        if x is None:
            continue
        if master in macros:
            width, height = macros[master].size
            blocks.append((master, (x, y, x + width, y + height)))
        elif master in cells:
            width, height = cells[master]
            placed.append((netlist.unescape(name), master, x + width / 2, y + height / 2, width * height))
    return (x0, y0, x1, y1), blocks, placed


class Regions:
    """Names each point by the free span around it: open area, a channel
    between two macros or a macro and the core edge, or a crossing."""

    def __init__(self, core, blocks, kinds):
        self.core = core
        self.blocks = [(kinds.get(master, master), box) for master, box in blocks]
        self.middle = (core[1] + core[3]) / 2

    def side(self, x, y):
        x0, y0, x1, y1 = self.core
        up = (y1 - y, "edge")
        down = (y - y0, "edge")
        left = (x - x0, "edge")
        right = (x1 - x, "edge")
        for kind, (a, b, c, d) in self.blocks:
            if a <= x <= c:
                if b >= y and b - y < up[0]:
                    up = (b - y, kind)
                if d <= y and y - d < down[0]:
                    down = (y - d, kind)
            if b <= y <= d:
                if a >= x and a - x < right[0]:
                    right = (a - x, kind)
                if c <= x and x - c < left[0]:
                    left = (x - c, kind)
        return up, down, left, right

    def name(self, x, y):
        for kind, (a, b, c, d) in self.blocks:
            if a < x < c and b < y < d:
                return "macro edge"
        up, down, left, right = self.side(x, y)
        wall = "north" if y > self.middle else "south"
        across = left[0] + right[0] < CHANNEL_SPAN
        along = up[0] + down[0] < CHANNEL_SPAN
        if across and along:
            return f"{wall} crossings"
        if across:
            return f"{wall} column {left[1]} | {right[1]}"
        if along:
            return f"{wall} row {down[1]} / {up[1]}"
        near = min(side[0] for side in (up, down, left, right) if side[1] != "edge") \
            if any(side[1] != "edge" for side in (up, down, left, right)) else CHANNEL_SPAN
        return "open, at a macro" if near < EDGE_DEPTH else "open"


# CONGESTION REPORT
def read_report(path):
    """Gcells of the report as (direction, x, y, overflow)."""
    gcells = []
    text = open(path).read()
    pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                         re.S)
    for match in pattern.finditer(text):
        direction = "H" if match.group(1) == "Horizontal" else "V"
        a, b, c, d = (float(v) for v in match.group(3, 4, 5, 6))
        gcells.append((direction, (a + c) / 2, (b + d) / 2, int(match.group(2))))
    return gcells


def unit_of(name, split_units):
    parts = netlist.hier_parts(name)
    if len(parts) < 2:
        return "top and repair"
    head = re.sub(r"\[.*?\]", "", parts[0])
    if head in split_units and len(parts) > 2:
        return head + "." + re.sub(r"\[.*?\]", "", parts[1])
    return head


def free_area(regions, step, key=None):
    """Free area of each region, or of each bin that key(x, y) names (None
    for none), sampled on a grid."""
    key = key or (lambda x, y: regions.name(x, y))
    area = collections.Counter()
    x0, y0, x1, y1 = regions.core
    y = y0 + step / 2
    while y < y1:
        x = x0 + step / 2
        while x < x1:
            name = key(x, y)
            if name is not None and name != "macro edge":
                area[name] += step * step
            x += step
        y += step
    return area


# PICTURE
def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


UNIT_COLOURS = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
                (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
                (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 128, 0), (255, 250, 200)]


def picture(path, core, blocks, placed, gcells, units, scale):
    """Cells coloured by unit at the left, overflow at the right (red along
    x, blue along y), macros in grey."""
    x0, y0, x1, y1 = core
    panel = int((x1 - x0) / scale) + 1
    height = int((y1 - y0) / scale) + 1
    width = 2 * panel + 10
    pixels = bytearray([255] * width * height * 3)

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            offset = ((height - 1 - py) * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    for offset in (0, panel + 10):
        for master, (a, b, c, d) in blocks:
            for py in range(int((b - y0) / scale), int((d - y0) / scale)):
                for px in range(int((a - x0) / scale), int((c - x0) / scale)):
                    put(px + offset, py, (150, 150, 150))
    colours = {unit: UNIT_COLOURS[index % len(UNIT_COLOURS)] for index, unit in enumerate(units)}
    for name, master, x, y, area, unit in placed:
        put(int((x - x0) / scale), int((y - y0) / scale), colours.get(unit, (0, 0, 0)))
    heat = collections.Counter()
    for direction, x, y, overflow in gcells:
        heat[(direction, int((x - x0) / 6.9), int((y - y0) / 6.9))] += overflow
    cell = 6.9 / scale
    for (direction, gx, gy), overflow in heat.items():
        level = min(255, 60 + 30 * overflow)
        colour = (level, 0, 0) if direction == "H" else (0, 0, level)
        for py in range(int(gy * cell), int((gy + 1) * cell)):
            for px in range(int(gx * cell), int((gx + 1) * cell)):
                put(px + panel + 10, py, colour)
    write_png(path, width, height, pixels)
    return colours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png")
    parser.add_argument("--scale", type=float, default=2.0)
    parser.add_argument("--slice", type=float, default=300.0, help="width of the band's slices, um")
    args = parser.parse_args()

    settings = netlist.Settings(args.settings)
    macros = {}
    for path in args.lef:
        macros.update(netlist.read_macro_lef(path))
    cells = {name: cell.size for name, cell in netlist.read_macro_lef(args.cell_lef).items()}
    kinds = {settings.word("line_buffer_macro"): "line buffer", settings.word("cand_list_macro"): "list"}
    core, blocks, placed = read_layout(args.def_path, macros, cells)
    regions = Regions(core, blocks, kinds)
    split_units = settings.words("split_units")
    tap = settings.word("tap_cell")

    # OVERFLOW BY REGION
    gcells = read_report(args.report)
    room = free_area(regions, 6.9)
    overflow = collections.defaultdict(collections.Counter)
    for direction, x, y, value in gcells:
        overflow[regions.name(x, y)][direction] += value
    total = sum(value for *_, value in gcells)

    # CELLS BY REGION AND UNIT
    by_region = collections.defaultdict(collections.Counter)
    labelled = []
    for name, master, x, y, area in placed:
        unit = "taps" if master == tap else unit_of(name, split_units)
        labelled.append((name, master, x, y, area, unit))
        by_region[regions.name(x, y)][unit] += area

    names = sorted(set(room) | set(overflow), key=lambda n: (-sum(overflow[n].values()), n))
    body = []
    for name in names:
        cell_area = sum(by_region[name].values())
        top = ", ".join(f"{unit} {area / 1000:.0f}k" for unit, area in by_region[name].most_common(3)
                        if unit != "taps")
        body.append((name, f"{room[name] / 1000:.0f}k", f"{100 * cell_area / room[name]:.0f}" if room[name] else "",
                     overflow[name]["H"], overflow[name]["V"],
                     f"{100 * sum(overflow[name].values()) / max(total, 1):.1f}", top))
    print(f"{len(gcells)} congested gcell edges, overflow {total} "
          f"(H {sum(o['H'] for o in overflow.values())}, V {sum(o['V'] for o in overflow.values())})")
    print(rst_table(("Region", "Free", "Cells (%)", "H", "V", "Share (%)", "Largest units"), body))

    units = collections.Counter()
    for *_, area, unit in labelled:
        units[unit] += area
    spread = []
    for unit, area in units.most_common():
        where = collections.Counter()
        for name in by_region:
            if by_region[name][unit]:
                where[name] += by_region[name][unit]
        spread.append((unit, f"{area / 1000:.0f}k",
                       ", ".join(f"{name} {100 * value / area:.0f}%" for name, value in where.most_common(4))))
    print(rst_table(("Unit", "Area", "Where (share of the unit)"), spread))

    # BAND DENSITY BY SLICE
    # The open area between the walls, in slices across the data flow from
    # west to east, each with its cells and largest units.
    width = args.slice

    def slice_of(x, y):
        return int((x - core[0]) // width) if regions.name(x, y).startswith("open") else None

    slice_room = free_area(regions, 6.9, slice_of)
    slices = collections.defaultdict(collections.Counter)
    for name, master, x, y, area, unit in labelled:
        index = slice_of(x, y)
        if index is not None:
            slices[index][unit] += area
    body = []
    for index in sorted(slice_room):
        cell_area = sum(slices[index].values())
        top = ", ".join(f"{unit} {area / 1000:.0f}k" for unit, area in slices[index].most_common(3) if unit != "taps")
        body.append((f"{core[0] + index * width:.0f} to {core[0] + (index + 1) * width:.0f}",
                     f"{slice_room[index] / 1000:.0f}k", f"{100 * cell_area / slice_room[index]:.1f}", top))
    print(rst_table(("Band slice, x (um)", "Free", "Cells (%)", "Largest units"), body))

    worst = sorted(gcells, key=lambda g: -g[3])[:12]
    print(rst_table(("Gcell (um)", "Dir", "Overflow", "Region"),
                    [(f"{x:.0f} {y:.0f}", d, v, regions.name(x, y)) for d, x, y, v in worst]))
    if args.png:
        colours = picture(args.png, core, blocks, labelled, gcells, [u for u, _ in units.most_common()], args.scale)
        print("colours: " + ", ".join(f"{unit} {colour}" for unit, colour in colours.items()))


if __name__ == "__main__":
    main()
