#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""
import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.out, "w") as target:
        target.write(strip(text, args.port))


if __name__ == "__main__":
    main()
