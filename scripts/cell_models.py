#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

import netlist


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY READING
# Only what a functional model needs: pin directions and functions, ff and latch groups, and the clock-gate kind.
def read_cells(path, wanted):
    cells = {}
    cell = None
    group = None
    depth = 0
    cell_depth = None
    for line in open_text(path):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)
        if match and cell is None:
            name = match.group(1)
            if name in wanted:
                cell = {"name": name, "pins": {}, "ff": None, "latch": None, "gate": None}
                cell_depth = depth
        elif cell is not None:
            pin = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)
            storage = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", text)
            if pin and depth == cell_depth + 1:
                group = ("pin", pin.group(1))
                cell["pins"][pin.group(1)] = {}
            elif storage and depth == cell_depth + 1:
                group = (storage.group(1), None)
                cell[storage.group(1)] = {"state": storage.group(2), "inverse": storage.group(3)}
            else:
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if depth == cell_depth + 1 and key == "clock_gating_integrated_cell":
                        cell["gate"] = value
                    elif depth == cell_depth + 2 and group and group[0] == "pin":
                        cell["pins"][group[1]][key] = value
                    elif depth == cell_depth + 2 and group and group[0] in ("ff", "latch"):
                        cell[group[0]][key] = value
        depth += text.count("{") - text.count("}")
        if cell is not None and depth <= cell_depth:
            cells[cell["name"]] = cell
            cell = None
            group = None
    return cells


# EXPRESSIONS
# The kit's functions use only !, *, + and parentheses; anything else stops the run rather than guess.
def verilog_expression(function, cell):
    if re.search(r"[^A-Za-z0-9_ !*+()]", function):
        sys.exit(f"cell_models: cannot read the function '{function}' of {cell}")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"    output {pin};" for pin in outputs]
    lines += [f"    input {pin};" for pin in inputs]

    # Clock gate
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            sys.exit(f"cell_models: clock gate {name} is {cell['gate']}, not modelled")
        lines += [
            "    reg open;",
            "    always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;",
            "    assign GCLK = CLK & open;",
            "endmodule",
        ]
        return "\n".join(lines)

    # Flop or latch
    storage = cell["ff"] or cell["latch"]
    if storage:
        state = storage["state"]
        inverse = storage["inverse"]
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        events = []
        branches = []
        clear = storage.get("clear")
        preset = storage.get("preset")
        both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}
        for condition in (clear, preset):
            if condition:
                match = re.fullmatch(r"(!?)(\w+)", condition.strip())
                if not match:
                    sys.exit(f"cell_models: cannot read the asynchronous condition '{condition}' of {name}")
                events.append(("negedge " if match.group(1) else "posedge ") + match.group(2))
        if clear and preset:
            value = both.get(storage.get("clear_preset_var1", "X"), "1'bx")
            branches.append(f"if (({verilog_expression(clear, name)}) && ({verilog_expression(preset, name)})) {state} <= {value};")
        if clear:
            branches.append(f"if ({verilog_expression(clear, name)}) {state} <= 1'b0;")
        if preset:
            branches.append(f"if ({verilog_expression(preset, name)}) {state} <= 1'b1;")
        if cell["ff"]:
            clock = storage["clocked_on"].strip()
            match = re.fullmatch(r"(!?)(\w+)", clock)
            events.insert(0, ("negedge " if match.group(1) else "posedge ") + match.group(2))
            branches.append(f"{state} <= {verilog_expression(storage['next_state'], name)};")
            lines.append(f"    always @({' or '.join(events)})")
            lines.append("        " + " else ".join(branches))
        else:
            enable = verilog_expression(storage["enable"], name)
            data = verilog_expression(storage["data_in"], name)
            branches.append(f"if ({enable}) {state} <= {data};")
            lines.append("    always @*")
            lines.append("        " + " else ".join(branches))

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            sys.exit(f"cell_models: output {pin} of {name} has no function")
        lines.append(f"    assign {pin} = {verilog_expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--netlist", nargs="+", required=True)
parser.add_argument("--skip", nargs="*", default=[], help="modules modelled elsewhere")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

used = set()
defined = set()
for path in arguments.netlist:
    design = netlist.read(path)
    defined |= set(design.modules)
    for module in design.modules.values():
        used |= {instance.cell for instance in module.instances}
physical = {cell for cell in used if re.match(r"(TAPCELL|FILLER|DECAP)", cell)}
wanted = used - defined - set(arguments.skip) - physical

cells = {}
for path in arguments.liberty:
    if not Path(path).exists():
        sys.exit(f"cell_models: cannot read {path}")
    cells.update(read_cells(path, wanted))

missing = sorted(wanted - set(cells))
if missing:
    sys.exit(f"cell_models: no Liberty model for {len(missing)} cells, first {missing[:5]}")

with open(arguments.output, "w") as output:
    output.write("// Generated by scripts/cell_models.py from the kit's Liberty; not edited by hand.\n")
    output.write("`timescale 1ns/1ps\n")
    for name in sorted(cells):
        output.write(model(cells[name]) + "\n\n")
    for name in sorted(physical):
        output.write(f"module {name} ();\nendmodule\n\n")
print(f"cell_models: {len(cells)} cells modelled, {len(physical)} physical cells left empty")
