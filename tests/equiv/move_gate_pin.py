#!/usr/bin/env python3
import argparse
import re
import sys

GATE_CELL = re.compile(r"^\s*(sky130_fd_sc_hd__sdlclkp_\d+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Move one pin of a clock gate, a copy of the tree first, to another net.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", choices=["GATE", "CLK"], default="GATE")
    parser.add_argument("--net", help="the new net; by default the same pin's net of the next clock gate that differs")
    parser.add_argument("--instance", help="the gate to break; by default the first clone_*, else the first clock gate")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    gates = []
    for match in GATE_CELL.finditer(text):
        pins = {pin: token.strip() for pin, token in PIN.findall(match.group(3))}
        gates.append((match.group(2).strip(), pins, match.span(3)))
    # A copy of the tree is broken where there is one, else an original gate.
    copies = [gate for gate in gates if gate[0].startswith("clone_")] or gates
    if args.instance:
        copies = [gate for gate in gates if gate[0] == args.instance]
    if not copies:
        sys.exit("move gate pin: no clock gate found")
    name, pins, (start, end) = copies[0]
    if args.pin not in pins:
        sys.exit(f"move gate pin: {name} has no {args.pin} pin")

    # PICK THE NET
    old = pins[args.pin]
    new = args.net
    if new is None:
        others = [other[1][args.pin] for other in gates if other[1].get(args.pin, old) != old]
        if not others:
            sys.exit(f"move gate pin: every clock gate has {args.pin} on {old}")
        new = others[0]
    if not re.search(r"\b(wire|input|output)\s+(\[[^\]]*\]\s*)?" + re.escape(new.lstrip("\\")) + r"\s*;", text.replace("\\", "")):
        sys.exit(f"move gate pin: no wire {new} in the netlist")

    # MOVE IT
    # An escaped name ends at white space, a plain one must not carry any.
    token = f"{new} " if new.startswith("\\") else new
    # The new text goes in as it stands, because an escaped name's backslash
    # would read as a group reference.
    replacement = f".{args.pin}({token})"
    body, count = re.subn(r"\." + args.pin + r"\(\s*" + re.escape(old) + r"\s*\)", lambda match: replacement,
                          text[start:end])
    if count != 1:
        sys.exit(f"move gate pin: {args.pin} of {name} found {count} times")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"{name}: {args.pin} moved from {old} to {new}")


if __name__ == "__main__":
    main()
