#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES", "REGIONS")
STATEMENT = re.compile(r"^\s+- (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FROZEN_LAYERS = ("met4", "via4", "met5")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Header lines and, for each section, its statements by name as lists of lines."""
    header = []
    sections = {}
    section = None
    statements = None
    with open(path) as handle:
        for line in handle:
            word = line.split(" ", 1)[0].strip()
            if section is None and word in SECTIONS:
                section = word
                statements = sections.setdefault(section, {})
                continue
            if section is not None and line.startswith("END " + section):
                section = None
                continue
            if section is None:
                if not line.startswith("END DESIGN"):
                    header.append(line.rstrip("\n"))
                continue
            match = STATEMENT.match(line)
            if match:
                # Blockages have no names, so repeated words are numbered.
                name = plain(match.group(1))
                if name in statements:
                    name = f"{name} {len(statements)}"
                statements[name] = [line.rstrip("\n")]
            else:
                statements[name].append(line.rstrip("\n"))
    return header, sections


def lef_via_layers(paths):
    """Layers of each via of the technology LEF."""
    layers = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    layers[name] = set()
                elif name and words[:1] == ["LAYER"]:
                    layers[name].add(words[1])
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return layers


def def_via_layers(statements):
    layers = {}
    for name, lines in statements.items():
        text = " ".join(lines)
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            layers[name] = set(match.groups())
        else:
            layers[name] = set(re.findall(r"\+ RECT (\S+)", text))
    return layers


def split_net(lines):
    """A net's pins and its wiring, from its statement."""
    text = " ".join(line.strip() for line in lines)
    parts = re.split(r"(\+ (?:ROUTED|FIXED|COVER)\b.*)", text, maxsplit=1)
    head = parts[0]
    wiring = parts[1] if len(parts) > 1 else ""
    head = re.sub(r"\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE)\s+\S+", "", head)
    pins = frozenset((plain(inst), pin) for inst, pin in CONNECTION.findall(head))
    return pins, wiring


def wiring_layers(wiring, via_layers):
    layers = set(re.findall(r"\b(li1|met[1-5])\b", wiring))
    for token in set(re.findall(r"[A-Za-z_][\w]*", wiring)):
        layers |= via_layers.get(token, set())
    return layers


def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare the metal-only change's DEF with the base layers' DEF.")
    parser.add_argument("--base", required=True, help="DEF of the base layers")
    parser.add_argument("--changed", required=True, help="DEF after the metal-only change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--nets", help="write the changed nets here, one a line")
    args = parser.parse_args()

    base_header, base = read_def(args.base)
    new_header, new = read_def(args.changed)
    faults = []

    # HEADER, CELLS, PINS, BLOCKAGES, GRID
    if base_header != new_header:
        faults.append("header (design, die, rows, tracks or grid) differs")
    for section, what in (("COMPONENTS", "component"), ("PINS", "pin"), ("BLOCKAGES", "blockage"),
                          ("REGIONS", "region"), ("NONDEFAULTRULES", "non-default rule"),
                          ("SPECIALNETS", "special net")):
        old_items = base.get(section, {})
        new_items = new.get(section, {})
        added = sorted(set(new_items) - set(old_items))
        removed = sorted(set(old_items) - set(new_items))
        moved = sorted(name for name in set(old_items) & set(new_items) if old_items[name] != new_items[name])
        for kind, names in (("added", added), ("removed", removed), ("changed", moved)):
            if names:
                faults.append(f"{len(names)} {what}s {kind}, first {names[0]}")
        print(f"{section.lower()}: {len(new_items)} in both, {len(added)} added, {len(removed)} removed, "
              f"{len(moved)} changed" if not (added or removed or moved) else
              f"{section.lower()}: {len(added)} added, {len(removed)} removed, {len(moved)} changed")

    # VIAS
    # The router may add via definitions for its new wires, below met4 only.
    lef_vias = lef_via_layers(args.lef)
    base_vias = base.get("VIAS", {})
    new_vias = new.get("VIAS", {})
    via_layers = dict(lef_vias)
    via_layers.update(def_via_layers(new_vias))
    for name in sorted(set(base_vias) - set(new_vias)):
        faults.append(f"via definition {name} removed")
    for name in sorted(set(base_vias) & set(new_vias)):
        if base_vias[name] != new_vias[name]:
            faults.append(f"via definition {name} changed")
    for name in sorted(set(new_vias) - set(base_vias)):
        frozen = via_layers[name] & set(FROZEN_LAYERS)
        print(f"vias: {name} added on {', '.join(sorted(via_layers[name]))}")
        if frozen:
            faults.append(f"via definition {name} added on {', '.join(sorted(frozen))}")

    # NETS
    # A net keeps its wiring unless its pins changed. A changed net's old
    # and new wiring must both keep off the frozen layers, so that removing
    # the one and adding the other leaves them as they were.
    old_nets = base.get("NETS", {})
    new_nets = new.get("NETS", {})
    changed = []
    held = 0
    rewired = []
    for name in sorted(set(old_nets) | set(new_nets)):
        old_pins, old_wiring = split_net(old_nets[name]) if name in old_nets else (frozenset(), "")
        new_pins, new_wiring = split_net(new_nets[name]) if name in new_nets else (frozenset(), "")
        if old_pins == new_pins and name in old_nets and name in new_nets:
            held += 1
            if old_wiring != new_wiring:
                rewired.append(name)
            continue
        old_layers = wiring_layers(old_wiring, via_layers)
        new_layers = wiring_layers(new_wiring, via_layers)
        for when, layers in (("old", old_layers), ("new", new_layers)):
            frozen = layers & set(FROZEN_LAYERS)
            if frozen:
                faults.append(f"changed net {name}: {when} wiring on {', '.join(sorted(frozen))}")
        if name in old_nets and name in new_nets and new_pins and not new_wiring and len(new_pins) > 1:
            faults.append(f"changed net {name}: no wiring")
        gained = sorted(f"{inst}/{pin}" for inst, pin in new_pins - old_pins)
        lost = sorted(f"{inst}/{pin}" for inst, pin in old_pins - new_pins)
        state = "new" if name not in old_nets else "removed" if name not in new_nets else "changed"
        changed.append((name, state, gained, lost, sorted(new_layers)))
    if rewired:
        faults.append(f"{len(rewired)} held nets with other wiring, first {rewired[0]}")

    print(f"nets: {held} with the same pins, {held - len(rewired)} of them with the same wiring; "
          f"{len(changed)} changed")
    print()
    print("Changed nets")
    for name, state, gained, lost, layers in changed:
        print(f"  {name} ({state}; wiring on {', '.join(layers) or 'nothing'})")
        if gained:
            print(f"    gains {', '.join(gained)}")
        if lost:
            print(f"    loses {', '.join(lost)}")
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.writelines(f"{name}\n" for name, *_rest in changed)

    print()
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"LAYOUT COMPARISON FAILED, {len(faults)} faults")
        sys.exit(1)
    print("LAYOUT COMPARISON PASSED: cells, places, pins, grid and held wiring as in the base layers")


if __name__ == "__main__":
    main()
