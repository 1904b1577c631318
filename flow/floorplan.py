#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def align_down(top, settings):
    # Keep each macro's top edge just above a multiple of the pitch, because
    # other offsets overflowed at the pins along the macro's top edge.
    pitch = settings.num("macro_top_pitch")
    offset = settings.num("macro_top_offset")
    return round(math.floor((top - offset) / pitch + 1e-9) * pitch + offset, 3)


def align_up(top, settings):
    pitch = settings.num("macro_top_pitch")
    offset = settings.num("macro_top_offset")
    return round(math.ceil((top - offset) / pitch - 1e-9) * pitch + offset, 3)


def channel_width(settings, pins, through=0):
    width = settings.num("channel_base") + settings.num("channel_per_pin") * pins \
        + settings.num("channel_per_through") * through
    return max(settings.num("channel_min"), round(width, 1))


# MACRO EDGES
def edge_pins(design, macro):
    """Connected signal pins of a macro master on each edge, in R0."""
    instances = [inst for inst in design.instances.values() if inst.master == macro.name]
    used = collections.Counter({"N": 0, "S": 0, "E": 0, "W": 0})
    for pin, edge in macro.pin_edges.items():
        connected = sum(1 for inst in instances if design.connected(inst, pin))
        if instances and connected * 2 >= len(instances):
            used[edge] += 1
    return used


# OUTLINE
def outline(settings, cell_area, macro_area):
    utilization = settings.num("utilization")
    # One tap in every 2 x distance of each row.
    tap_fraction = settings.tap_area / (settings.num("row_height") * 2 * settings.num("tap_distance"))
    free = cell_area * settings.num("area_growth") / (utilization - tap_fraction)
    core = macro_area + free
    ratio = settings.num("aspect_ratio")
    margin_x = settings.num("core_margin_x")
    margin_y = settings.num("core_margin_y")
    # die of width w: (w - 2 mx) (ratio w - 2 my) = core
    b = -(2 * margin_y + 2 * margin_x * ratio)
    c = 4 * margin_x * margin_y - core
    die_w = (-b + math.sqrt(b * b - 4 * ratio * c)) / (2 * ratio)
    core_w = snap(die_w - 2 * margin_x, settings.num("site_width"))
    core_h = snap(core / core_w, settings.num("row_height"))
    return core_w, core_h, tap_fraction


