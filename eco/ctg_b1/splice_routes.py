#!/usr/bin/env python3
import argparse
import re
import sys

NET_START = re.compile(r"^\s+- (\S+)")


def plain(name):
    return name.replace("\\", "")


def net_blocks(lines):
    """Each net of the NETS section as (name, first line, last line + 1)."""
    blocks = {}
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = NET_START.match(line)
            if match:
                start = index
                while not lines[index].rstrip().endswith(";"):
                    index += 1
                blocks[plain(match.group(1))] = (start, index + 1)
        index += 1
    if not inside:
        sys.exit("splice: no NETS section")
    return blocks


def connections(block):
    """The net's statement up to its wiring, as one string."""
    text = " ".join(line.strip() for line in block)
    return re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0].rstrip(" ;")


def main():
    parser = argparse.ArgumentParser(description="Put the changed nets' new wiring into the patched DEF.")
    parser.add_argument("--patched", required=True, help="DEF of the ECO session")
    parser.add_argument("--routed", required=True, help="DEF of the held-wiring route")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    patched_blocks = net_blocks(patched)
    routed_blocks = net_blocks(routed)

    # Both files come from the same patched netlist, so every changed net
    # must have the same connections in each.
    replacements = {}
    failed = False
    for name in changed:
        if name not in patched_blocks or name not in routed_blocks:
            print(f"splice: net {name} missing from {'the patched' if name not in patched_blocks else 'the routed'} DEF")
            failed = True
            continue
        old = patched[slice(*patched_blocks[name])]
        new = routed[slice(*routed_blocks[name])]
        if connections(old) != connections(new):
            print(f"splice: net {name} has other connections in the routed DEF")
            failed = True
        replacements[patched_blocks[name][0]] = (patched_blocks[name][1], new)
    if failed:
        sys.exit(1)

    # SPLICE
    wired = 0
    with open(args.out, "w") as handle:
        index = 0
        while index < len(patched):
            if index in replacements:
                end, new = replacements[index]
                handle.writelines(new)
                wired += any("+ ROUTED" in line for line in new)
                index = end
            else:
                handle.write(patched[index])
                index += 1
    print(f"splice: {len(changed)} changed nets, {wired} with wiring, into {args.out}")


if __name__ == "__main__":
    main()
