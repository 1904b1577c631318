#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

COMMENT = "# Generated from the grid as built by make power-sources"
SOURCE_KEY = re.compile(r"^\s*sources\.(\w+)\s*=")
TABLE = re.compile(r"^\s*\[")


def fail(message):
    sys.exit(f"power-sources: {message}")


# FEED POINTS OF THE PDN STAGE
def read_points(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if not SOURCE_KEY.match(line):
            fail(f"{path} has a line that is not sources.NET = [...]: {line[:60]}")
    try:
        sources = tomllib.loads("\n".join(lines)).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} does not parse: {error}")
    if not sources:
        fail(f"{path} holds no feed points")
    for net, points in sources.items():
        if not points:
            fail(f"{path} has no feed point on {net}")
        for point in points:
            if not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str) or \
                    not all(isinstance(value, (int, float)) for value in point[1:]):
                fail(f"{path} has a {net} point that is not [layer, x, y]: {point!r}")
    return lines, sources


# POWER TABLE OF THE CONFIGURATION
def replace_sources(text, lines):
    rows = text.splitlines()
    header = next((index for index, row in enumerate(rows) if row.strip() == "[power]"), None)
    if header is None:
        rows += ["", "[power]"]
        header = len(rows) - 1
    end = len(rows)
    depth = 0
    for index in range(header + 1, len(rows)):
        if depth == 0 and TABLE.match(rows[index]):
            end = index
            break
        depth += rows[index].count("[") - rows[index].count("]")

    kept = []
    insert_at = None
    index = header + 1
    while index < end:
        row = rows[index]
        if row.strip() == COMMENT:
            index += 1
            continue
        if SOURCE_KEY.match(row):
            if insert_at is None:
                insert_at = len(kept)
            depth = row.count("[") - row.count("]")
            index += 1
            # A hand-written list may run over several lines.
            while depth > 0 and index < end:
                depth += rows[index].count("[") - rows[index].count("]")
                index += 1
            continue
        kept.append(row)
        index += 1

    if insert_at is None:
        insert_at = 0
    kept[insert_at:insert_at] = [COMMENT] + lines
    rows = rows[:header + 1] + kept + rows[end:]
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True, help="power_sources.txt of the PDN stage")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    args = parser.parse_args()

    lines, sources = read_points(args.points)
    try:
        with open(args.config) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.config}: {error.strerror}")
    updated = replace_sources(text, lines)

    # Parse the result before it replaces the configuration, so that a
    # stray key or a broken list never reaches the sign-off command.
    try:
        written = tomllib.loads(updated).get("power", {}).get("sources")
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.config} would not parse after the update: {error}")
    if written != sources:
        fail(f"the [power] sources of {args.config} would not equal those of {args.points}")

    temporary = args.config + ".new"
    with open(temporary, "w") as handle:
        handle.write(updated)
    os.replace(temporary, args.config)
    counts = ", ".join(f"{len(points)} on {net}" for net, points in sources.items())
    print(f"power-sources: {args.config} now feeds the grid at {counts}")


if __name__ == "__main__":
    main()