# ARRANGEMENT
def arrange(settings, core, lb, cl, lb_pins, cl_pins):
    """Macro walls on the north and south edges, line buffers west and
    lists east, in die coordinates."""
    x0, y0, x1, y1 = core
    site = settings.num("site_width")
    lb_w, lb_h = lb.size
    cl_w, cl_h = cl.size

    # The inner line buffer of a column turns its read port to the band and
    # the outer one to the capture channel at the core edge, so the write
    # ports of a lane's two macros face each other across the row channel,
    # which carries the lane's write bus once for both. The write bus, the
    # outer read port and the outer list's port 0 are the hidden nets. They
    # run along the row channels and then through the column channels beside
    # the macros, so each column channel is sized for the pins on its edges
    # and for half the hidden nets of the columns on either side.
    lb_hidden = lb_pins["S"] + lb_pins["N"]
    cl_hidden = cl_pins["S"] + cl_pins["W"]
    channels = {
        "west edge, line buffers": (lb_pins["W"], lb_hidden / 2),
        "line-buffer columns": (lb_pins["E"] + lb_pins["W"], lb_hidden),
        "line-buffer write rows": (lb_pins["S"], 0),
        "line-buffer capture, core edge": (lb_pins["N"], 0),
        "list rows": (cl_pins["N"] + cl_pins["S"], 0),
        "list, core edge": (cl_pins["N"], 0),
        "list, east edge": (cl_pins["E"], cl_hidden / 2),
        "line buffers to lists": (lb_pins["E"] + cl_pins["W"], (lb_hidden + cl_hidden) / 2),
    }
    width = {name: channel_width(settings, pins, through) for name, (pins, through) in channels.items()}
    # The lists' port-1 edge carries only tied pins and the clock, which are
    # reached through the die margin, so the outer lists touch the core edge.
    if cl_pins["N"] <= settings.num("margin_pins"):
        width["list, core edge"] = 0.0
    corridor = max(settings.num("clock_corridor"), width["list, east edge"])
    width["clock corridor"] = corridor
    channels["clock corridor"] = (0, cl_hidden / 2)

    x_left = snap(x0 + width["west edge, line buffers"], site)
    x_right = snap(x_left + lb_w + width["line-buffer columns"], site)
    lb_right = x_right + lb_w

    # North wall: the inner macros in MX, the outer ones in R0.
    outer_lb = align_down(y1 - width["line-buffer capture, core edge"], settings) - lb_h
    inner_lb = align_down(outer_lb - width["line-buffer write rows"], settings) - lb_h
    # South wall: mirrored.
    outer_lb_s = align_up(y0 + width["line-buffer capture, core edge"] + lb_h, settings) - lb_h
    inner_lb_s = align_up(outer_lb_s + lb_h + width["line-buffer write rows"] + lb_h, settings) - lb_h

    # Line-buffer slots go in name order, lane by lane and bank by bank, one
    # lane to a column. Lanes 0 and 1 stand in the north wall, beside the
    # lanes of pixels 0 and 1, whose pins take the north half of the west edge.
    slots = []
    for wall, rows in (("north", ((inner_lb, "MX"), (outer_lb, "R0"))),
                       ("south", ((inner_lb_s, "R0"), (outer_lb_s, "MX")))):
        for x in (x_left, x_right):
            for y, orient in rows:
                slots.append(("line_buffer", wall, x, round(y, 3), orient))
    band = (x0, inner_lb_s + lb_h, x1, inner_lb)

    x_cl_north = snap_down(x1 - corridor - cl_w, site)
    x_cl_south = snap_down(x1 - width["list, east edge"] - cl_w, site)
    upper_cl = y1 - width["list, core edge"] - cl_h
    lower_cl = align_down(upper_cl - width["list rows"], settings) - cl_h
    lower_cl_s = y0 + width["list, core edge"]
    upper_cl_s = align_up(lower_cl_s + cl_h + width["list rows"] + cl_h, settings) - cl_h
    for wall, rows, x, orient in (("north", (lower_cl, upper_cl), x_cl_north, "R0"),
                                  ("south", (upper_cl_s, lower_cl_s), x_cl_south, "MX")):
        for y in rows:
            slots.append(("cand_list", wall, x, round(y, 3), orient))
    band = (x0, max(band[1], upper_cl_s + cl_h), x1, min(band[3], lower_cl))
    east_pins = (band[1], band[3])
    south_pins = (lb_right, x_cl_south)
    gaps = {"north": x_cl_north - lb_right, "south": x_cl_south - lb_right}

    # The walls' channels, where units of the band may take free rows. A
    # column channel fills from the band's edge, a row channel across.
    lb_cols = (x_left + lb_w, x_right)
    channel_boxes = {
        "north west edge": ((x0, band[3], x_left, y1), "up"),
        "north line-buffer columns": ((lb_cols[0], band[3], lb_cols[1], y1), "up"),
        "north gap": ((lb_right, band[3], x_cl_north, y1), "up"),
        "north write rows": ((x_left, inner_lb + lb_h, lb_right, outer_lb), None),
        "north list rows": ((x_cl_north, lower_cl + cl_h, x_cl_north + cl_w, upper_cl), None),
        "south west edge": ((x0, y0, x_left, band[1]), "down"),
        "south line-buffer columns": ((lb_cols[0], y0, lb_cols[1], band[1]), "down"),
        "south gap": ((lb_right, y0, x_cl_south, band[1]), "down"),
        "south write rows": ((x_left, outer_lb_s + lb_h, lb_right, inner_lb_s), None),
        "south list rows": ((x_cl_south, lower_cl_s + cl_h, x_cl_south + cl_w, upper_cl_s), None),
    }

    geometry = {
        "channel_boxes": channel_boxes,
        "band_lo": band[1],
        "band_hi": band[3],
        "east_pins": east_pins,
        "south_pins": south_pins,
        "gaps": gaps,
        "least_gap": width["line buffers to lists"],
        "channels": {name: (width[name],) + channels[name] for name in width},
    }
    return slots, geometry


