"""Write the [frozen] table of the ECO lane's sign-off configuration from the frozen and the ECO layouts."""

import argparse
import re
import sys
import textwrap

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|ICG|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Cells of the change that are named by pattern rather than one by one
PATTERNS = ["eco_clock_*", "u_noise.*", "u_noise_port_east.*", "u_noise_port_west.*", "u_noise_capture.*"]

HEADER = """# The except list is written by eco/frozen_except.py from the frozen and the ECO layouts (make eco-frozen-table).
[frozen]
start = "build/lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO removes the frozen cells that drive nothing once the changed cones are replaced, and adds flops \
and clock cells to the tree: the noise unit, its request stages and read captures (u_noise*), the new bits of the \
lane word and its copies, and its own clock leaves, middle buffers and the copy of one clock gate (eco_clock_*). \
Its timing ECO gives frozen cells on failing paths the SLVT flavour of their own master and a driver over the slew \
limit a larger size that fits in place, which keeps their placement, or else a new buffer that drives its loads \
(eco_slew_*), and adds buffers ahead of hold ends (eco_hold_*)."
"""


def components(path):
    cells = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                cells[fields[1].replace("\\", "")] = fields[2]
    if not cells:
        sys.exit(f"FAIL no components read from {path}")
    return cells


def covered(name):
    return any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name) for pattern in PATTERNS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    frozen = components(arguments.frozen)
    eco = components(arguments.eco)
    removed = sorted(name for name, master in frozen.items() if name not in eco and not PHYSICAL.match(master))
    added_flops = sorted(name for name, master in eco.items()
                         if name not in frozen and SEQUENTIAL.match(master) and not covered(name))
    resized = sorted(name for name, master in frozen.items()
                     if name in eco and eco[name] != master and not PHYSICAL.match(master))

    # A frozen cell that only took another master in place is no change to placement or the clock tree, and an
    # except name that matches no change fails, so the timing ECO's resized cells are counted but not listed.
    groups = [("cells of the change, by pattern", PATTERNS), ("flops added by name", added_flops),
              ("frozen cells removed with the replaced cones", removed)]
    table = HEADER + "except = [\n"
    for title, names in groups:
        if not names:
            continue
        items = ", ".join('"' + name.replace('"', '\\"') + '"' for name in names)
        table += f"    # {title}\n" + textwrap.fill(items, 116, initial_indent="    ", subsequent_indent="    ",
                                                     break_long_words=False, break_on_hyphens=False) + ",\n"
    table += "]\n"

    with open(arguments.config) as config:
        text = config.read()
    start = text.find("# The except list is written by")
    if start < 0:
        start = text.find("[frozen]")
    if start < 0:
        sys.exit(f"FAIL {arguments.config} has no [frozen] table")
    with open(arguments.config, "w") as config:
        config.write(text[:start] + table)
    print(f"frozen table: {len(removed)} frozen cells removed, {len(added_flops)} added flops by name, "
          f"{len(resized)} frozen cells resized, {len(PATTERNS)} patterns")


if __name__ == "__main__":
    main()
