#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT", "COUT_N"}
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)_\d+")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+")
SPARE = re.compile(r"spare_\d+_\w+")

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.MULTILINE)


def net_name(token):
    return token.strip().lstrip("\\")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            tokens = {pin: token for pin, token in PIN.findall(body) if token}
            pins = {pin: net_name(token) for pin, token in tokens.items()}
            self.instances[name] = (cell, pins, match.span(3), tokens)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.alias = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}

    def source(self, net):
        """Follow assigns to the net that a cell or a port drives."""
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def clock_root(self, net):
        for _ in range(64):
            net = self.source(net)
            if net not in self.driver:
                return net
            name, _pin = self.driver[net]
            cell, pins, _span, _tokens = self.instances[name]
            if CLOCK_GATE.fullmatch(cell):
                net = pins["CLK"]
            elif BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
                net = pins["A"]
            else:
                return f"{cell} {name}"
        return "too deep"

    def trace(self, chain):
        """Flops from scan_out[chain] back to scan_in[chain], last first."""
        flops = []
        visited = set()
        inverted = False
        net = f"scan_out[{chain}]"
        start = f"scan_in[{chain}]"
        for _ in range(1_000_000):
            net = self.source(net)
            if net == start:
                return flops, inverted
            if net not in self.driver:
                raise ValueError(f"chain {chain}: net {net} has no driver")
            name, pin = self.driver[net]
            cell, pins, _span, _tokens = self.instances[name]
            if SCAN_FLOP.fullmatch(cell):
                if name in visited:
                    raise ValueError(f"chain {chain}: loop at {name}")
                visited.add(name)
                inverted ^= pin == "Q_N"
                flops.append((name, pins["SCD"]))
                net = pins["SCD"]
            elif BUFFER.fullmatch(cell):
                net = pins["A"]
            elif INVERTER.fullmatch(cell):
                inverted = not inverted
                net = pins["A"]
            else:
                raise ValueError(f"chain {chain}: {cell} {name} drives {net}")
        raise ValueError(f"chain {chain}: no end")

    def with_scan_inputs(self, changes):
        """Return the text with the SCD pins of some flops moved to other nets' tokens."""
        text = self.text
        for flop in sorted(changes, key=lambda name: self.instances[name][2][0], reverse=True):
            _cell, _pins, (start, end), _tokens = self.instances[flop]
            body, count = re.subn(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _m: f".SCD({changes[flop]})", text[start:end])
            if count != 1:
                raise ValueError(f"{flop}: {count} SCD pins")
            text = text[:start] + body + text[end:]
        return text

    def bypass(self, flop, before):
        """Return the text with one flop's SCD pin moved to the SCD net of the flop before it."""
        return self.with_scan_inputs({flop: self.instances[before][3]["SCD"]})

    def splice(self, flop, after, before):
        """Return the text with a flop taken out between its neighbours and put in ahead of another."""
        changes = {before: self.instances[flop][3]["Q"], flop: self.instances[before][3]["SCD"]}
        if after is not None:
            changes[after] = self.instances[flop][3]["SCD"]
        return self.with_scan_inputs(changes)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a layout netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--lengths", required=True, help="file of chain lengths for the testbench")
    parser.add_argument("--order", metavar="FILE", help="chain order written by the stitcher, to compare")
    parser.add_argument("--bypass", type=int, metavar="CHAIN",
                        help="also write a copy with one flop of this chain left out of the chain")
    parser.add_argument("--bypass-out", metavar="FILE")
    parser.add_argument("--mix", type=int, metavar="CHAIN",
                        help="also write a copy with an hclk flop of the last chain put into this chain")
    parser.add_argument("--mix-out", metavar="FILE")
    parser.add_argument("--write-order", metavar="FILE",
                        help="write the traced chains in the stitcher's form, after the insertions")
    parser.add_argument("--insertions", metavar="FILE",
                        help="lines of FLOP BEFORE: an ECO put FLOP into the chain just ahead of BEFORE")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = Netlist(handle.read())

    # TRACE
    rows = []
    chains = []
    failed = False
    for chain in range(CHAINS):
        try:
            flops, inverted = netlist.trace(chain)
        except ValueError as error:
            print(f"scan chains: {error}")
            failed = True
            continue
        flops.reverse()
        domains = sorted({netlist.clock_root(netlist.instances[name][1]["CLK"]) for name, _scd in flops})
        chains.append((chain, flops))
        rows.append((chain, len(flops), int(inverted), ",".join(domains)))
        print(f"chain {chain:2d}: {len(flops):5d} flops, clock {','.join(domains)}"
              f"{', inverted' if inverted else ''}, {flops[0][0]} ... {flops[-1][0]}")
    if failed:
        sys.exit(1)

    # Chains 0 to 14 must hold clk flops and chain 15 the hclk flops. A chain
    # that mixes clocks would shift a bit through two clock trees whose
    # arrivals differ by more than the hold margin.
    for chain, _length, _inverted, domain in rows:
        expected = "hclk" if chain == CHAINS - 1 else "clk"
        if "," in domain:
            print(f"scan chains: chain {chain} mixes clocks {domain}")
            failed = True
        elif domain != expected:
            print(f"scan chains: chain {chain} is clocked by {domain}, not {expected}")
            failed = True
    # Spare flops that drive nothing stay out of the chains. A spare in use
    # must be in one.
    in_chains = {name for _chain, flops in chains for name, _scd in flops}
    read_nets = {net for _cell, pins, _span, _tokens in netlist.instances.values()
                 for pin, net in pins.items() if pin not in OUTPUT_PINS}
    idle_spares = {name for name, (cell, pins, _span, _tokens) in netlist.instances.items()
                   if SCAN_FLOP.fullmatch(cell) and SPARE.fullmatch(name) and name not in in_chains
                   and pins.get("Q") not in read_nets}
    scan_flops = sum(1 for name, (cell, _pins, _span, _tokens) in netlist.instances.items()
                     if SCAN_FLOP.fullmatch(cell) and name not in idle_spares)
    chained = sum(row[1] for row in rows)
    print(f"scan chains: {chained} of {scan_flops} scan flops are in the chains"
          + (f", and {len(idle_spares)} idle spare flops outside them" if idle_spares else ""))
    if chained != scan_flops:
        failed = True

    # The stitcher lists each chain from scan_in to scan_out, with Tcl escapes.
    if args.order:
        with open(args.order) as handle:
            order = handle.read()
        blocks = re.findall(r"\{\{scan_in\[(\d+)\]\} \{scan_out\[\d+\]\} \w+ \{\n(.*?)\n  \}\}", order, re.DOTALL)
        planned = {int(chain): [line.strip()[1:-1].replace("\\", "") for line in body.split("\n")]
                   for chain, body in blocks}
        for chain, flops in chains:
            if planned.get(chain) != [name for name, _scd in flops]:
                print(f"scan chains: chain {chain} differs from the order in {args.order}")
                failed = True
        print(f"scan chains: {len(planned)} chains in {args.order} compared")

    # ORDER AFTER AN ECO
    # The chains as traced, with each inserted flop ahead of its neighbour,
    # give the order that the netlist after the ECO must have.
    if args.write_order:
        insertions = []
        if args.insertions:
            with open(args.insertions) as handle:
                insertions = [line.split() for line in handle if line.strip()]
        planned = {chain: [name for name, _scd in flops] for chain, flops in chains}
        for flop, before in insertions:
            chain = next((chain for chain, names in planned.items() if before in names), None)
            if chain is None:
                sys.exit(f"scan chains: {before} is in no chain, so {flop} cannot go ahead of it")
            planned[chain].insert(planned[chain].index(before), flop)
            print(f"scan chains: {flop} goes into chain {chain} ahead of {before}")
        domain_of = {chain: domain for chain, _length, _inverted, domain in rows}
        with open(args.write_order, "w") as handle:
            handle.write("set scan_chains {\n")
            for chain, names in planned.items():
                handle.write(f"  {{{{scan_in[{chain}]}} {{scan_out[{chain}]}} {domain_of[chain]} {{\n")
                for name in names:
                    escaped = re.sub(r"([\[\]])", r"\\\1", name)
                    handle.write(f"    {{{escaped}}}\n")
                handle.write("  }}\n")
            handle.write("}\n")

    with open(args.lengths, "w") as handle:
        for chain, length, inverted, domain in rows:
            handle.write(f"{length} {inverted} {domain}\n")

    # BROKEN COPY
    # The middle flop of the chain takes its predecessor's scan input, so the
    # chain is one flop shorter and the flop left out still shifts beside it.
    if args.bypass is not None:
        flops = dict(chains)[args.bypass]
        middle = len(flops) // 2
        flop, _scd = flops[middle]
        before, before_scd = flops[middle - 1]
        with open(args.bypass_out, "w") as handle:
            handle.write(netlist.bypass(flop, before))
        print(f"scan chains: chain {args.bypass} flop {middle} ({flop}) now takes {before_scd}"
              f" in {args.bypass_out}")

    # MIXED CLOCKS
    # An hclk flop from the middle of the last chain goes in ahead of the
    # middle flop of the chain given, as a spare flop joined to its nearest
    # flop regardless of clock would.
    if args.mix is not None:
        flops = dict(chains)[args.mix]
        hclk_flops = dict(chains)[CHAINS - 1]
        middle = len(hclk_flops) // 2
        flop = hclk_flops[middle][0]
        after = hclk_flops[middle + 1][0] if middle + 1 < len(hclk_flops) else None
        before = flops[len(flops) // 2][0]
        with open(args.mix_out, "w") as handle:
            handle.write(netlist.splice(flop, after, before))
        print(f"scan chains: {flop} of chain {CHAINS - 1} now goes ahead of {before} in chain {args.mix}"
              f" in {args.mix_out}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
