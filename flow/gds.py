import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH ITS LEF
    # The reader takes relative LEF paths from the DEF's folder, and without
    # the LEF it drops the vias with only a warning, so the paths go in full.
    lefdef = db.LEFDEFReaderConfiguration()
    lefdef.map_file = args.layer_map
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_obstructions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The cells that the DEF reader drew from LEF are emptied and take their
    # GDS. The SRAMs share some leaf cells, so a later copy replaces an
    # earlier one rather than doubling its shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)
    empty = sorted(name for name in placed
                   if not name.startswith("VIA_") and layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: no layout for {', '.join(empty)}")

    # PINS
    # Port shapes that stand on the pin datatype alone are copied to the
    # drawing datatype, so that wires of the level above meet metal.
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        missing = db.Region(top.shapes(pin)) - db.Region(top.shapes(drawing))
        top.shapes(drawing).insert(missing)
        copied += missing.count()

    # TOP CELL ONLY
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(args.top).copy_tree(top)
    # Without the write time in its records, the same DEF gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    out.write(args.out, options)
    print(f"gds: {args.out}: {len(placed)} masters placed, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
