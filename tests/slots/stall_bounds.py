#!/usr/bin/env python3
"""Spread and bounds of stall figures over the draws of make stall-draws.

Reads the results.csv of one or more runs of stall_draws.py with the same
case settings, and gives for each group of sizes, of one figure a draw:
the draws, the least and most seen, and the bounds mean - K sd and mean + K
sd taken at each size of the group (the lowest lower bound, floored at 0,
and the highest upper one). The figures:

  whole  the whole run's stall clocks (cases of one strip)
  mean   the mean stall clocks a strip from strip --settle on (streams)

stall_draws.py's own summary gives the most of any one strip.

With --stalled, only the draws whose figure is above 0 count, which gives
the spread of the stall where a case stalls in only some of its draws.

    stall_bounds.py --figure mean --settle 12 --groups 8,9-11,12-28 A/results.csv B/results.csv
"""
import argparse
import csv
import statistics
import sys


def figure(name, strips, settle):
    if name == "whole":
        return sum(strips)
    return sum(strips[settle:]) / (len(strips) - settle)


def group_sizes(text):
    low, _, high = text.partition("-")
    return range(int(low), int(high or low) + 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--figure", choices=["whole", "mean"], required=True)
    parser.add_argument("--settle", type=int, default=0, help="first strip of the mean")
    parser.add_argument("--sd", type=float, default=4.5, help="K, the standard deviations of the bounds")
    parser.add_argument("--stalled", action="store_true", help="count only the draws whose figure is above 0")
    parser.add_argument("--groups", required=True, help="groups of sizes, N or N-M, split by commas")
    parser.add_argument("results", nargs="+")
    arguments = parser.parse_args()

    values = {}
    for path in arguments.results:
        with open(path, newline="") as table:
            for row in csv.DictReader(table):
                if row["failure"] or not row["stall_clocks"]:
                    raise SystemExit(f"stall_bounds: {path}: draw {row['draw']} at {row['slots']} slots failed")
                strips = [int(value) for value in row["strip_stall_clocks"].split()]
                if sum(strips) != int(row["stall_clocks"]):
                    raise SystemExit(f"stall_bounds: {path}: draw {row['draw']} does not add up")
                if arguments.figure == "mean" and len(strips) <= arguments.settle:
                    raise SystemExit(f"stall_bounds: {path} holds {len(strips)} strips a draw")
                value = figure(arguments.figure, strips, arguments.settle)
                values.setdefault(int(row["slots"]), [])
                if value > 0 or not arguments.stalled:
                    values[int(row["slots"])].append(value)

    print(f"figure {arguments.figure}, bounds at mean -/+ {arguments.sd} sd"
          + (", draws that stalled" if arguments.stalled else ""))
    print("sizes   draws  least    most     lower    upper")
    for text in arguments.groups.split(","):
        if not any(size in values for size in group_sizes(text)):
            raise SystemExit(f"stall_bounds: no draws at sizes {text}")
        sizes = [size for size in group_sizes(text) if values.get(size)]
        if not sizes:
            print(f"{text:6s}  no draw stalled")
            continue
        draws = sum(len(values[size]) for size in sizes)
        least = min(min(values[size]) for size in sizes)
        most = max(max(values[size]) for size in sizes)
        lower = min(max(0.0, statistics.mean(values[size]) - arguments.sd * statistics.pstdev(values[size]))
                    for size in sizes)
        upper = max(statistics.mean(values[size]) + arguments.sd * statistics.pstdev(values[size]) for size in sizes)
        print(f"{text:6s}  {draws:5d}  {least:7.1f}  {most:7.1f}  {lower:7.1f}  {upper:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
