#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*)_\d+")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.MULTILINE)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y"}


def net_name(token):
    return token.strip().lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description="Tie off the reset of the flop that drives an output.")
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    driver = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net_name(token) for pin, token in PIN.findall(match.group(3)) if token}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (match.group(1), net_name(match.group(2)), pins, match.span(3))
    alias = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}

    # FIND THE FLOP
    # Buffers and inverters that the layout added sit between it and the port.
    net = args.port
    for _ in range(64):
        net = alias.get(net, net)
        if net not in driver:
            sys.exit(f"cut reset: {net} has no driving cell")
        cell, name, pins, (start, end) = driver[net]
        if not BUFFER.fullmatch(cell):
            break
        net = pins["A"]
    if "RESET_B" not in pins:
        sys.exit(f"cut reset: {args.port} comes from {cell} {name}, which has no RESET_B")

    # TIE IT OFF
    body, count = re.subn(r"\.RESET_B\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".RESET_B(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"cut reset: {name} has {count} RESET_B pins")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"cut reset: {cell} {name} drives {args.port}, RESET_B was {pins['RESET_B']}, now 1'b1")


if __name__ == "__main__":
    main()
