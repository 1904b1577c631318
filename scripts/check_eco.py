#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import netlist  # noqa: E402

# Cells that the finished netlist leaves out, and the only cells that a round may add.
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_\d+$")
MACRO = re.compile(r"^sky130_sram_")


# INPUTS
class Layout:
    """Components, pins, supply wires and clock nets of a DEF."""

    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.components = {}
        for line in section(text, "COMPONENTS").splitlines():
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             line)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, int(x), int(y), orient, status)
            elif re.match(r"\s*-\s", line):
                sys.exit(f"check_eco: unplaced or unread component in {path}: {line.strip()}")
        self.pins = split_items(section(text, "PINS"))
        self.supplies = split_items(section(text, "SPECIALNETS"))
        self.clock_nets = {}
        for name, body in split_items(section(text, "NETS")).items():
            head = body.split("+ ROUTED")[0]
            if "+ USE CLOCK" in head:
                self.clock_nets[name] = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"check_eco: no {name} section")
    return match.group(1)


def split_items(text):
    """Each '- NAME ...' item of a DEF section, keyed by its name."""
    items = {}
    for chunk in re.split(r"^\s*-\s+", text, flags=re.M)[1:]:
        name = chunk.split(None, 1)[0]
        items[name] = chunk
    return items


def read_liberty(path):
    """Names of the flip-flops and latches that are not clock gates."""
    text = open(path).read()
    registers = set()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = text[start:end]
        if re.search(r"^\s*(ff|latch)\s*\(", body, re.M) and "clock_gating_integrated_cell" not in body:
            registers.add(name)
    return registers


def read_outputs(path):
    """Output pins of each cell in a LEF."""
    return {cell: {pin for pin, direction in pins.items() if direction == "output"}
            for cell, pins in netlist.read_cell_pins(path).items()}


# COMPARISON
def touched(start, layout):
    """Added, resized, moved and removed instances, fill, decap and taps aside."""
    kinds = {"resized": [], "moved": [], "added": [], "removed": []}
    for name, (master, x, y, orient, _) in layout.components.items():
        if PHYSICAL.search(master):
            continue
        if name not in start.components:
            kinds["added"].append(name)
            continue
        old = start.components[name]
        if old[0] != master:
            kinds["resized"].append(name)
        elif (old[1], old[2], old[3]) != (x, y, orient):
            kinds["moved"].append(name)
    kinds["removed"] = [name for name, value in start.components.items()
                        if not PHYSICAL.search(value[0]) and name not in layout.components]
    return kinds


def clock_tree_cells(layout, outputs):
    """Instances that drive a clock net, from the frozen layout."""
    cells = set()
    for connections in layout.clock_nets.values():
        for inst, pin in connections:
            if inst != "PIN" and inst in layout.components and pin in outputs.get(layout.components[inst][0], ()):
                cells.add(inst)
    return cells


class Report:
    def __init__(self):
        self.breaches = []

    def line(self, text):
        print(text)

    def breach(self, text):
        self.breaches.append(text)
        print(f"BREACH {text}")


def first_difference(old, new):
    for number, (a, b) in enumerate(zip(old.splitlines(), new.splitlines())):
        if a != b:
            return f"line {number + 1}: {a.strip()[:60]} / {b.strip()[:60]}"
    return "lengths differ"


def check(report, start, layout, base, limit_pct, label):
    kinds = touched(start, layout)
    added_buffers = [name for name in kinds["added"] if BUFFER.search(layout.components[name][0])]
    added_other = [name for name in kinds["added"] if name not in added_buffers]
    total = len(kinds["resized"]) + len(kinds["moved"]) + len(kinds["added"])
    share = 100.0 * total / len(base)
    report.line(f"{label}, against {start.path}:")
    report.line(f"  resized        {len(kinds['resized']):7d}")
    report.line(f"  moved          {len(kinds['moved']):7d}")
    report.line(f"  added buffers  {len(added_buffers):7d}")
    report.line(f"  touched        {total:7d}  {share:.3f}% (limit {limit_pct}%)")
    if share > limit_pct:
        report.breach(f"{label}: {share:.3f}% of the instances touched, over {limit_pct}%")
    for name in added_other[:20]:
        report.breach(f"{label}: added {layout.components[name][0]} {name}, which is no buffer")
    for name in kinds["removed"][:20]:
        report.breach(f"{label}: removed {start.components[name][0]} {name}")
    return kinds


