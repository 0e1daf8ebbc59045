#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--widen", type=float, metavar="UM", help="make the die wider by UM")
parser.add_argument("--drop-rows", type=float, metavar="SHARE", help="remove this share of the rows from the top")
parser.add_argument("--move", nargs=3, metavar=("INSTANCE", "DX_UM", "DY_UM"))
parser.add_argument("--orient", nargs=2, metavar=("INSTANCE", "ORIENT"))
parser.add_argument("--slvt", type=float, metavar="SHARE", help="turn this share of the cells into SLVT")
parser.add_argument("--pin-to", nargs=2, metavar=("PIN", "EDGE"), help="move a pin to the middle of an edge")
arguments = parser.parse_args()

try:
    text = open(arguments.input).read()
except OSError as error:
    sys.exit(f"def_edit: cannot read {arguments.input}: {error}")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
changed = 0

# DIE
if arguments.widen:
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    wider = f"DIEAREA ( {x0} {y0} ) ( {x1 + round(arguments.widen * units)} {y1} ) ;"
    text = text[:match.start()] + wider + text[match.end():]
    changed += 1

# ROWS
if arguments.drop_rows:
    rows = list(re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) .*;\n", text, re.M))
    highest = sorted(rows, key=lambda row: int(row.group(2)), reverse=True)[:int(len(rows) * arguments.drop_rows)]
    for row in sorted(highest, key=lambda row: row.start(), reverse=True):
        text = text[:row.start()] + text[row.end():]
    changed += len(highest)

# PLACEMENTS
def component(name):
    pattern = re.compile(rf"^([ \t]*)- {re.escape(name)} (\S+)(.*?)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"def_edit: no placed component {name}")
    return match

if arguments.move:
    name, dx, dy = arguments.move
    match = component(name)
    x = int(match.group(5)) + round(float(dx) * units)
    y = int(match.group(6)) + round(float(dy) * units)
    moved = f"{match.group(1)}- {name} {match.group(2)}{match.group(3)}+ {match.group(4)} ( {x} {y} ) {match.group(7)}"
    text = text[:match.start()] + moved + text[match.end():]
    changed += 1

if arguments.orient:
    name, orient = arguments.orient
    match = component(name)
    turned = f"{match.group(1)}- {name} {match.group(2)}{match.group(3)}+ {match.group(4)} ( {match.group(5)} {match.group(6)} ) {orient}"
    text = text[:match.start()] + turned + text[match.end():]
    changed += 1

# PINS
if arguments.pin_to:
    name, edge = arguments.pin_to
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text).groups()]
    pattern = re.compile(rf"^([ \t]*- {re.escape(name)} \+ NET .*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                         rf"\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"def_edit: no placed pin {name}")
    low_x, low_y, high_x, high_y = (int(match.group(index)) for index in range(2, 6))
    middle_x = (die[0] + die[2]) // 2
    middle_y = (die[1] + die[3]) // 2
    x, y = {"north": (middle_x, die[3] - high_y), "south": (middle_x, die[1] - low_y),
            "west": (die[0] - low_x, middle_y), "east": (die[2] - high_x, middle_y)}[edge]
    text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(8)}" + text[match.end():]
    changed += 1

# THRESHOLD FLAVOUR
# Every n-th RVT or LVT cell takes its SLVT twin, whose LEF has the same size.
if arguments.slvt:
    count = 0
    swapped = 0

    def swap(match):
        global count, swapped
        count += 1
        if int(count * arguments.slvt) > swapped and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
            swapped += 1
            return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL "
        return match.group(0)

    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    section = re.sub(r"^([ \t]*- \S+ )(\w+)_ASAP7_75t_[RL] ", swap, text[start:end], flags=re.M)
    text = text[:start] + section + text[end:]
    changed += swapped

if changed == 0:
    sys.exit("def_edit: nothing was changed")
with open(arguments.output, "w") as output:
    output.write(text)
print(f"def_edit: {changed} edits written to {arguments.output}")
