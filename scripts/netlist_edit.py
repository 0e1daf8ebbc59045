#!/usr/bin/env python3
import argparse
import re
import sys

import netlist
import scan_trace


def verilog_name(module, bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    if re.fullmatch(r"[A-Za-z_]\w*", bit) or (match and match.group(1) in module.widths):
        return bit
    return f"\\{bit} "


# The instance's statement in the text, from its cell name to the closing ');'
def statement(text, instance):
    name = re.escape(instance.name)
    pattern = re.compile(rf"\b{re.escape(instance.cell)}\s+(\\{name}\s|{name}\b)\s*\(.*?\)\s*;", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"netlist_edit: cannot find {instance.name} in the text")
    return match


def connect(text, instance, pin, value):
    match = statement(text, instance)
    body = match.group(0)
    changed, count = re.subn(rf"\.{pin}\s*\((?:[^()]|\\\S+\s)*\)", f".{pin}({value})", body)
    if count != 1:
        sys.exit(f"netlist_edit: {instance.name} has {count} pins named {pin}")
    return text[:match.start()] + changed + text[match.end():]


def chain_flop(design, top, chain, position):
    level = scan_trace.Level(design, top)
    flops = []
    result, problem = scan_trace.trace(level, chain, {}, flops)
    if result is None:
        sys.exit(f"netlist_edit: chain {chain} {problem}")
    if not 0 <= position < len(flops):
        sys.exit(f"netlist_edit: chain {chain} has {len(flops)} flops, no position {position}")
    return flops[position]


# The flop behind an output port, through buffers and inverters
def port_flop(design, top, port):
    level = scan_trace.Level(design, top)
    drivers = {net: key for key, net in level.outputs.items()}
    names = {instance.name: instance for instance in level.module.instances}
    net = level.nets.find(port)
    for _ in range(20):
        if net not in drivers:
            sys.exit(f"netlist_edit: nothing in {top} drives {port}")
        name, pin = drivers[net]
        instance = names[name]
        if re.match(r"(DFF|SDF)", instance.cell):
            return instance, pin
        if not re.match(r"(BUF|HB|INV)", instance.cell):
            sys.exit(f"netlist_edit: {port} comes from {instance.cell} {name}, not from a flop")
        net = level.nets.find(instance.pins["A"][0])
    sys.exit(f"netlist_edit: no flop found behind {port}")


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--cut-scan", metavar="CHAIN:POSITION", help="tie the flop's SI low")
parser.add_argument("--cut-enable", metavar="CHAIN:POSITION", help="tie the flop's SE low")
parser.add_argument("--drop-reset", metavar="PORT", help="feed the flop behind PORT from its own output")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
design = netlist.read(arguments.netlist)
module = design.modules[arguments.top]

if arguments.cut_scan or arguments.cut_enable:
    chain, position = (int(value) for value in (arguments.cut_scan or arguments.cut_enable).split(":"))
    flop = chain_flop(design, arguments.top, chain, position)
    pin = "SI" if arguments.cut_scan else "SE"
    text = connect(text, flop, pin, "1'b0")
    print(f"netlist_edit: {pin} of {flop.name}, flop {position} of chain {chain}, tied low")
elif arguments.drop_reset:
    flop, output = port_flop(design, arguments.top, arguments.drop_reset)
    held = verilog_name(module, flop.pins[output][0])
    text = connect(text, flop, "D", held)
    print(f"netlist_edit: {flop.name} behind {arguments.drop_reset} takes D from its own {output}, so no reset reaches it")
else:
    sys.exit("netlist_edit: no edit given")

with open(arguments.output, "w") as output:
    output.write(text)
