#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SYNC_MODULES = ("ctg_sync", "ctg_reset_sync")


def sync_instances(rtl_files):
    """Instance names of the synchronizer modules in the RTL."""
    names = set()
    pattern = re.compile(r"\b(" + "|".join(SYNC_MODULES) + r")\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    for path in rtl_files:
        text = re.sub(r"//.*", "", open(path).read())
        for match in pattern.finditer(text):
            names.add(match.group(3))
    return names


class Design:
    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for net, conns in layout.nets.items():
            for inst, pin in conns:
                if inst == "PIN":
                    if layout.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(inst, pin)] = net
                master = layout.components[inst][0]
                if cells.get(master, {}).get(pin) == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout.components[inst][0]

    def clock_root(self, inst):
        """Port that clocks a flop, through buffers, inverters and clock gates."""
        pin = "CLK" if (inst, "CLK") in self.pin_net else "CLK_N"
        net = self.pin_net.get((inst, pin))
        edge = "rise" if pin == "CLK" else "fall"
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1] if edge == "rise" else driver[1] + " (falling)"
            cell, _ = driver
            pins = self.cells[self.master(cell)]
            for candidate in ("CLK", "A", "A_N"):
                if candidate in pins and (cell, candidate) in self.pin_net:
                    if candidate == "A" and "Y" in pins:
                        edge = "fall" if edge == "rise" else "rise"
                    net = self.pin_net[(cell, candidate)]
                    break
            else:
                return None
        return None


def order_strip(units, band):
    """Up the west half of a strip and down its east half, in bands of y."""
    if not units:
        return []
    units = sorted(units, key=lambda u: u[0])
    middle = len(units) // 2
    halves = (units[:middle], units[middle:])
    order = []
    for direction, half in zip((1, -1), halves):
        rows = collections.defaultdict(list)
        for unit in half:
            rows[int(unit[1] // band)].append(unit)
        for index, row in enumerate(sorted(rows, reverse=direction < 0)):
            order += sorted(rows[row], key=lambda u: u[0], reverse=index % 2 == 1)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--band", type=float, default=40.0)
    args = parser.parse_args()

    settings = netlist.Settings(args.settings)
    cells = {}
    for path in args.cell_lef:
        cells.update(netlist.read_cell_pins(path))
    layout = netlist.Def(args.layout)
    design = Design(layout, cells)

    flops = [name for name, (master, *_rest) in layout.components.items()
             if "SCD" in cells.get(master, {}) and "SCE" in cells.get(master, {})]

    # DOMAINS
    domains = collections.defaultdict(list)
    for flop in flops:
        root = design.clock_root(flop)
        if root is None:
            raise SystemExit(f"scan stitch: no clock port found for {netlist.unescape(flop)}")
        domains[root].append(flop)
    chain_ports = {domain: [int(i) for i in indices]
                   for domain, indices in settings.dict_of_lists("scan_chain_domains").items()}
    for domain in domains:
        if domain not in chain_ports:
            raise SystemExit(f"scan stitch: {len(domains[domain])} flops on {domain}, which has no chains")

    # SYNCHRONIZERS
    # A first stage goes into its chain right before its second stage, so the
    # chain adds no load to the first stage's output and never ends on it.
    leaves = sync_instances(args.rtl)
    groups = collections.defaultdict(list)
    for flop in flops:
        parts = netlist.hier_parts(netlist.unescape(flop))
        for depth, part in enumerate(parts[:-1]):
            if re.sub(r"\[\d+\]$", "", part) in leaves:
                groups[".".join(parts[:depth + 1])].append(flop)
                break
    follower = {}
    first_stages = set()
    for members in groups.values():
        inside = set(members)
        for flop in members:
            d_net = design.pin_net.get((flop, "D"))
            source = design.driver.get(d_net)
            if source and source[0] in inside:
                continue
            first_stages.add(flop)
            q_net = design.pin_net.get((flop, "Q"))
            for load, pin in design.loads.get(q_net, []):
                if pin == "D" and load in inside:
                    follower[flop] = load
    second_stages = set(follower.values())

    # CHAINS
    # The chains of a domain split its flops into strips from west to east,
    # which take the domain's scan ports in the order of the ports' places.
    chains = []
    for domain, members in domains.items():
        units = []
        for flop in members:
            if flop in second_stages:
                continue
            _, x, y, _ = layout.components[flop]
            units.append((x, y, [flop] + ([follower[flop]] if flop in follower else [])))
        units.sort(key=lambda u: (u[0], u[1]))
        indices = sorted(chain_ports[domain],
                         key=lambda i: layout.pins[f"scan_in[{i}]"]["x"] or 0)
        count = len(indices)
        weight = sum(len(u[2]) for u in units)
        strips, current, done = [], [], 0
        for unit in units:
            current.append(unit)
            done += len(unit[2])
            if len(strips) < count - 1 and done >= weight * (len(strips) + 1) / count:
                strips.append(current)
                current = []
        strips.append(current)
        strips += [[] for _ in range(count - len(strips))]
        for index, strip in zip(indices, strips):
            order = [flop for unit in order_strip(strip, args.band) for flop in unit[2]]
            if len(order) > 1 and order[-1] in first_stages:
                order[-2], order[-1] = order[-1], order[-2]
            if not order:
                raise SystemExit(f"scan stitch: chain {index} of {domain} has no flops")
            chains.append((index, domain, order))
    chains.sort()

    with open(args.out, "w") as out:
        out.write("set scan_chains {\n")
        for index, domain, order in chains:
            scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
            out.write(f"  {{{{{scan_in}}} {{{scan_out}}} {domain.split()[0]} {{\n")
            for flop in order:
                out.write(f"    {{{flop}}}\n")
            out.write("  }}\n")
        out.write("}\n")
    for index, domain, order in chains:
        print(f"scan stitch: scan_in[{index}] -> scan_out[{index}]: {len(order)} flops on {domain}")
    print(f"scan stitch: {len(flops)} flops, {len(first_stages)} synchronizer first stages "
          f"kept ahead of their second stages")


if __name__ == "__main__":
    main()
