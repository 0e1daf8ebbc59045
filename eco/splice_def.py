#!/usr/bin/env python3
import argparse
import re
import sys

ROUTING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


# NETS SECTION
# Each entry runs from its "- NAME" line to the line that ends in ";". The routing is the part from the first
# "+ ROUTED" on, taken as a set of segments so that the order in which a writer lists them does not count.
def read_nets(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"splice_def: cannot read {path}: {error}")
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"splice_def: {path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                sys.exit(f"splice_def: {path}: line outside a net: {line[:80]}")
            current = [match.group(1), []]
        current[1].append(line)
        if line.rstrip().endswith(";"):
            entries[current[0]] = "\n".join(current[1])
            order.append(current[0])
            current = None
    if current is not None:
        sys.exit(f"splice_def: {path}: net {current[0]} has no end")
    return lines, start, end, entries, order


def routing(entry):
    match = ROUTING.search(entry)
    if not match:
        return None
    text = re.sub(r"\s+", " ", entry[match.start():]).rstrip(" ;")
    return frozenset(segment.strip() for segment in re.split(r" NEW |\+ ROUTED ", text) if segment.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF of the ECO with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed the changed nets")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen lane, for the report")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines, start, end, patched, order = read_nets(arguments.patched)
    _, _, _, routed, _ = read_nets(arguments.routed)
    _, _, _, frozen, _ = read_nets(arguments.frozen)

    # SPLICE
# The scratch session writes the held nets as special nets, so every net that it lists with routing is one that it
# routed.
    spliced = 0
    unrouted = []
    for name in order:
        if name in routed and routing(routed[name]) is not None:
            patched[name] = routed[name]
            spliced += 1
        elif routing(patched[name]) is None and name in routed \
                and len(re.findall(r"\( \S+ \S+ \)", routed[name].split("+")[0])) > 1:
            unrouted.append(name)
    if unrouted:
        sys.exit(f"splice_def: {len(unrouted)} nets with pins have no routing, first {unrouted[0]}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines[:start + 1]) + "\n")
        for name in order:
            output.write(patched[name] + "\n")
        output.write("\n".join(lines[end:]))

    # FROZEN WIRES
    kept = 0
    rerouted = 0
    for name, entry in frozen.items():
        if name not in patched:
            continue
        if routing(entry) == routing(patched[name]):
            kept += 1
        else:
            rerouted += 1
    with open(arguments.report, "w") as report:
        print(f"nets spliced from the scratch route {spliced}", file=report)
        print(f"frozen nets with their frozen wires {kept}", file=report)
        print(f"frozen nets routed again {rerouted}", file=report)
        print(f"frozen nets removed {len(set(frozen) - set(patched))}", file=report)
        print(f"new nets {len(set(patched) - set(frozen))}", file=report)
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
