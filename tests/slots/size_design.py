#!/usr/bin/env python3
"""Writes a copy of the design file for another window size.

The copy of rtl/ctg.sv takes SIZE as the default of its SLOTS parameter,
and the copy of design.json names it in place of rtl/ctg.sv, so that the
sign-off command's bench, coverage and mutants run the design at that size.
The bench itself overrides no parameter. Every other file is the project's
own. A top file without exactly one SLOTS default, or a design file that
does not name it, stops the script.

    size_design.py --design design.json --slots 8 --out build/slots_function/8
"""
import argparse
import json
import pathlib
import re

DEFAULT = re.compile(r"^(\s*parameter\s+int\s+SLOTS\s*=\s*)(\d+)(\s*)$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", type=pathlib.Path, required=True)
    parser.add_argument("--slots", type=int, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    if not 8 <= arguments.slots <= 28:
        parser.error("--slots must be an accepted size, 8 to 28")

    design = json.loads(arguments.design.read_text())
    top = f"rtl/{design['top']}.sv"
    if top not in design["files"]:
        raise SystemExit(f"size_design: {arguments.design} does not name {top}")
    text = pathlib.Path(top).read_text()
    found = DEFAULT.findall(text)
    if len(found) != 1:
        raise SystemExit(f"size_design: {top} has {len(found)} SLOTS defaults, not 1")

    arguments.out.mkdir(parents=True, exist_ok=True)
    copy = arguments.out / pathlib.Path(top).name
    copy.write_text(f"// Written by tests/slots/size_design.py from {top}, with SLOTS = {arguments.slots}.\n"
                    + DEFAULT.sub(lambda match: f"{match.group(1)}{arguments.slots}{match.group(3)}", text))
    design["files"] = [str(copy) if name == top else name for name in design["files"]]
    (arguments.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"{copy}: SLOTS = {arguments.slots} (was {found[0][1]}); {arguments.out / 'design.json'} names it")


if __name__ == "__main__":
    main()
