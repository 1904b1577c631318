#!/usr/bin/env python3
import argparse
import pathlib
import sys

# Order of a strip's lines in counts.hex
COUNTS = ("ROWS", "CANDIDATES", "REJECTED", "MERGED", "EDGE", "TEMPLATES")


def words(path):
    return [line for line in path.read_text().splitlines() if line and not line.startswith("//")]


def main():
    parser = argparse.ArgumentParser(description="Compare regenerated test cases with the frozen ones")
    parser.add_argument("frozen", type=pathlib.Path)
    parser.add_argument("regenerated", type=pathlib.Path)
    parser.add_argument("--may-change", nargs="*", default=["EDGE"], choices=COUNTS)
    arguments = parser.parse_args()

    problems = []
    frozen_files = sorted(path.relative_to(arguments.frozen) for path in arguments.frozen.rglob("*") if path.is_file())
    new_files = sorted(path.relative_to(arguments.regenerated) for path in arguments.regenerated.rglob("*") if path.is_file())
    if frozen_files != new_files:
        problems.append(f"file lists differ: {sorted(set(frozen_files) ^ set(new_files))}")

    changed = 0
    for name in frozen_files:
        frozen = arguments.frozen / name
        new = arguments.regenerated / name
        if not new.is_file():
            continue
        if name.name != "counts.hex":
            if frozen.read_bytes() != new.read_bytes():
                problems.append(f"{name} differs")
            continue

        # Counts: only the named ones may move, and each move is listed
        old_words = words(frozen)
        new_words = words(new)
        if len(old_words) != len(new_words):
            problems.append(f"{name} has {len(new_words)} counts, the frozen one {len(old_words)}")
            continue
        for index, (old, value) in enumerate(zip(old_words, new_words)):
            if old == value:
                continue
            strip, count = divmod(index, len(COUNTS))
            line = f"{name.parent} strip {strip} {COUNTS[count]}: {int(old, 16)} -> {int(value, 16)}"
            if COUNTS[count] in arguments.may_change:
                print(line)
                changed += 1
            else:
                problems.append(line)

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{len(frozen_files)} files compared, {changed} counts changed, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
