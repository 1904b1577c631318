#!/usr/bin/env python3
"""Stall clocks of many draws of scattered strips at several window sizes.

Each draw is a case of --strips strips back to back, each of --rows rows of
exactly --per-row scattered maxima, drawn on its own by case_scattered with
seeds first-seed + draw * strips + strip. The case runs in strip_tb.sv at
every size, and the case folder is removed once its runs are done.

For each size the summary gives the range over the draws of the stall
clocks of the whole run, of the first strip, of each later strip, and of
the mean a strip from strip --settle on (counted from 0). A strip's stall
clocks are the clocks in which one of its beats waited, so those of a later
strip are the cost of the boundary before it. The candidate FIFO hides the
first boundaries of a stream, so the mean from --settle on gives what a
long stream pays a boundary once the FIFO has filled. Every run
must end with every record right; a run that fails otherwise, or prints no
result, fails the script. results.csv holds every run.

    stall_draws.py --strips 6 --rows 4 --per-row 110 --draws 200 --first-seed 100000 \\
        --sizes 8 20 --jobs 14 --out build/stall_draws/x -- SIMULATOR COMMAND
"""
import argparse
import concurrent.futures
import csv
import pathlib
import re
import shutil
import sys

from long_strips import MODEL, run_size, write_scattered
from stall_bounds import figure

STALL_REASON = re.compile(r"^\d+ stall clocks$")


def run_draw(draw, arguments, command):
    """Writes the draw's case, runs it at every size and returns, per size,
    the whole run's and each strip's stall clocks and any failure."""
    seeds = [arguments.first_seed + draw * arguments.strips + strip for strip in range(arguments.strips)]
    folder = arguments.out / f"draw_{draw}"
    case = (folder / "case").resolve()
    write_scattered(arguments.model.resolve(), case, arguments.rows, arguments.per_row, seeds)
    results = []
    for size in arguments.sizes:
        stalls, _, reasons, _, strip_stalls = run_size(size, command, case, folder / f"slots_{size}")
        failures = [reason for reason in reasons if not STALL_REASON.match(reason)]
        if stalls is not None and len(strip_stalls) != arguments.strips:
            failures.append(f"{len(strip_stalls)} strip stall lines, not {arguments.strips}")
        results.append((size, stalls, strip_stalls, failures))
    if not arguments.keep:
        shutil.rmtree(case)
    return draw, seeds, results


def span(values):
    return f"{min(values)} to {max(values)}" if values else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sizes", type=int, nargs="+", required=True)
    parser.add_argument("--strips", type=int, default=1)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--per-row", type=int, required=True)
    parser.add_argument("--settle", type=int, help="first strip of the mean a strip; half the strips if not given")
    parser.add_argument("--draws", type=int, required=True)
    parser.add_argument("--first-seed", type=int, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--model", type=pathlib.Path, default=MODEL, help="folder of make_cases.py")
    parser.add_argument("--jobs", type=int, default=1, help="draws at a time")
    parser.add_argument("--keep", action="store_true", help="keep the case folders")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- simulator command, with {top} for the size's file and {case} for the case folder")
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not any("{top}" in word for word in command) or not any("{case}" in word for word in command):
        parser.error("the command needs {top} and {case}")
    if not 1 <= arguments.rows * arguments.strips <= 1024 or arguments.draws < 1:
        parser.error("a draw must hold 1 to 1024 rows, and --draws must be 1 or more")
    settle = arguments.strips // 2 if arguments.settle is None else arguments.settle
    if not 0 <= settle < arguments.strips:
        parser.error("--settle must name one of the strips")
    arguments.out.mkdir(parents=True, exist_ok=True)

    print(f"{arguments.draws} draws of {arguments.strips} strips of {arguments.rows} rows of {arguments.per_row},"
          f" seeds {arguments.first_seed} to {arguments.first_seed + arguments.draws * arguments.strips - 1},"
          f" at {len(arguments.sizes)} sizes", flush=True)
    runs = {size: [] for size in arguments.sizes}
    failed = []
    with open(arguments.out / "results.csv", "w", newline="") as table, \
            concurrent.futures.ProcessPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        writer = csv.writer(table)
        writer.writerow(["draw", "seeds", "slots", "stall_clocks", "strip_stall_clocks", "failure"])
        jobs = [pool.submit(run_draw, draw, arguments, command) for draw in range(arguments.draws)]
        for job in concurrent.futures.as_completed(jobs):
            draw, seeds, results = job.result()
            for size, stalls, strip_stalls, failures in results:
                writer.writerow([draw, " ".join(map(str, seeds)), size, "" if stalls is None else stalls,
                                 " ".join(map(str, strip_stalls)), "; ".join(failures)])
                if failures or stalls is None:
                    failed.append(f"draw {draw} at {size} slots: " + ("; ".join(failures) or "no result"))
                else:
                    runs[size].append((stalls, strip_stalls))

    print(f"slots  draws  stalled  whole run     first strip   each later strip  mean a strip from strip {settle}")
    for size in arguments.sizes:
        done = runs[size]
        whole = [stalls for stalls, _ in done]
        first = [strips[0] for _, strips in done]
        later = [value for _, strips in done for value in strips[1:]]
        means = [figure("mean", strips, settle) for _, strips in done]
        shown = f"{min(means):.1f} to {max(means):.1f}" if means else "-"
        print(f"{size:5d}  {len(done):5d}  {sum(value > 0 for value in whole):7d}  {span(whole):12s}  "
              f"{span(first):12s}  {span(later):16s}  {shown}")
    for line in failed[:20]:
        print("FAILED " + line)
    if failed:
        print(f"stall draws: {len(failed)} of {arguments.draws * len(arguments.sizes)} runs failed")
        return 1
    print(f"stall draws: all {arguments.draws * len(arguments.sizes)} runs ended with every record right")
    return 0


if __name__ == "__main__":
    sys.exit(main())