def check_fit(geometry, core, slots, lb, cl, west_pins, west_pitch):
    problems = []
    x0, y0, x1, y1 = core
    for wall, gap in geometry["gaps"].items():
        if gap < geometry["least_gap"]:
            problems.append(f"the {wall} wall leaves {gap:.1f} um between line buffers and lists, "
                            f"its pins and passing nets need {geometry['least_gap']:.1f} um")
    band = geometry["band_hi"] - geometry["band_lo"]
    if band < west_pins * west_pitch:
        problems.append(f"the middle band is {band:.1f} um high, "
                        f"{west_pins} west pins need {west_pins * west_pitch:.1f} um")
    for kind, wall, x, y, orient in slots:
        w, h = (lb if kind == "line_buffer" else cl).size
        if x < x0 - 1e-6 or y < y0 - 1e-6 or x + w > x1 + 1e-6 or y + h > y1 + 1e-6:
            problems.append(f"a {kind} macro of the {wall} wall leaves the core")
    return problems


# PINS
def spread(names, lo, hi, pitch, offset, least_step):
    """Spread pins evenly over the tracks between lo and hi."""
    first = math.ceil((lo - offset) / pitch - 1e-9)
    last = math.floor((hi - offset) / pitch + 1e-9)
    step = (last - first + 1) / max(len(names), 1)
    if step < least_step:
        return None
    return [(name, round(offset + pitch * (first + int(step * index + step / 2)), 3))
            for index, name in enumerate(names)]


def sort_bits(bits, patterns):
    ordered = []
    for pattern in patterns:
        group = [b for b in bits if b not in ordered and fnmatch.fnmatchcase(netlist.base_name(b), pattern)]
        group.sort(key=lambda b: (netlist.base_name(b), netlist.bit_index(b)))
        ordered += group
    return ordered + sorted(b for b in bits if b not in ordered)


