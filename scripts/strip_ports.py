#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);[ \t]*\n?", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT", "COUT_N"}
SPARE = re.compile(r"spare_\d+_\w+")


def strip(text, names):
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit("no module header found")
    ports = [port.strip() for port in module.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    missing = sorted(set(names) - set(ports))
    if missing:
        sys.exit(f"ports not in the module header: {', '.join(missing)}")
    header = module.group(0).replace(module.group(1), ",\n    ".join(kept))
    text = text[:module.start()] + header + text[module.end():]
    for name in names:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", text)
        if count != 1:
            sys.exit(f"output declaration of {name} found {count} times")
    return text


def drop_idle_spares(text):
    """Remove spare cells whose outputs drive nothing, until none is left.

    A spare group's tie cell goes once the group's last spare has gone. Spares
    that the netlist uses stay."""
    instances = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: token.strip().lstrip("\\") for pin, token in PIN.findall(match.group(3)) if token}
        instances.append((name, pins, match.span()))
    uses = Counter(net for _name, pins, _span in instances for pin, net in pins.items() if pin not in OUTPUT_PINS)
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    ports = {port.strip() for port in module.group(1).split(",")} if module else set()
    for net in re.findall(r"\bassign\s+\S+\s*=\s*(\\\S+|[^;\s]+)", text):
        uses[net.strip().lstrip("\\")] += 1

    def unused(net):
        return uses[net] == 0 and net.split("[")[0] not in ports

    removed = set()
    while True:
        idle = [index for index, (name, pins, _span) in enumerate(instances)
                if index not in removed and SPARE.fullmatch(name)
                and all(unused(net) for pin, net in pins.items() if pin in OUTPUT_PINS)]
        if not idle:
            break
        for index in idle:
            removed.add(index)
            for pin, net in instances[index][1].items():
                if pin not in OUTPUT_PINS:
                    uses[net] -= 1
    kept = sum(1 for index, (name, _pins, _span) in enumerate(instances)
               if index not in removed and SPARE.fullmatch(name))
    pieces = []
    position = 0
    for index in sorted(removed, key=lambda index: instances[index][2][0]):
        start, end = instances[index][2]
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces), len(removed), kept


def drop_unread_registers(text):
    """Remove the flip-flops that nothing reads in mission mode.

    A net is read when a port, a macro or a read cell takes it, other than
    on a scan flop's scan data and scan enable pins. A metal-only change
    leaves the registers of the logic that it replaced in place, where only
    the scan chain reads them."""
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: token.strip().lstrip("\\") for pin, token in PIN.findall(match.group(3)) if token}
        instances[name] = (match.group(1), pins, match.span())
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    outputs = set(re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M) if module else [])
    alias = {left.strip().lstrip("\\"): right.strip().lstrip("\\")
             for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M)}
    queue = []
    for high, low, name in outputs:
        if high:
            queue += [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        else:
            queue.append(name)
    # Macros are read at every pin, and their buses come as concatenations.
    for match in INSTANCE.finditer(text):
        if not match.group(1).startswith("sky130_fd_sc_hd__"):
            body = re.sub(r"\.\w+\s*\(", "(", match.group(3))
            queue += [token.strip().lstrip("\\") for token in re.findall(r"\\\S+\s|[A-Za-z_][\w$.]*(?:\[\d+\])?", body)]
    read = set()
    live = set()
    while queue:
        net = queue.pop()
        if net in read:
            continue
        read.add(net)
        if net in alias:
            queue.append(alias[net])
        name = driver.get(net)
        if name is None or name in live:
            continue
        live.add(name)
        cell, pins, _span = instances[name]
        scan = cell.startswith("sky130_fd_sc_hd__sdf")
        queue += [net for pin, net in pins.items()
                  if pin not in OUTPUT_PINS and not (scan and pin in ("SCD", "SCE"))]
    unread = sorted(name for name, (cell, _pins, _span) in instances.items()
                    if re.match(r"sky130_fd_sc_hd__s?df", cell) and name not in live)
    # The scan inputs that a removed register fed are held low, where they
    # are masked in mission mode anyway.
    pieces = []
    position = 0
    held = []
    for name in sorted(unread, key=lambda name: instances[name][2][0]):
        start, end = instances[name][2]
        pieces.append(text[position:start])
        position = end
        body = text[start:end]
        for pin, token in PIN.findall(body):
            if pin in OUTPUT_PINS and token:
                token = token.strip()
                held.append(f"  assign {token}{' ' if token.startswith(chr(92)) else ''}= 1'b0;\n")
    pieces.append(text[position:])
    text = "".join(pieces)
    end = text.rfind("endmodule")
    return text[:end] + "".join(held) + text[end:], unread


def rename_instances(text, names):
    """Give instances the names of the registers that they stand for."""
    for old, new in names:
        pattern = re.compile(r"^(\s*sky130_\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{new} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"instance {old} found {count} times")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--drop-idle-spares", action="store_true",
                        help="also remove the spare cells (spare_N_TYPE) that drive nothing")
    parser.add_argument("--drop-unread-registers", action="store_true",
                        help="also remove the flip-flops that only scan inputs read")
    parser.add_argument("--rename", metavar="FILE",
                        help="lines of INSTANCE NAME: give these instances the register names of the RTL")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    if args.port:
        text = strip(text, args.port)
    if args.drop_idle_spares:
        text, removed, kept = drop_idle_spares(text)
        if removed or kept:
            print(f"spares: {removed} that drive nothing removed, {kept} kept")
    if args.rename:
        with open(args.rename) as handle:
            names = [line.split() for line in handle if line.strip()]
        text = rename_instances(text, names)
        print(f"renamed: {', '.join(f'{old} as {new}' for old, new in names)}")
    if args.drop_unread_registers:
        text, unread = drop_unread_registers(text)
        print(f"unread registers: {len(unread)} removed{': ' if unread else ''}{', '.join(unread)}")
    with open(args.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
