#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys
import time

from sim_log import each_size, run_logged

RESULT = re.compile(r"^(\d+) stall clocks in (\d+) rows, (\d+) of (\d+) templates right$")
VERDICT = re.compile(r"^STRIP (PASS|FAIL: (.*))$")
STRIP_STALLS = re.compile(r"^strip (\d+): (\d+) stall clocks$")
MODEL = pathlib.Path(__file__).resolve().parents[2] / "model"


def write_scattered(model, folder, rows, per_row, seeds):
    """Writes one strip of scattered candidates for each seed, back to back."""
    if str(model) not in sys.path:
        sys.path.insert(0, str(model))
    import make_cases

    strips = [strip for seed in seeds for strip in make_cases.case_scattered(rows=rows, per_row=per_row, seed=seed)]
    make_cases.write_case(folder, strips)


# The record's x field moves by one sixteenth of a pixel, so the line names a
# record that the block never sends and the original goes missing.
def alter_record(source, folder, entry):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, folder)
    path = folder / "templates.hex"
    lines = path.read_text().splitlines()
    records = [index for index, line in enumerate(lines) if line and not line.startswith("//") and set(line) != {"f"}]
    if entry >= len(records):
        raise SystemExit(f"{path} holds only {len(records)} records")
    index = records[entry]
    lines[index] = f"{int(lines[index], 16) ^ 1:020x}"
    path.write_text("\n".join(lines) + "\n")
    return lines[index]


def run_size(size, command, case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    top = folder / "slot_count.sv"
    top.write_text(f"module slot_count;\n  defparam strip_tb.dut.SLOTS = {size};\nendmodule\n")
    words = [word.replace("{top}", str(top)).replace("{case}", str(case)) for word in command]
    start = time.time()
    code, lines = run_logged(words, folder / "run.log")
    seconds = time.time() - start

    results = [RESULT.match(line) for line in lines if RESULT.match(line)]
    verdicts = [VERDICT.match(line) for line in lines if VERDICT.match(line)]
    stalls = int(results[-1].group(1)) if results else None
    strip_stalls = [int(match.group(2)) for match in map(STRIP_STALLS.match, lines) if match]
    right = f"{results[-1].group(3)}/{results[-1].group(4)}" if results else "-"

    reasons = []
    if len(results) != 1:
        reasons.append("no result line" if not results else f"{len(results)} result lines")
    if len(verdicts) != 1:
        reasons.append("no verdict line" if not verdicts else f"{len(verdicts)} verdict lines")
    elif verdicts[0].group(2) is not None:
        reasons.append(verdicts[0].group(2))
    if results and sum(strip_stalls) != stalls:
        reasons.append(f"the strips' stall clocks add up to {sum(strip_stalls)}, not {stalls}")
    if results and results[-1].group(3) != results[-1].group(4) and not reasons:
        reasons.append("templates differ")
    if code != 0 and not reasons:
        reasons.append(f"exit {code}")
    return stalls, right, reasons, seconds, strip_stalls


def main():
    parser = argparse.ArgumentParser(description="Run tall scattered strips at several window sizes")
    parser.add_argument("--sizes", type=int, nargs="+", required=True)
    parser.add_argument("--rows", type=int, default=256)
    parser.add_argument("--per-row", type=int, default=110)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--case", type=pathlib.Path, help="run this case folder instead of writing one")
    parser.add_argument("--alter", type=int, metavar="ENTRY",
                        help="run a copy of the case with record ENTRY of templates.hex changed")
    parser.add_argument("--model", type=pathlib.Path, default=MODEL, help="folder of make_cases.py")
    parser.add_argument("--jobs", type=int, default=1, help="simulator runs at a time")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- simulator command, with {top} for the size's file and {case} for the case folder")
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not any("{top}" in word for word in command) or not any("{case}" in word for word in command):
        parser.error("the command needs {top} and {case}")
    if not 1 <= arguments.rows <= 1024:
        parser.error("--rows must be 1 to 1024")

    arguments.out.mkdir(parents=True, exist_ok=True)
    if arguments.case:
        case = arguments.case.resolve()
        print(f"case {case}")
    else:
        case = (arguments.out / "case").resolve()
        start = time.time()
        write_scattered(arguments.model.resolve(), case, arguments.rows, arguments.per_row, [arguments.seed])
        print(f"case {case}: {arguments.rows} rows of {arguments.per_row}, seed {arguments.seed},"
              f" written in {time.time() - start:.1f} s")
    if arguments.alter is not None:
        line = alter_record(case, (arguments.out / "altered").resolve(), arguments.alter)
        case = (arguments.out / "altered").resolve()
        print(f"record {arguments.alter} of templates.hex changed to {line}")

    failures = 0
    print("slots  stalls  result")
    runs = each_size(lambda size: run_size(size, command, case, arguments.out / f"slots_{size}"),
                     arguments.sizes, arguments.jobs)
    for size, (stalls, right, reasons, seconds, _) in runs:
        failures += bool(reasons)
        result = "failed: " + "; ".join(reasons) if reasons else "passed"
        shown = f"{stalls:6d}" if stalls is not None else f"{'-':>6s}"
        print(f"{size:5d}  {shown}  {result} ({right} templates, {seconds:.0f} s)", flush=True)

    if failures:
        print(f"long strips: {failures} of {len(arguments.sizes)} sizes failed")
        return 1
    print(f"long strips: {len(arguments.sizes)} sizes passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
