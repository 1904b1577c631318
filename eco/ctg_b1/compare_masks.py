#!/usr/bin/env python3
import argparse
import hashlib
import sys
from collections import Counter

import klayout.db as db

# met4, via4 and met5 with their pin and label datatypes
FROZEN_LAYERS = (71, 72)
MASK_DATATYPES = (20, 44)


def layer_names(path):
    """Names of the kit's GDS layers from its DEF layer map, as 'met1 drawing' and the like."""
    names = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or not words[2].isdigit():
                continue
            name, purposes, number, datatype = words
            key = (int(number), int(datatype))
            if name == "NAME":
                names.setdefault(key, purposes.split("/")[0] + " label")
            elif int(datatype) in MASK_DATATYPES and ("VIA" in purposes or "NET" in purposes):
                names[key] = name
            else:
                names.setdefault(key, f"{name} {purposes.split(',')[0].lower()}")
    return names


def cell_digest(layout, cell):
    """A digest of a cell's own shapes by layer and of its instances."""
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                   layout.get_info(index).datatype)):
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}:{';'.join(shapes)}".encode())
    for inst in sorted(placement(inst) for inst in cell.each_inst()):
        digest.update(inst.encode())
    return digest.hexdigest()


def placement(inst):
    """An instance by its cell's name and its place, free of cell indexes."""
    return f"{inst.cell.name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"


def instances(top):
    return Counter(placement(inst) for inst in top.each_inst())


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"masks: {path} has {len(tops)} top cells")
    return layout, tops[0]


def flat_region(layout, cell, key, area):
    """The cell's shapes on one layer, flattened, within an area."""
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(index)
    shapes.region = area
    return db.Region(shapes) & db.Region(area)


def main():
    parser = argparse.ArgumentParser(description="List the mask layers that differ between two GDS files.")
    parser.add_argument("--base", required=True, help="GDS of the base layers")
    parser.add_argument("--changed", required=True, help="GDS after the metal-only change")
    parser.add_argument("--layer-map", required=True, help="the kit's DEF layer map, for layer names")
    parser.add_argument("--add-box", metavar="LAYER/DATATYPE",
                        help="only write a copy of --changed with one box more on this layer, to --out")
    parser.add_argument("--out", metavar="FILE")
    args = parser.parse_args()

    # BROKEN COPY
    # One 1 um square more at the centre of the die
    if args.add_box:
        layout, top = load(args.changed)
        number, datatype = (int(part) for part in args.add_box.split("/"))
        centre = top.bbox().center()
        half = round(0.5 / layout.dbu)
        top.shapes(layout.layer(number, datatype)).insert(
            db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(args.out, options)
        print(f"masks: {args.out} has one box more on {number}/{datatype}")
        return

    names = layer_names(args.layer_map)
    base, base_top = load(args.base)
    new, new_top = load(args.changed)
    if base.dbu != new.dbu or base_top.name != new_top.name:
        sys.exit("masks: the two files differ in database unit or top cell")
    faults = []

    # CELLS BELOW THE TOP
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
    new_cells = {cell.name: cell for cell in new.each_cell() if cell.cell_index() != new_top.cell_index()}
    added = sorted(set(new_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(new_cells))
    differing = sorted(name for name in set(base_cells) & set(new_cells)
                       if cell_digest(base, base_cells[name]) != cell_digest(new, new_cells[name]))
    print(f"cells below the top: {len(new_cells)}, {len(added)} added ({', '.join(added) or 'none'}), "
          f"{len(removed)} removed, {len(differing)} differing")
    if removed or differing:
        faults.append(f"{len(removed + differing)} cells removed or changed, first {(removed + differing)[0]}")
    for name in added:
        if not name.startswith("VIA_"):
            faults.append(f"cell {name} added")

    # AREAS OF CHANGE BY LAYER
    # The top's own shapes are compared merged, layer by layer, and the
    # instances as placed. An added or removed instance marks its box on
    # each layer that its cell holds.
    keys = sorted({(info.layer, info.datatype) for layout in (base, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    areas = {key: db.Region() for key in keys}
    for key in keys:
        old_index = base.find_layer(*key)
        new_index = new.find_layer(*key)
        old_shapes = db.Region(base_top.shapes(old_index)) if old_index is not None else db.Region()
        new_shapes = db.Region(new_top.shapes(new_index)) if new_index is not None else db.Region()
        areas[key] += (old_shapes ^ new_shapes).extents()
    base_instances = instances(base_top)
    new_instances = instances(new_top)
    instance_changes = (base_instances - new_instances) + (new_instances - base_instances)
    placed = {}
    for inst in list(base_top.each_inst()) + list(new_top.each_inst()):
        text = placement(inst)
        if text in instance_changes:
            placed[text] = inst
    for text, inst in placed.items():
        for key in keys:
            layout = inst.cell.layout()
            index = layout.find_layer(*key)
            if index is not None and not inst.cell.bbox_per_layer(index).empty():
                areas[key].insert(inst.bbox_per_layer(index))
    print(f"top instances: {sum(new_instances.values())}, {sum((new_instances - base_instances).values())} added, "
          f"{sum((base_instances - new_instances).values())} removed")

    # MASKS
    # Where a layer changed at the top, both layouts are flattened over
    # those areas, so that a change that the cells' own shapes cover does
    # not count.
    print()
    print("layer                 gds     changed area (um2)")
    changed_layers = []
    for key in keys:
        name = names.get(key, "unnamed")
        area = areas[key].merged()
        difference = db.Region()
        for box in area.each():
            window = box.bbox().enlarged(1, 1)
            difference += flat_region(base, base_top, key, window) ^ flat_region(new, new_top, key, window)
        changed = difference.merged().area() * base.dbu * base.dbu
        print(f"{name:20s}  {key[0]:3d}/{key[1]:<3d} {changed:12.3f}")
        if not difference.is_empty():
            changed_layers.append((key, name))
            if key[0] in FROZEN_LAYERS:
                faults.append(f"{name} ({key[0]}/{key[1]}) changed")

    print()
    masks = [name for key, name in changed_layers if key[1] in MASK_DATATYPES]
    others = [name for key, name in changed_layers if key[1] not in MASK_DATATYPES]
    print(f"masks changed: {', '.join(masks) or 'none'}")
    print(f"other layers changed: {', '.join(others) or 'none'}")
    frozen = [names.get(key, "unnamed") for key in keys if key[0] in FROZEN_LAYERS and key[1] in MASK_DATATYPES]
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"MASK COMPARISON FAILED, {len(faults)} faults")
        sys.exit(1)
    print(f"MASK COMPARISON PASSED: {', '.join(frozen)} unchanged")


if __name__ == "__main__":
    main()
