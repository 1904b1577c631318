#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from sim_log import each_size, run_logged

STALLS = re.compile(r"^(\d+) stall cycles since the last rst_n, ([\d.]+) clk cycles per row")


def pending_sizes(path):
    sizes = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^slots_(\d+)\s+(.*)$", line)
        if match:
            sizes[int(match.group(1))] = match.group(2)
    return sizes


def run_size(size, command, folder):
    folder.mkdir(parents=True, exist_ok=True)
    top = folder / "slot_count.sv"
    top.write_text(f"module slot_count;\n  defparam ctg_tb.dut.SLOTS = {size};\nendmodule\n")
    words = [str(top) if word == "{top}" else word for word in command]
    code, lines = run_logged(words, folder / "run.log")
    stalls = None
    row_cycles = None
    for line in lines:
        match = STALLS.match(line)
        if match:
            stalls, row_cycles = int(match.group(1)), float(match.group(2))
    passed = code == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    errors = [line for line in lines if line.startswith("ERROR")]
    return passed, stalls, row_cycles, errors


def main():
    parser = argparse.ArgumentParser(description="Run the testbench at several window sizes")
    parser.add_argument("--sizes", type=int, nargs="+", required=True)
    parser.add_argument("--pending", required=True, help="list of open items; a row slots_N lists size N as a miss")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=1, help="simulator runs at a time")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command, with {top} for the size's file")
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if "{top}" not in command:
        parser.error("the command has no {top}")
    listed = pending_sizes(arguments.pending)

    failures = 0
    print("slots  stalls  cycles/row  result")
    runs = each_size(lambda size: run_size(size, command, arguments.out / str(size)), arguments.sizes, arguments.jobs)
    for size, (passed, stalls, row_cycles, errors) in runs:
        if stalls is None:
            result = "failed: no stall count printed"
            failures += 1
        elif passed and size in listed:
            result = "failed: passed, but signoff/pending lists it"
            failures += 1
        elif passed:
            result = "passed"
        elif size in listed:
            result = "listed miss: " + "; ".join(errors)
        else:
            result = "failed: " + ("; ".join(errors) or "see " + str(arguments.out / str(size) / "run.log"))
            failures += 1
        figures = f"{stalls:6d}  {row_cycles:10.2f}" if stalls is not None else f"{'-':>6s}  {'-':>10s}"
        print(f"{size:5d}  {figures}  {result}", flush=True)

    if failures:
        print(f"slot sizes: {failures} of {len(arguments.sizes)} sizes failed")
        return 1
    print(f"slot sizes: {len(arguments.sizes)} sizes passed or listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
