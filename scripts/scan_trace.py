#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}     # of the kit's cells


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


# One level: every net's readers that a chain can pass through
class Level:
    def __init__(self, design, name):
        if name not in design.modules:
            sys.exit(f"scan_trace: module {name} is not in the netlist")
        self.module = design.modules[name]
        self.nets = Nets()
        for left, right in self.module.assigns:
            self.nets.join(left, right)
        self.readers = {}
        self.outputs = {}
        for instance in self.module.instances:
            definition = design.modules.get(instance.cell)
            for pin, bit in netlist.pin_bits(design, instance):
                if bit in ("0", "1", "x"):
                    continue
                net = self.nets.find(bit)
                base = pin.split("[")[0]
                is_output = definition.directions.get(base) == "output" if definition else pin in OUTPUT_PINS
                if is_output:
                    self.outputs[(instance.name, pin)] = net
                else:
                    self.readers.setdefault(net, []).append((instance, pin))

    def output(self, instance, pin):
        return self.outputs.get((instance.name, pin))


# What a net reaches through buffers and inverters, the clock inverters that repair may use among them: flops' SI, a
# block's scan_in and the chain's end port
def follow(level, net, end, inner, inverting=False, depth=0):
    found = []
    if net == end:
        found.append(("end", None, None, inverting))
    if depth > 20:
        return found
    for instance, pin in level.readers.get(net, []):
        cell = instance.cell
        if cell.startswith("SDFH") and pin == "SI":
            found.append(("flop", instance, "QN", not inverting))
        elif cell in inner and re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append(("block", instance, pin, inverting))
        elif re.match(r"(BUF|HB|INV|CKINVDC)", cell) and pin == "A":
            output = level.output(instance, "Y")
            if output is not None:
                found += follow(level, output, end, inner, inverting ^ bool(re.match(r"(INV|CKINVDC)", cell)), depth + 1)
    return found


def trace(level, chain, inner, flops=None):
    flops = [] if flops is None else flops
    net = level.nets.find(f"scan_in[{chain}]")
    end = level.nets.find(f"scan_out[{chain}]")
    length = 0
    inverting = False
    seen = set()
    flops.clear()
    while True:
        if net in seen:
            return None, f"loops back at {net}"
        seen.add(net)
        steps = follow(level, net, end, inner)
        if len(steps) != 1:
            names = [f"{kind} {instance.name if instance else 'scan_out'}" for kind, instance, _, _ in steps][:4]
            state = "forks" if steps else "stops"
            return None, f"{state} after {length} flops at net {net} {names}"
        kind, instance, pin, inverted = steps[0]
        inverting ^= inverted
        if kind == "end":
            return (length, inverting), None
        if kind == "block":
            bit = int(pin[len("scan_in["):-1])
            result = inner[instance.cell].get(bit)
            if result is None:
                return None, f"enters {instance.name} on scan_in[{bit}], whose chain is broken"
            length += result[0]
            inverting ^= result[1]
            pin = f"scan_out[{bit}]"
        else:
            length += 1
            flops.append(instance)
        net = level.output(instance, pin)
        if net is None:
            return None, f"stops at the unconnected {pin} of {instance.name} after {length} flops"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", help="a hardened block whose chains the top threads")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include for the testbench")
    arguments = parser.parse_args()

    design = netlist.Design()
    for path in arguments.netlist:
        design.modules.update(netlist.read(path).modules)

    inner = {}
    if arguments.block:
        block = Level(design, arguments.block)
        block_chains = len(block.module.bits("scan_in"))
        inner[arguments.block] = {}
        for chain in range(block_chains):
            result, problem = trace(block, chain, {})
            if result:
                inner[arguments.block][chain] = result
            else:
                print(f"FAIL {arguments.block} chain {chain} {problem}")

    level = Level(design, arguments.top)
    ports = len(level.module.bits("scan_in"))
    if ports != arguments.chains:
        print(f"FAIL {arguments.top} has {ports} scan inputs, the plan has {arguments.chains} chains")

    lengths = []
    inverting = []
    broken = 0
    for chain in range(arguments.chains):
        result = None
        if chain < ports:
            result, problem = trace(level, chain, inner)
        else:
            problem = "has no scan_in port"
        if result:
            lengths.append(result[0])
            inverting.append(result[1])
            print(f"ok   {arguments.top} chain {chain}: {result[0]} flops, {'inverting' if result[1] else 'not inverting'}")
        else:
            lengths.append(0)
            inverting.append(False)
            broken += 1
            print(f"FAIL {arguments.top} chain {chain} {problem}")

    with open(arguments.include, "w") as include:
        include.write("// Generated by scripts/scan_trace.py from the netlist; a length of 0 marks a chain that is not shifted.\n")
        include.write(f"localparam int CHAINS = {arguments.chains};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        include.write(f"localparam bit INVERTING [CHAINS] = '{{{', '.join(str(int(value)) for value in inverting)}}};\n")

    if broken:
        print(f"scan_trace: {broken} of {arguments.chains} chains of {arguments.top} cannot be traced")
        sys.exit(1)


if __name__ == "__main__":
    main()
