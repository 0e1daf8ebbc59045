#!/usr/bin/env python3
"""Compare the port arcs of two Liberty views of one block, for the ECO's record."""

import argparse
import gzip
import re
import sys

KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as library:
            return library.read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise ValueError("unbalanced braces")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


# ARCS
# The mean of each table stands for the arc, so that a shift of the whole table shows as one figure.
def arcs(path):
    text = read(path)
    found = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text):
        body = text[pin.end():block_end(text, pin.end())]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = body[timing.end():block_end(body, timing.end())]
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", arc)
            if not kind or kind.group(1) not in KINDS:
                continue
            for table in re.finditer(r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\([^)]*\)\s*\{", arc):
                values = re.search(r"values\s*\(([^;]*)\)\s*;", arc[table.end():])
                if not values:
                    raise ValueError(f"{path}: {pin.group(1)} has a table without values")
                numbers = [float(number) for number in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", values.group(1))]
                key = (pin.group(1), KINDS[kind.group(1)], table.group(1))
                found[key] = sum(numbers) / len(numbers)
    if not found:
        raise ValueError(f"{path}: no setup, hold or clock-to-output arc")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--count", type=int, default=8)
    arguments = parser.parse_args()
    try:
        before = arcs(arguments.before)
        after = arcs(arguments.after)
    except ValueError as error:
        sys.exit(f"FAIL {error}")
    missing = sorted(set(before) ^ set(after))
    if missing:
        sys.exit(f"FAIL {len(missing)} arcs are in one view only, first {missing[0]}")

    print(f"{len(before)} arc tables compared; mean of each table in ps, largest changes by kind")
    for kind in KINDS.values():
        changes = sorted(((after[key] - before[key], key) for key in before if key[1] == kind),
                         key=lambda item: -abs(item[0]))
        print(f"\n{kind}")
        print(f"  {'pin':28} {'table':16} {'frozen':>8} {'ECO':>8} {'change':>8}")
        for change, key in changes[:arguments.count]:
            print(f"  {key[0]:28} {key[2]:16} {before[key]:8.1f} {after[key]:8.1f} {change:+8.1f}")


if __name__ == "__main__":
    main()