def plan_pins(settings, design, die, geometry):
    die_w, die_h = die
    edges = {"west": [], "east": [], "south": [], "corner": []}
    for bit in design.port_bits():
        base = netlist.base_name(bit)
        for edge in edges:
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in settings.words("pins_" + edge)):
                edges[edge].append(bit)
                break
        else:
            raise SystemExit(f"floorplan: port {bit} belongs to no edge")
    for edge, count in settings.dict("pin_counts").items():
        if len(edges[edge]) != int(count):
            print(f"floorplan: warning: {len(edges[edge])} pins on the {edge} edge, the plan has {count}")

    tracks = settings.tracks
    places = []
    band_lo = geometry["band_lo"] + settings.num("macro_halo")
    band_hi = geometry["band_hi"] - settings.num("macro_halo")

    # West, north to south: pixels 0 and 1, the side band, pixels 2 and 3.
    layer = settings.word("pin_layer_west")
    pitch, offset = tracks[layer][1]
    data = sorted((b for b in edges["west"] if b.startswith("pix_tdata")), key=netlist.bit_index)
    side = sort_bits([b for b in edges["west"] if b not in data], ["pix_tvalid", "pix_tready", "pix_tuser", "pix_tlast"])
    west = data[:len(data) // 2] + side + data[len(data) // 2:]
    placed = spread(west[::-1], band_lo, band_hi, pitch, offset, 1)
    if placed is None:
        raise SystemExit(f"floorplan: {len(west)} west pins do not fit between y = {band_lo} and {band_hi}")
    places += [(name, layer, 0.0, y) for name, y in placed]

    layer = settings.word("pin_layer_east")
    pitch, offset = tracks[layer][1]
    east = sort_bits(edges["east"], ["tmpl_tdata", "tmpl_tvalid", "tmpl_tready", "tmpl_tlast"])
    # Every few tracks, so that the template bus fans into the band over
    # more rows than its own width.
    step = settings.num("east_pin_step")
    middle = sum(geometry["east_pins"]) / 2
    half = len(east) * pitch * step / 2
    places += [(name, layer, die_w, y)
               for name, y in spread(east[::-1], middle - half, middle + half, pitch, offset, step)]

    # South: centred on the gap between the line buffers and the lists.
    layer = settings.word("pin_layer_south")
    pitch, offset = tracks[layer][0]
    south = sort_bits(edges["south"], [p.rstrip("*") for p in settings.words("pins_south")])
    middle = sum(geometry["south_pins"]) / 2
    half = len(south) * pitch
    places += [(name, layer, x, 0.0)
               for name, x in spread(south, middle - half, middle + half, pitch, offset, 2)]

    layer = settings.word("pin_layer_north")
    pitch, offset = tracks[layer][0]
    x = snap_down(die_w - settings.num("corner_pin_offset") - offset, pitch) + offset
    for name in edges["corner"]:
        places.append((name, layer, round(x, 3), die_h))
        x -= 2 * pitch
    return places, {edge: len(bits) for edge, bits in edges.items()}


# CAPTURE REGIONS
def capture_box(settings, macro, pin, x, y, orient, cell_area, y0):
    """Region for the cells of a macro's wrapper, along its read pins and
    just beyond the pin-access strip, deep enough for them at the capture
    density."""
    strip = settings.num("pin_strip")
    width, height = macro.size
    rects = [rect for name, rect in macro.pin_rects.items() if netlist.base_name(name) == pin]
    low = min(rect[0] for rect in rects)
    high = max(rect[2] for rect in rects)
    if orient in ("MY", "R180"):
        low, high = width - high, width - low
    top = rects[0][3] >= height - 0.01
    if orient in ("MX", "R180"):
        top = not top
    # Whole rows, counted from the core's lower edge at y0.
    row = settings.num("row_height")
    rows = max(3, math.ceil(cell_area / ((high - low + 2 * strip) * settings.num("capture_density")) / row))
    if top:
        near = y0 + math.ceil((y + height + strip - y0) / row - 1e-9) * row
        return (x + low - strip, near, x + high + strip, round(near + rows * row, 3))
    near = y0 + math.floor((y - strip - y0) / row + 1e-9) * row
    return (x + low - strip, round(near - rows * row, 3), x + high + strip, near)


# BLOCKAGES
def subtract(box, holes):
    """The box less the holes, as rectangles."""
    a, b, c, d = box
    cuts = sorted({a, c} | {min(max(v, a), c) for hole in holes for v in (hole[0], hole[2])})
    pieces = []
    for left, right in zip(cuts, cuts[1:]):
        middle = (left + right) / 2
        spans = sorted((max(hole[1], b), min(hole[3], d)) for hole in holes
                       if hole[0] <= middle < hole[2] and hole[1] < d and hole[3] > b)
        bottom = b
        for low, high in spans:
            if low > bottom:
                pieces.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < d:
            pieces.append((left, bottom, right, d))
    return pieces


def blockages(settings, slots, lb, cl, core, geometry, captures, fences=()):
    """Placement blockages of the walls, as (box, density); density None is
    a soft blockage. The pin-access strips along the macro edges, the row
    channels but for the capture regions, and the mouths of the column
    channels in the band are soft blockages. The column channels, which
    carry the nets of the hidden ports, take cells up to through_density,
    or none where it is 0, and the gaps named in cell_gaps up to
    channel_density."""
    strip = settings.num("pin_strip")
    depth = settings.num("mouth_depth")
    cap = settings.num("channel_density")
    through_cap = settings.num("through_density") or None
    cell_gaps = settings.words("cell_gaps")
    x0, y0, x1, y1 = core
    boxes = []

    walls = collections.defaultdict(list)
    for kind, wall, x, y, orient in slots:
        w, h = (lb if kind == "line_buffer" else cl).size
        walls[(kind, wall)].append((x, y, x + w, y + h))
        for box in ((x, y - strip, x + w, y), (x, y + h, x + w, y + h + strip),
                    (x - strip, y, x, y + h), (x + w, y, x + w + strip, y + h)):
            clipped = (max(box[0], x0), max(box[1], y0), min(box[2], x1), min(box[3], y1))
            boxes.append((clipped, None))

    # Row channels, the capture regions cut out.
    span = {"north": (geometry["band_hi"], y1), "south": (y0, geometry["band_lo"])}
    columns = []
    for (kind, wall), rects in walls.items():
        low_x = min(r[0] for r in rects)
        high_x = max(r[2] for r in rects)
        rows = sorted({(r[1], r[3]) for r in rects})
        channels = [(low_x, rows[-1][1], high_x, y1)] if wall == "north" else [(low_x, y0, high_x, rows[0][0])]
        channels += [(low_x, below[1], high_x, above[0]) for below, above in zip(rows, rows[1:])]
        for channel in channels:
            boxes += [(piece, None) for piece in subtract(channel, captures)]
        if kind == "line_buffer":
            inner_left = min(r[2] for r in rects)
            inner_right = max(r[0] for r in rects)
            if inner_right > inner_left:
                columns.append((wall, inner_left, inner_right, through_cap))
            columns.append((wall, x0, low_x, through_cap))
        elif high_x < x1:
            columns.append((wall, high_x, x1, through_cap))
    gaps = []
    for wall in span:
        left = max(r[2] for r in walls[("line_buffer", wall)])
        right = min(r[0] for r in walls[("cand_list", wall)])
        columns.append((wall, left, right, cap if wall in cell_gaps else through_cap))
        if wall in cell_gaps:
            gaps.append((left, span[wall][0], right, span[wall][1]))

    # Each column channel, and a mouth in front of it in the band, where its
    # wires fan out.
    for wall, left, right, density in columns:
        bottom, top = span[wall]
        boxes.append(((left, bottom, right, top), density))
        if wall == "north":
            boxes.append(((left, bottom - depth, right, bottom), None))
        else:
            boxes.append(((left, top, right, top + depth), None))
    # The wall fences are cut out of every blockage.
    holes = [box for _, _, box in fences]
    if holes:
        boxes = [(piece, density) for box, density in boxes for piece in subtract(box, holes)]
    boxes = [(tuple(round(v, 3) for v in box), density) for box, density in boxes
             if box[2] - box[0] > 1 and box[3] - box[1] > 1]
    return boxes, gaps


# WALL FENCES
def wall_fences(settings, core, geometry, areas):
    """Fences in the walls' channels for the units that leave the band, as
    (channel, prefixes, box). A column channel fills from the band's edge in
    the order of the settings, at the wall density, and a row channel gives
    its whole length. Pin-access strips along the macros stay free."""
    strip = settings.num("pin_strip")
    row = settings.num("row_height")
    density = settings.num("wall_density")
    # The mouth of a column channel is left to the wires that fan out there.
    offset = settings.num("wall_fence_offset")
    x0, y0, x1, y1 = core
    filled = {}
    fences = []
    problems = []
    for index, (channel, prefixes) in enumerate(wall_units(settings)):
        (a, b, c, d), grow = geometry["channel_boxes"][channel]
        a = a if a <= x0 + 1e-6 else a + strip
        c = c if c >= x1 - 1e-6 else c - strip
        need = areas[index] / density
        if grow is None:
            box = (a, b + strip, c, d - strip)
            if need > (box[2] - box[0]) * (box[3] - box[1]):
                problems.append(f"{channel} holds {(box[2] - box[0]) * (box[3] - box[1]):.0f} um2, "
                                f"{fence_units(prefixes)} need {need:.0f}")
        else:
            rows = math.ceil(need / (c - a) / row - 1e-9)
            if grow == "up":
                start = filled.get(channel, b + offset)
                box = (a, start, c, round(start + rows * row, 3))
                filled[channel] = box[3]
                full = box[3] > d - strip
            else:
                start = filled.get(channel, d - offset)
                box = (a, round(start - rows * row, 3), c, start)
                filled[channel] = box[1]
                full = box[1] < b + strip
            if full:
                problems.append(f"{channel} is too short for {fence_units(prefixes)}, "
                                f"which need {need:.0f} um2")
        fences.append((channel, prefixes, tuple(round(v, 3) for v in box)))
    return fences, problems


def wall_units(settings):
    items = netlist.tcl_list(settings.values.get("wall_units", ""))
    return [(channel, units.split()) for channel, units in zip(items[0::2], items[1::2])]


def fence_units(prefixes):
    """A short name for the units of a fence: the first, and how many more."""
    return prefixes[0] + (f" and {len(prefixes) - 1} more" if len(prefixes) > 1 else "")


def fence_of(name, prefixes):
    plain = name.lstrip("\\")
    for index, group in enumerate(prefixes):
        if any(plain.startswith(prefix + ".") for prefix in group):
            return index
    return None


# REGION TABLE
def unit_of(name, split_units):
    parts = netlist.hier_parts(name)
    if len(parts) < 2:
        return None
    head = re.sub(r"\[.*?\]", "", parts[0])
    if head in split_units and len(parts) > 2:
        return head + "." + re.sub(r"\[.*?\]", "", parts[1])
    return head


def region_of(unit, regions):
    parts = unit.split(".")
    for key in (unit, parts[-1], parts[0]):
        for region, units in regions.items():
            if key in units:
                return region
    return "top"


def free_area(rects, slots, lb, cl, placement_blockages=(), step=1.0):
    """Room for cells in the rectangles: their area less the macros and the
    soft blockages, with capped blockages counted at their cap."""
    covers = []
    for kind, wall, x, y, orient in slots:
        w, h = (lb if kind == "line_buffer" else cl).size
        covers.append(((x, y, x + w, y + h), 0.0))
    covers += [(box, 0.0 if density is None else density / 100) for box, density in placement_blockages]
    total = 0.0
    for a, b, c, d in rects:
        y = b + step / 2
        while y < d:
            # Per scanline: the lowest share left by any cover, over the x intervals.
            edges = sorted({a, c} | {min(max(box[0], a), c) for box, _ in covers if box[1] <= y < box[3]}
                           | {min(max(box[2], a), c) for box, _ in covers if box[1] <= y < box[3]})
            for left, right in zip(edges, edges[1:]):
                middle = (left + right) / 2
                share = min([1.0] + [keep for box, keep in covers
                                     if box[1] <= y < box[3] and box[0] <= middle < box[2]])
                total += share * (right - left) * step
            y += step
    return total


def region_rows(settings, core, slots, lb, cl, unit_area, wrapper_area, taps, placement_blockages,
                captures, cell_gaps, fences=(), fence_area=()):
    """Room and cells of each region. The walls' channels are left to the
    wires, so only the middle band, the capture regions, the cell gaps and
    the wall fences have room. The macro wrappers fill the capture regions,
    and the cells of the top level and the taps are shared over the regions
    by room."""
    total = free_area([core], slots, lb, cl, placement_blockages)
    room = {
        "capture regions": sum((c - a) * (d - b) for a, b, c, d in captures),
        "south gap": free_area(cell_gaps, slots, lb, cl, placement_blockages),
    }
    fence_names = [f"{channel}: {fence_units(prefixes)}" for channel, prefixes, _ in fences]
    for name, (_, _, (a, b, c, d)) in zip(fence_names, fences):
        room[name] = (c - a) * (d - b)
    room["middle band"] = total - sum(room.values())
    regions = settings.dict_of_lists("regions")
    demand = collections.Counter()
    for unit, value in unit_area.items():
        demand[region_of(unit, regions)] += value
    shared = demand.pop("top", 0.0) + taps
    groups = {name: demand[name] for name in regions if name.startswith("band")}
    cells = {
        "capture regions": wrapper_area,
        "south gap": demand["south gap"],
        "middle band": sum(groups.values()) - wrapper_area - sum(fence_area),
    }
    cells.update(zip(fence_names, fence_area))
    rows = []
    for name in ["middle band", "south gap", "capture regions"] + fence_names:
        need = cells[name] + shared * room[name] / total
        rows.append((name, f"{room[name]:.0f}", f"{need:.0f}", f"{100 * need / room[name]:.1f}"))
    rows += [("  " + name, "", f"{value:.0f}", "") for name, value in groups.items()]
    return rows


def rst_table(header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--region-table", required=True)
    args = parser.parse_args()

    settings = netlist.Settings(args.settings)
    library = netlist.Liberty(args.liberty)
    macros = {}
    for path in args.lef:
        macros.update(netlist.read_macro_lef(path))
    settings.tracks = netlist.read_tracks(args.tech_lef)
    # Areas from the cells' LEF, which also holds the taps.
    for name, cell in netlist.read_macro_lef(args.cell_lef).items():
        library.area[name] = cell.size[0] * cell.size[1]
    settings.tap_area = library.area[settings.word("tap_cell")]
    design = netlist.Netlist(args.netlist, library, macros)
    lb = macros[settings.word("line_buffer_macro")]
    cl = macros[settings.word("cand_list_macro")]

    # CELL AREA
    cells = [inst for inst in design.instances.values() if inst.master in library.area]
    area = {}
    swapped = 0
    for inst in cells:
        twin = netlist.scan_twin(inst.master, library.area)
        swapped += bool(twin)
        area[inst.name] = library.area[twin or inst.master]
    cell_area = sum(area.values())
    placed_macros = [inst for inst in design.instances.values() if inst.master in macros]
    macro_area = sum(macros[m.master].size[0] * macros[m.master].size[1] for m in placed_macros)

    split_units = settings.words("split_units")
    labels = design.attribute_units(lambda name: unit_of(name, split_units))
    unit_area = collections.Counter()
    unit_cells = collections.Counter()
    for inst in cells:
        unit = labels.get(inst.name, "top")
        unit_area[unit] += area[inst.name]
        unit_cells[unit] += 1

    # OUTLINE AND WALLS
    core_w, core_h, tap_fraction = outline(settings, cell_area, macro_area)
    margin_x, margin_y = settings.num("core_margin_x"), settings.num("core_margin_y")
    die = (round(core_w + 2 * margin_x, 3), round(core_h + 2 * margin_y, 3))
    core = (margin_x, margin_y, round(margin_x + core_w, 3), round(margin_y + core_h, 3))
    slots, geometry = arrange(settings, core, lb, cl, edge_pins(design, lb), edge_pins(design, cl))

    west_pins = sum(1 for bit in design.port_bits()
                    if any(fnmatch.fnmatchcase(netlist.base_name(bit), p) for p in settings.words("pins_west")))
    problems = check_fit(geometry, core, slots, lb, cl, west_pins,
                         settings.tracks[settings.word("pin_layer_west")][1][0])
    kinds = collections.Counter(kind for kind, *_ in slots)
    for kind, master in (("line_buffer", lb.name), ("cand_list", cl.name)):
        count = sum(1 for m in placed_macros if m.master == master)
        if count != kinds[kind]:
            problems.append(f"the netlist has {count} {master}, the walls hold {kinds[kind]}")

    # REGION TABLE
    free_core = core_w * core_h - macro_area
    taps = tap_fraction * free_core
    # The floorplan script fills the slots of each kind in name order.
    names = {}
    for kind, master, pattern in (("line_buffer", lb.name, settings.word("line_buffer_pattern")),
                                  ("cand_list", cl.name, settings.word("cand_list_pattern"))):
        names[kind] = sorted((m.name for m in placed_macros
                              if m.master == master and fnmatch.fnmatchcase(m.name, pattern)),
                             key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    slot_names = [names[kind].pop(0) if names[kind] else kind for kind, *_ in slots]
    capture_pins = settings.dict("capture_pins")
    captures = []
    wrapper_area = 0.0
    for name, (kind, wall, x, y, orient) in zip(slot_names, slots):
        prefix = name[:name.rfind(".") + 1]
        wrapper = sum(area[inst.name] for inst in cells if inst.name.startswith(prefix))
        wrapper_area += wrapper
        captures.append(capture_box(settings, lb if kind == "line_buffer" else cl, capture_pins[kind],
                                    x, y, orient, wrapper, core[1]))
    # Units that leave the band for the walls, with the unnamed cells that
    # feed only them.
    prefixes = [units for _, units in wall_units(settings)]
    fence_members = collections.defaultdict(list)
    if prefixes:
        def fence_label(name):
            index = fence_of(name, prefixes)
            return f"fence {index}" if index is not None else unit_of(name, split_units)
        for name, label in design.attribute_units(fence_label).items():
            if label.startswith("fence ") and name in area:
                fence_members[int(label.split()[1])].append(name)
    fence_area = [sum(area[name] for name in fence_members[index]) for index in range(len(prefixes))]
    fences, fence_problems = wall_fences(settings, core, geometry, fence_area) if prefixes else ([], [])
    problems += fence_problems
    placement_blockages, cell_gaps = blockages(settings, slots, lb, cl, core, geometry, captures, fences)
    regions_table = region_rows(settings, core, slots, lb, cl, unit_area, wrapper_area, taps,
                                placement_blockages, captures, cell_gaps, fences, fence_area)
    crowded = [f"the {name} would be {use}% full" for name, room, need, use in regions_table
               if use and float(use) > 100 * settings.num("region_density_limit")]
    rows = [(unit, unit_cells[unit], f"{unit_area[unit]:.0f}", f"{100 * unit_area[unit] / cell_area:.1f}",
             region_of(unit, settings.dict_of_lists("regions")))
            for unit in sorted(unit_area, key=lambda u: -unit_area[u])]
    rows.append(("taps (estimate)", "", f"{taps:.0f}", "", "all"))
    rows.append(("total", len(cells), f"{cell_area + taps:.0f}", "", ""))
    utilization = 100 * (cell_area + taps) / free_core

    summary = (
        f"The netlist has {len(cells)} standard cells of {cell_area / 1e6:.3f} mm2, with its "
        f"{swapped} flops counted as their scan twins, and {len(placed_macros)} macros of "
        f"{macro_area / 1e6:.3f} mm2. The core is {core_w:.2f} x {core_h:.2f} um "
        f"({core_w * core_h / 1e6:.3f} mm2) in a die of {die[0]:.2f} x {die[1]:.2f} um, so the "
        f"utilization at the floorplan, taps included, is {utilization:.1f}%. The middle band between "
        f"the walls is {geometry['band_hi'] - geometry['band_lo']:.1f} um high. Cells without a "
        "hierarchical name count in the unit of the nearest register or macro that they feed. "
        "The channels of the walls are kept for wires, so every unit stands in the middle band "
        "but the AHB slave, in the south gap at its pins, and the macro wrappers, in the capture "
        "regions at the read pins."
    )
    channel_rows = [(name, pins, f"{through:.0f}", f"{width:.1f}")
                    for name, (width, pins, through) in geometry["channels"].items()]
    gap_rows = [(f"{wall} wall, line buffers to lists", "", "", f"{gap:.1f}")
                for wall, gap in geometry["gaps"].items()]
    macro_rows = [(name, wall, f"{x:.2f}", f"{y:.2f}", orient)
                  for name, (kind, wall, x, y, orient) in zip(slot_names, slots)]

    os.makedirs(os.path.dirname(os.path.abspath(args.region_table)), exist_ok=True)
    with open(args.region_table, "w") as out:
        out.write("Region table\n============\n\n" + summary + "\n\n")
        out.write(rst_table(("Unit", "Cells", "Area (um2)", "Share (%)", "Region"), rows) + "\n\n")
        out.write(rst_table(("Region", "Room (um2)", "Cells (um2)", "Use (%)"), regions_table) + "\n\n")
        out.write(rst_table(("Channel", "Pins", "Through", "Width (um)"), channel_rows + gap_rows) + "\n\n")
        out.write(rst_table(("Macro", "Wall", "x (um)", "y (um)", "Orientation"), macro_rows) + "\n")
    print(summary)
    print(rst_table(("Region", "Room (um2)", "Cells (um2)", "Use (%)"), regions_table))
    print(rst_table(("Channel", "Pins", "Through", "Width (um)"), channel_rows + gap_rows))
    for region in crowded:
        print("floorplan: warning: " + region)
    if problems:
        for problem in problems:
            print("floorplan: does not fit: " + problem)
        sys.exit(1)

    pins, pin_counts = plan_pins(settings, design, die, geometry)

    # PLAN FOR THE FLOORPLAN SCRIPT
    with open(args.plan, "w") as out:
        out.write(f"set die_area {{0 0 {die[0]} {die[1]}}}\n")
        out.write(f"set core_area {{{' '.join(str(v) for v in core)}}}\n")
        out.write("set macro_slots {\n")
        for (kind, wall, x, y, orient), capture in zip(slots, captures):
            box = " ".join(f"{v:.3f}" for v in capture)
            out.write(f"  {{{kind} {wall} {x} {y} {orient} {{{box}}}}}\n")
        out.write("}\nset placement_blockages {\n")
        for box, density in placement_blockages:
            out.write("  {{" + " ".join(str(v) for v in box) + "} " + ("soft" if density is None else str(int(density))) + "}\n")
        out.write("}\nset wall_fences {\n")
        for index, (channel, units, box) in enumerate(fences):
            out.write(f"  {{{{{channel}}} {{{' '.join(str(v) for v in box)}}} {{\n")
            for name in sorted(fence_members[index]):
                out.write(f"    {{{name.lstrip(chr(92))}}}\n")
            out.write("  }}\n")
        out.write("}\nset pin_places {\n")
        for name, layer, x, y in pins:
            out.write(f"  {{{{{name}}} {layer} {x} {y}}}\n")
        out.write("}\n")
    print("pins: " + ", ".join(f"{count} {edge}" for edge, count in pin_counts.items()))


if __name__ == "__main__":
    main()
