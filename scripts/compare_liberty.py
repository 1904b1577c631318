#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(')
VALUE = re.compile(r'values\("([-0-9.eE]+)')


# ARCS OF A TIMING VIEW
# Each pin's arcs by kind (clock-to-output, setup, hold), with the first
# entry of every table, the smallest slew and load, and the largest over the
# pin's timing groups.
def read_arcs(path):
    arcs = {}
    pin = None
    timing_type = None
    table = None
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                timing_type = None
                continue
            match = TYPE.match(line)
            if match:
                timing_type = match.group(1)
                continue
            match = TABLE.match(line)
            if match:
                table = match.group(1)
            match = VALUE.search(line)
            if match and table and pin and timing_type:
                kind = {"rising_edge": "clock to output", "setup_rising": "setup",
                        "hold_rising": "hold"}.get(timing_type, timing_type)
                key = (pin, kind)
                arcs[key] = max(arcs.get(key, float("-inf")), float(match.group(1)))
                table = None
    if not arcs:
        sys.exit(f"compare_liberty: {path} holds no timing arc")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Compare two timing views of the block, arc by arc.")
    parser.add_argument("reference")
    parser.add_argument("other")
    args = parser.parse_args()
    reference = read_arcs(args.reference)
    other = read_arcs(args.other)
    missing = sorted(set(reference) ^ set(other))
    groups = defaultdict(list)
    for key in sorted(set(reference) & set(other)):
        pin, kind = key
        groups[(re.sub(r"\[\d+\]$", "", pin), kind)].append(other[key] - reference[key])
    print(f"{'Ports':<16} {'Arc':<20} {'Arcs':>5} {'Mean (ns)':>10} {'Least (ns)':>11} {'Most (ns)':>10}")
    for (port, kind), changes in sorted(groups.items()):
        print(f"{port:<16} {kind:<20} {len(changes):>5} {sum(changes) / len(changes):>+10.3f} "
              f"{min(changes):>+11.3f} {max(changes):>+10.3f}")
    print(f"arcs in one view only: {len(missing)}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
