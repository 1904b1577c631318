#!/usr/bin/env python3
import argparse
import os
import re


def strip_pin_limits(text):
    # The address and mask pins carry a 0.04 ns transition limit that no cell
    # meets, which stops slew repair. The SDC sets the limit we hold to.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def add_antenna_area(text, area):
    # The LEF has no antenna values, so nets into the macro would pass
    # check_antennas unprotected. Give each input a gate area.
    def pin(match):
        body = match.group(0)
        if re.search(r"DIRECTION\s+INPUT", body) and not re.search(r"USE\s+(POWER|GROUND)", body) \
                and "ANTENNAGATEAREA" not in body:
            body = re.sub(r"(DIRECTION\s+INPUT\s*;)", rf"\1\n      ANTENNAGATEAREA {area} ;", body, count=1)
        return body
    return re.sub(r"^\s*PIN\s+(\S+).*?^\s*END\s+\1[ \t]*$", pin, text, flags=re.M | re.S)


def drop_diode_gate_area(text, diode):
    # The kit's cell LEF gives the diode's pin a gate area beside its
    # diffusion area. Counted as a gate, each diode lowered the antenna ratio
    # of its net, so the router's check passed met4 nets that sign-off, which
    # counts the diode as diffusion alone, found up to 6% over.
    def macro(match):
        return re.sub(r"^\s*ANTENNAGATEAREA[^;]*;[ \t]*\n", "", match.group(0), flags=re.M)
    return re.sub(rf"^MACRO {re.escape(diode)}\b.*?^END {re.escape(diode)}\b", macro, text, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--antenna-area", default="0.06")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--diode", default="sky130_fd_sc_hd__diode_2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in args.liberty:
        with open(os.path.join(args.out, os.path.basename(path)), "w") as out:
            out.write(strip_pin_limits(open(path).read()))
    for path in args.lef:
        with open(os.path.join(args.out, os.path.basename(path)), "w") as out:
            out.write(add_antenna_area(open(path).read(), args.antenna_area))
    text = open(args.cell_lef).read()
    fixed = drop_diode_gate_area(text, args.diode)
    if fixed == text:
        raise SystemExit(f"macro views: no gate area found on {args.diode} in {args.cell_lef}")
    with open(os.path.join(args.out, os.path.basename(args.cell_lef)), "w") as out:
        out.write(fixed)


if __name__ == "__main__":
    main()