def check_frozen_parts(report, frozen, layout, registers, outputs):
    # Flops
    old_flops = {n for n, v in frozen.components.items() if v[0] in registers}
    new_flops = {n for n, v in layout.components.items() if v[0] in registers}
    report.line(f"flops: {len(old_flops)} frozen, {len(new_flops)} now")
    for name in sorted(new_flops - old_flops)[:20]:
        report.breach(f"flop added: {name}")
    for name in sorted(old_flops - new_flops)[:20]:
        report.breach(f"flop removed or no longer a flop: {name}")

    # Clock tree cells and their places
    tree = clock_tree_cells(frozen, outputs)
    changed = [name for name in sorted(tree)
               if frozen.components[name][:4] != layout.components.get(name, (None,) * 5)[:4]]
    report.line(f"clock tree cells: {len(tree)}, {len(changed)} changed or moved")
    for name in changed[:20]:
        old = frozen.components[name]
        new = layout.components.get(name)
        report.breach(f"clock tree cell {name}: {old[:4]} now {new[:4] if new else 'gone'}")

    # Clock nets and their sinks
    changed = [name for name in sorted(set(frozen.clock_nets) | set(layout.clock_nets))
               if frozen.clock_nets.get(name) != layout.clock_nets.get(name)]
    report.line(f"clock nets: {len(frozen.clock_nets)}, {len(changed)} with other pins")
    for name in changed[:20]:
        report.breach(f"clock net {name} has other pins")

    # Macros
    macros = [n for n, v in frozen.components.items() if MACRO.match(v[0])]
    moved = [n for n in macros if frozen.components[n] != layout.components.get(n)]
    report.line(f"macros: {len(macros)}, {len(moved)} moved, turned or changed")
    for name in moved:
        report.breach(f"macro {name}: {frozen.components[name]} now {layout.components.get(name)}")

    # Pins
    changed = [n for n in sorted(set(frozen.pins) | set(layout.pins)) if frozen.pins.get(n) != layout.pins.get(n)]
    report.line(f"pins: {len(frozen.pins)}, {len(changed)} changed")
    for name in changed[:20]:
        report.breach(f"pin {name} changed")

    # Supply nets
    for name in sorted(set(frozen.supplies) | set(layout.supplies)):
        old, new = frozen.supplies.get(name, ""), layout.supplies.get(name, "")
        wires = old.count("\n")
        if old == new:
            report.line(f"supply net {name}: {wires} lines of wires, unchanged")
        else:
            report.breach(f"supply net {name} wires changed, {first_difference(old, new)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the frozen base")
    parser.add_argument("--before", help="DEF of the round before, for the round's own count")
    parser.add_argument("--round", required=True, help="DEF of the round")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--limit-pct", type=float, default=4.0)
    args = parser.parse_args()

    registers = read_liberty(args.liberty)
    outputs = read_outputs(args.cell_lef)
    frozen = Layout(args.frozen)
    layout = Layout(args.round)
    report = Report()
    base = [name for name, value in frozen.components.items() if not PHYSICAL.search(value[0])]
    report.line(f"{args.round}: shares of the {len(base)} instances of the frozen netlist (fill, decap and taps aside)")
    if args.before and args.before != args.frozen:
        check(report, Layout(args.before), layout, base, args.limit_pct, "this round")
    check(report, frozen, layout, base, args.limit_pct, "all rounds")
    check_frozen_parts(report, frozen, layout, registers, outputs)
    if report.breaches:
        print(f"ECO CHECK FAILED: {len(report.breaches)} breaches")
        sys.exit(1)
    print("ECO CHECK PASSED")


if __name__ == "__main__":
    main()
