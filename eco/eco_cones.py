#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import netlist  # noqa: E402


# LIBERTY
# Pin directions and output functions, the storage kind of flops, latches and clock gates, and the buses of the
# memories. The kit's functions use !, *, +, ^ and parentheses.
def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        group = None
        depth = 0
        for line in open_text(path):
            text = line.strip()
            if cell is None:
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)
                if match:
                    cell = {"pins": {}, "kind": "logic"}
                    cells[match.group(1)] = cell
                    cell_depth = depth
            else:
                pin = re.match(r"(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)
                if pin and depth == cell_depth + 1:
                    group = pin.group(2)
                    cell["pins"][group] = {}
                elif re.match(r"(ff|latch)\s*\(", text) and depth == cell_depth + 1:
                    cell["kind"] = "storage"
                    group = None
                elif depth == cell_depth + 1 and text.startswith("clock_gating_integrated_cell"):
                    cell["kind"] = "gate"
                else:
                    attribute = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if attribute and group and depth == cell_depth + 2:
                        cell["pins"][group][attribute.group(1)] = attribute.group(2).strip()
            depth += text.count("{") - text.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
                group = None
    return cells


def compile_function(function, mask):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        item = take()
        if item == "!":
            value = f"({mask}^{factor()})"
        elif item == "(":
            value = expression()
            if take() != ")":
                raise ValueError(function)
        elif item == "0":
            value = "0"
        elif item == "1":
            value = str(mask)
        elif re.match(r"[A-Za-z_]", item):
            value = f"v[{item!r}]"
        else:
            raise ValueError(function)
        while peek() == "'":
            take()
            value = f"({mask}^{value})"
        return value

    def product():
        value = factor()
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            value = f"({value}&{factor()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value}^{product()})"
        return value

    def expression():
        value = exclusive()
        while peek() == "+":
            take()
            value = f"({value}|{exclusive()})"
        return value

    code = expression()
    if position != len(tokens):
        raise ValueError(function)
    return eval(f"lambda v: {code}")


# NETLISTS
class Level:
    def __init__(self, path, cells):
        design = netlist.read(path)
        if len(design.modules) != 1:
            sys.exit(f"eco_cones: {path} holds {len(design.modules)} modules, one expected")
        self.module = next(iter(design.modules.values()))
        self.alias = {}
        for left, right in self.module.assigns:
            self.alias[left] = right
        self.instances = {}
        self.driver = {}        # net -> (instance, pin)
        self.loads = {}         # net -> [(instance, pin)]
        for instance in self.module.instances:
            if instance.cell not in cells:
                sys.exit(f"eco_cones: no Liberty for {instance.cell} ({instance.name})")
            self.instances[instance.name] = instance
            definition = cells[instance.cell]["pins"]
            instance.bits = {}
            for pin, net in netlist.pin_bits(design, instance):
                net = self.net(net)
                instance.bits[pin] = net
                base = pin.split("[")[0]
                direction = definition.get(base, {}).get("direction")
                if direction is None:
                    sys.exit(f"eco_cones: {instance.cell} has no pin {base}")
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.inputs = [bit for name, way in self.module.directions.items() if way == "input"
                       for bit in self.module.bits(name)]
        self.outputs = [bit for name, way in self.module.directions.items() if way == "output"
                        for bit in self.module.bits(name)]

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 8:
            name = self.alias[name]
            seen += 1
        return name


def storage_kind(cells, instance):
    kind = cells[instance.cell]["kind"]
    if instance.cell.startswith("fakeram"):
        return "macro"
    return kind


# SIMULATION
# Ports, register states and memory outputs take the same random words in both netlists, and every endpoint's
# word is compared. Half the words are unbiased and the rest lean towards 0 or 1, so that wide compares and
# decodes also switch.
def random_words(seed, width):
    generator = random.Random(seed)
    part = width // 6

    def draw(count, combine):
        value = generator.getrandbits(part)
        for _ in range(count - 1):
            value = combine(value, generator.getrandbits(part))
        return value

    words = [draw(1, None), draw(1, None), draw(3, int.__and__), draw(3, int.__or__), draw(5, int.__and__),
             draw(5, int.__or__)]
    value = 0
    for index, bits in enumerate(words):
        value |= bits << (index * part)
    return value


class Simulator:
    def __init__(self, level, cells, leaves, mask, overrides=None, fixed=None):
        self.level = level
        self.cells = cells
        self.leaves = leaves
        self.mask = mask
        self.values = {}
        self.functions = {}
        self.overrides = overrides or {}    # (instance, pin) -> word read there in place of its net
        self.fixed = fixed or {}            # register -> word of its state

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random_words(repr(key), self.mask.bit_length())
        return self.leaves[key]

    def value(self, net):
        if net in ("0", "x"):
            return 0
        if net == "1":
            return self.mask
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.level.driver:
                self.values[current] = self.leaf(("port", current)) if current in self.level.inputs else 0
                stack.pop()
                continue
            instance, pin = self.level.driver[current]
            kind = storage_kind(self.cells, instance)
            if kind == "storage":
                state = self.fixed.get(instance.name)
                if state is None:
                    state = self.leaf(("register", instance.name))
                self.values[current] = state if pin == "Q" else self.mask ^ state
                stack.pop()
                continue
            if kind in ("macro", "gate"):
                self.values[current] = self.leaf((kind, instance.name, pin))
                stack.pop()
                continue
            missing = [bit for other, bit in instance.bits.items()
                       if other != pin and bit not in self.values and bit not in ("0", "1", "x")
                       and (instance.name, other) not in self.overrides
                       and self.cells[instance.cell]["pins"][other.split("[")[0]].get("direction") == "input"]
            if missing:
                stack.extend(missing)
                continue
            arguments = {}
            for other, bit in instance.bits.items():
                if bit in ("0", "x"):
                    arguments[other] = 0
                elif bit == "1":
                    arguments[other] = self.mask
                elif (instance.name, other) in self.overrides:
                    arguments[other] = self.overrides[(instance.name, other)]
                elif other != pin and bit in self.values:
                    arguments[other] = self.values[bit]
            for output, bit in instance.bits.items():
                data = self.cells[instance.cell]["pins"][output]
                if data.get("direction") != "output":
                    continue
                key = (instance.cell, output)
                if key not in self.functions:
                    self.functions[key] = compile_function(data["function"], self.mask)
                self.values[bit] = self.functions[key](arguments) & self.mask
            stack.pop()
        return self.values[net]


# A combinational loop would leave the simulation without an end, so each netlist is searched for one first.
def find_loop(level, cells):
    state = {}
    for start in level.driver:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            net, leaving = stack.pop()
            if leaving:
                state[net] = "done"
                continue
            if state.get(net) is not None:
                continue
            state[net] = "open"
            stack.append((net, True))
            if net not in level.driver:
                continue
            instance, _ = level.driver[net]
            if storage_kind(cells, instance) != "logic":
                continue
            for pin, other in instance.bits.items():
                if cells[instance.cell]["pins"][pin.split("[")[0]].get("direction") == "output":
                    continue
                if state.get(other) == "open":
                    return instance.name, other
                if other not in state:
                    stack.append((other, False))
    return None


# ENDPOINTS
# A register's data pins, a clock gate's enable, a memory's inputs and the output ports, each by a name that both
# netlists share.
SCAN_PINS = {"SE", "SI", "CLK", "clk"}


def endpoints(level, cells, constants):
    found = {}
    for instance in level.module.instances:
        kind = storage_kind(cells, instance)
        if kind not in ("storage", "gate", "macro"):
            continue
        for pin, net in instance.bits.items():
            base = pin.split("[")[0]
            if base in SCAN_PINS:
                continue
            if cells[instance.cell]["pins"][base].get("direction") == "output":
                continue
            found[(instance.name, pin)] = net
    for port in level.outputs:
        if port.split("[")[0] in constants:
            continue
        found[("port", port)] = port
    return found


def clock_source(level, cells, instance):
    net = instance.bits.get("CLK", instance.bits.get("clk"))
    for _ in range(64):
        if net not in level.driver:
            return net
        driver, _ = level.driver[net]
        if storage_kind(cells, driver) == "gate":
            return driver.name
        if not re.match(r"(BUF|INV|HB|CKINV)", driver.cell):
            return f"{driver.cell}:{driver.name}"
        net = driver.bits["A"]
    return None


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen routed lane")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--words", type=int, default=3072)
    parser.add_argument("--edits", help="Tcl file of edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--unit", default="u_noise", help="instance of the new unit, placed in the reserve")
    parser.add_argument("--compare", action="store_true", help="only compare the endpoints, and fail on a difference")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    frozen = Level(arguments.frozen, cells)
    new = Level(arguments.new, cells)
    for path, level in ((arguments.frozen, frozen), (arguments.new, new)):
        loop = find_loop(level, cells)
        if loop:
            sys.exit(f"eco_cones: {path} has a combinational loop through {loop[1]} at {loop[0]}")
    mask = (1 << arguments.words) - 1
    leaves = {("port", "scan_en"): 0}
    frozen_sim = Simulator(frozen, cells, leaves, mask)
    new_sim = Simulator(new, cells, leaves, mask)
    report = open(arguments.report, "w")

    # REGISTERS AND CLOCKS
    def state_cells(level):
        return {name for name, instance in level.instances.items()
                if storage_kind(cells, instance) in ("storage", "gate", "macro")}

    frozen_state = state_cells(frozen)
    new_state = state_cells(new)
    added = sorted(new_state - frozen_state)
    removed = sorted(frozen_state - new_state)

    # A clock gate of the first netlist alone whose inputs are those of a gate that both share is a copy of it: the
    # layout ECO copies a gate that drives new flops directly. Its flops count as clocked by the original.
    def gate_inputs(level, instance):
        return tuple(sorted((pin, net) for pin, net in instance.bits.items()
                            if cells[instance.cell]["pins"][pin.split("[")[0]].get("direction") != "output"))

    shared_gates = {gate_inputs(frozen, frozen.instances[name]): name for name in sorted(frozen_state & new_state)
                    if storage_kind(cells, frozen.instances[name]) == "gate"}
    copies = {}
    for name in removed:
        instance = frozen.instances[name]
        if storage_kind(cells, instance) == "gate" and gate_inputs(frozen, instance) in shared_gates:
            copies[name] = shared_gates[gate_inputs(frozen, instance)]
    removed = [name for name in removed if name not in copies]
    print(f"registers, clock gates and memories: {len(frozen_state)} frozen, {len(new_state)} new, "
          f"{len(added)} added, {len(removed)} removed, {len(copies)} clock gate copies", file=report)
    for name in added:
        if storage_kind(cells, new.instances[name]) != "storage":
            sys.exit(f"eco_cones: {name} is a new {new.instances[name].cell}; only new flops are handled")
    clock_changes = []
    for name in sorted(new_state & frozen_state):
        if storage_kind(cells, new.instances[name]) == "macro":
            continue
        before = clock_source(frozen, cells, frozen.instances[name])
        before = copies.get(before, before)
        after = clock_source(new, cells, new.instances[name])
        if before != after:
            clock_changes.append((name, before, after))
    for name, before, after in clock_changes[:20]:
        print(f"clock changed: {name} {before} -> {after}", file=report)

    # CHANGED ENDPOINTS
    frozen_ends = endpoints(frozen, cells, {"scan_out"})
    new_ends = endpoints(new, cells, {"scan_out"})
    missing = [key for key in frozen_ends if key not in new_ends and key[0] not in removed and key[0] not in copies]
    missing += [key for key in new_ends if key not in frozen_ends and key[0] not in added]
    for key in missing[:20]:
        print(f"endpoint in one netlist only: {key[0]}/{key[1]}", file=report)

    def differing(simulator, overrides):
        found = []
        for key, net in sorted(new_ends.items()):
            if key[0] in added or key not in frozen_ends:
                continue
            value = overrides.get(key, None)
            if value is None:
                value = simulator.value(frozen_ends[key])
            if new_sim.value(net) != value:
                found.append(key)
        return found

    changed = differing(frozen_sim, {})
    print(f"endpoints: {len(new_ends)}, {len(changed)} of the frozen ones changed", file=report)
    if arguments.compare:
        for key in changed[:50]:
            print(f"differs: {key[0]}/{key[1]}", file=report)
        report.close()
        print(open(arguments.report).read())
        if changed or clock_changes or missing or added or removed:
            sys.exit("eco_cones: the netlists differ")
        return
    if clock_changes:
        sys.exit(f"eco_cones: {len(clock_changes)} registers change their clock; see {arguments.report}")
    if missing:
        sys.exit(f"eco_cones: {len(missing)} endpoints are in one netlist only; see {arguments.report}")

    # WORDS OF THE FROZEN NETS
    # A frozen net can stand in for a new one that carries the same word. Nets at ports, nets with too few zeros or
    # ones to tell apart, and buffered copies where the source itself serves are passed over.
    def distinct(value):
        ones = bin(value).count("1")
        return 16 <= ones <= arguments.words - 16

    port_nets = set(frozen.inputs) | set(frozen.outputs)

    def word_table(simulator):
        table = {}
        for net in list(frozen.driver):
            if net in port_nets:
                continue
            value = simulator.value(net)
            if not distinct(value):
                continue
            driver = frozen.driver[net][0]
            if storage_kind(cells, driver) == "gate" or re.match(r"(clkbuf|clkload)", net):
                continue
            plain = not re.match(r"(BUF|HB)", driver.cell)
            if value not in table or (plain and not table[value][1]):
                table[value] = (net, plain)
        return {value: net for value, (net, _) in table.items()}

    frozen_words = word_table(frozen_sim)
    all_words = {}
    for net in frozen.driver:
        if net not in port_nets:
            all_words.setdefault(frozen_sim.value(net), []).append(net)

    # SUBSTITUTION POINTS
    # With every new register at 0, its reset value, a new net that then carries a frozen net's word stands where
    # that net stood: its cone is copied, and the frozen readers on the way to changed endpoints alone move to it.
    # Of the frozen nets that such a net can replace, the innermost are taken, those with no other such net in their
    # cone.
    idle_sim = Simulator(new, cells, leaves, mask, fixed={name: 0 for name in added})
    region = set()
    stack = [new_ends[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in ("0", "1", "x") or net in region or net not in new.driver:
            continue
        if new_sim.value(net) in frozen_words:
            continue
        instance, _ = new.driver[net]
        if storage_kind(cells, instance) != "logic":
            continue
        region.add(net)
        for pin, other in instance.bits.items():
            if cells[instance.cell]["pins"][pin.split("[")[0]].get("direction") != "output":
                stack.append(other)

    # The new nets of the region that carry a frozen word once the new registers rest, the one furthest from the leaves
    # for each word
    def inputs_of(level, net):
        instance, _ = level.driver[net]
        return [other for pin, other in instance.bits.items()
                if cells[instance.cell]["pins"][pin.split("[")[0]].get("direction") != "output"]

    depth = {}

    def depth_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            if current not in region:
                depth[current] = 0
                stack.pop()
                continue
            pending = [other for other in inputs_of(new, current) if other not in depth]
            if pending:
                stack.extend(pending)
                continue
            depth[current] = 1 + max([depth[other] for other in inputs_of(new, current)] or [0])
            stack.pop()
        return depth[net]

    idle_words = {}
    for net in sorted(region):
        value = idle_sim.value(net)
        if not distinct(value) or value not in all_words and (mask ^ value) not in all_words:
            continue
        if value not in idle_words or depth_of(net) > depth_of(idle_words[value]):
            idle_words[value] = net

    # The frozen nets in the cones of the changed endpoints, and those of them that a new net can replace, in
    # either sense. Only the innermost are replaced, those with no other such net in their cone.
    frozen_region = set()
    stack = [frozen_ends[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in frozen_region or net not in frozen.driver:
            continue
        frozen_region.add(net)
        instance, _ = frozen.driver[net]
        if storage_kind(cells, instance) == "logic":
            stack.extend(inputs_of(frozen, net))

    targets = {}
    for net in frozen_region:
        if net in port_nets:
            continue
        value = frozen_sim.value(net)
        if not distinct(value):
            continue
        if value in idle_words:
            targets[net] = (idle_words[value], False)
        elif (mask ^ value) in idle_words:
            targets[net] = (idle_words[mask ^ value], True)

    innermost = {}
    for net, target in targets.items():
        instance, _ = frozen.driver[net]
        stack = inputs_of(frozen, net) if storage_kind(cells, instance) == "logic" else []
        seen = set()
        inner = False
        while stack and not inner:
            other = stack.pop()
            if other in seen or other not in frozen_region:
                continue
            seen.add(other)
            if other in targets:
                inner = True
            elif storage_kind(cells, frozen.driver[other][0]) == "logic":
                stack.extend(inputs_of(frozen, other))
        if not inner:
            innermost[net] = target

    # Readers inside the region move, and so do changed endpoints that read such a net directly. The frozen
    # netlist is simulated again with the moves, and every endpoint that then differs takes its cone from the new
    # netlist.
    changed_pins = {key for key in changed if key[0] != "port"}

    # Buffers and inverters between a flop and the next flop's scan input, or the chain's scan output, stay on the
    # chain.
    scan_cells = set()
    chain_inputs = [instance.bits["SI"] for instance in frozen.module.instances
                    if "SI" in instance.bits and storage_kind(cells, instance) == "storage"]
    chain_inputs += [frozen.net(port) for port in frozen.outputs if port.startswith("scan_out")]
    for net in chain_inputs:
        while net in frozen.driver and re.match(r"(BUF|HB|INV|CKINV)", frozen.driver[net][0].cell):
            scan_cells.add(frozen.driver[net][0].name)
            net = frozen.driver[net][0].bits["A"]

    # A reader on a chain keeps its input, and its own readers move in its place.
    moves = {}          # (frozen instance, pin) -> (new net, inverted)
    for net, target in sorted(innermost.items()):
        stack = [(net, target)]
        while stack:
            net, (point, inverted) = stack.pop()
            for reader, pin in frozen.loads.get(net, []):
                if pin in SCAN_PINS:
                    continue
                if reader.name in scan_cells:
                    flip = reader.cell.startswith(("INV", "CKINV"))
                    stack.append((reader.bits["Y"], (point, inverted != flip)))
                    continue
                outputs = [bit for other, bit in reader.bits.items()
                           if cells[reader.cell]["pins"][other.split("[")[0]].get("direction") == "output"]
                if (reader.name, pin) in changed_pins or (storage_kind(cells, reader) == "logic"
                                                          and any(bit in frozen_region for bit in outputs)):
                    moves[(reader.name, pin)] = (point, inverted)
    print(f"substitution: {len(idle_words)} new nets carry frozen words at rest, {len(targets)} frozen nets "
          f"could take them, {len(innermost)} innermost, {len(moves)} frozen pins moved", file=report)

    # The frozen netlist with the moved pins, simulated again
    overrides = {key: (mask ^ new_sim.value(net)) if inverted else new_sim.value(net)
                 for key, (net, inverted) in moves.items()}
    moved_sim = Simulator(frozen, cells, leaves, mask, overrides=overrides)
    end_overrides = {key: value for key, value in overrides.items() if key in frozen_ends}
    remaining = differing(moved_sim, end_overrides)
    print(f"endpoints still changed with the moved pins: {len(remaining)}", file=report)
    moved_words = word_table(moved_sim)

    # Frozen nets behind a moved pin carry new logic. A copied cone never takes one of them, because a substitution
    # point's cone could then close a loop through the pin that it feeds.
    behind = set()
    stack = []
    for name, pin in moves:
        instance = frozen.instances[name]
        if storage_kind(cells, instance) == "logic":
            stack.extend(bit for other, bit in instance.bits.items()
                         if cells[instance.cell]["pins"][other.split("[")[0]].get("direction") == "output")
    while stack:
        net = stack.pop()
        if net in behind:
            continue
        behind.add(net)
        for reader, _ in frozen.loads.get(net, []):
            if storage_kind(cells, reader) == "logic":
                stack.extend(bit for other, bit in reader.bits.items()
                             if cells[reader.cell]["pins"][other.split("[")[0]].get("direction") == "output")
    moved_words = {value: net for value, net in moved_words.items() if net not in behind}

    # CONES
    # Each endpoint that still differs takes the new netlist's cone, back to frozen nets of the same word. A
    # substitution point's cone is copied too, as are the cones of the new flops' inputs.
    copied = {}
    new_nets = set()
    used_points = {net for net, _ in moves.values()}
    stack = [new_ends[key] for key in remaining] + sorted(used_points)
    for name in added:
        for pin, net in new.instances[name].bits.items():
            if pin.split("[")[0] not in SCAN_PINS and pin != "QN":
                stack.append(net)

    # An input port and its buffered copies are read at the port buffer, ahead of any frozen tree behind it, and its
    # inverted copies are copied: the unit's registers took the synchronous reset from deep in the frozen reset tree
    # in run L8, whose frozen registers then missed by up to 47 ps.
    port_words = {}
    for port in new.inputs:
        value = new_sim.value(port)
        if distinct(value):
            port_words[value] = port

    def reuse(net):
        if net in ("0", "1", "x"):
            return None
        if net in new.inputs:
            return net
        value = new_sim.value(net)
        if value in port_words:
            return port_words[value]
        if (mask ^ value) in port_words and net in new.driver:
            return None
        if value in moved_words:
            return moved_words[value]
        if net in new.driver:
            instance, pin = new.driver[net]
            if storage_kind(cells, instance) != "logic" and instance.name in frozen.instances:
                return frozen.instances[instance.name].bits[pin]
            return None
        if net in new.inputs:
            return net
        sys.exit(f"eco_cones: new net {net} has no driver")

    while stack:
        net = stack.pop()
        if net in ("0", "1", "x") or net in new_nets:
            continue
        if reuse(net) is not None and net not in used_points:
            continue
        new_nets.add(net)
        instance, _ = new.driver[net]
        if instance.name in added or instance.name in copied:
            continue
        copied[instance.name] = instance
        stack.extend(inputs_of(new, net))
    for name in list(copied) + added:
        for pin, net in new.instances[name].bits.items():
            if cells[new.instances[name].cell]["pins"][pin.split("[")[0]].get("direction") == "output":
                new_nets.add(net)
    print(f"copied gates: {len(copied)}, new nets: {len(new_nets)}, new flops: {len(added)}", file=report)

    # Input ports are read behind their port buffers in the frozen layout.
    def port_reader(port):
        loads = frozen.loads.get(port, [])
        if len(loads) == 1 and re.match(r"BUF", loads[0][0].cell):
            return loads[0][0].bits["Y"]
        sys.exit(f"eco_cones: port {port} has no single port buffer in the frozen netlist")

    # A frozen net is named by a pin on it: its driver's output, or for a port its buffer's output.
    def frozen_pin(net):
        if net in frozen.inputs:
            net = port_reader(net)
        instance, pin = frozen.driver[net]
        return f"old:{odb_name(instance.name)}/{pin}"

    net_names = {}

    def eco_net_name(net):
        if net not in net_names:
            net_names[net] = "eco_net_" + re.sub(r"\W", "_", net).strip("_")
        return net_names[net]

    def word(net):
        if net in ("0", "x"):
            return "tie:0"
        if net == "1":
            return "tie:1"
        if net in new_nets:
            return "new:" + eco_net_name(net)
        return frozen_pin(reuse(net))

    twins = {}
    for name in added:
        cell = new.instances[name].cell
        match = re.fullmatch(r"DFFHQNx([123])_ASAP7_75t_([RL])", cell)
        if not match:
            sys.exit(f"eco_cones: new register {name} is a {cell}, which has no scan twin")
        twins[name] = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"

    # A frozen net replaced in the other sense reads the new net through an inverter of its own.
    inverted_points = sorted({net for net, inverted in moves.values() if inverted})

    def inverse_name(net):
        return eco_net_name(net) + "_inverse"

    # EDITS
    with open(arguments.edits, "w") as edits:
        print("# Generated by eco/eco_cones.py from the frozen and the new netlist; not edited by hand.", file=edits)
        print("set eco_nets {", file=edits)
        for net in sorted(new_nets):
            print("    " + tcl_word(eco_net_name(net)), file=edits)
        for net in inverted_points:
            print("    " + tcl_word(inverse_name(net)), file=edits)
        print("}", file=edits)
        print("set eco_gates {", file=edits)
        for name in sorted(copied):
            instance = copied[name]
            pins = " ".join(f"{pin} {tcl_word(word(net))}" for pin, net in instance.bits.items())
            cell_name = "eco_cell_" + re.sub(r"\W", "_", name).strip("_")
            print(f"    {{{tcl_word(cell_name)} {instance.cell} {{{pins}}}}}", file=edits)
        for net in inverted_points:
            cell_name = inverse_name(net).replace("eco_net_", "eco_cell_")
            print(f"    {{{tcl_word(cell_name)} INVx1_ASAP7_75t_R {{A {tcl_word('new:' + eco_net_name(net))} "
                  f"Y {tcl_word('new:' + inverse_name(net))}}}}}", file=edits)
        print("}", file=edits)
        print("set eco_flops {", file=edits)
        for name in added:
            instance = new.instances[name]
            pins = " ".join(f"{pin} {tcl_word(word(net))}" for pin, net in instance.bits.items() if pin != "CLK")
            source = clock_source(new, cells, instance)
            print(f"    {{{tcl_word(odb_name(name))} {twins[name]} {tcl_word(odb_name(source))} {{{pins}}}}}",
                  file=edits)
        print("}", file=edits)
        print("set eco_endpoints {", file=edits)
        for key in remaining:
            if key[0] == "port":
                instance, _ = frozen.driver[key[1]]
                if not re.match(r"BUF", instance.cell):
                    sys.exit(f"eco_cones: output {key[1]} has no port buffer in the frozen netlist")
                print(f"    {{{tcl_word(odb_name(instance.name))} A {tcl_word(word(new_ends[key]))}}}", file=edits)
                continue
            print(f"    {{{tcl_word(odb_name(key[0]))} {tcl_word(key[1])} {tcl_word(word(new_ends[key]))}}}",
                  file=edits)
        for (name, pin), (net, inverted) in sorted(moves.items()):
            if (name, pin) in remaining:
                continue
            target = "new:" + inverse_name(net) if inverted else word(net)
            print(f"    {{{tcl_word(odb_name(name))} {tcl_word(pin)} {tcl_word(target)}}}", file=edits)
        print("}", file=edits)
        # The new unit and the gates that serve it alone go to the reserve; the rest of the change stands beside
        # the frozen cells that it joins.
        unit = [name for name in added if name.startswith(arguments.unit + ".")]
        reserve = set(unit)
        stack = [new.instances[name].bits["D"] for name in unit]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in new.driver:
                continue
            seen.add(net)
            instance, _ = new.driver[net]
            if instance.name in copied:
                reserve.add(instance.name)
                stack.extend(inputs_of(new, net))
        print("set eco_reserve_cells {", file=edits)
        for name in sorted(reserve):
            if name in copied:
                print("    " + tcl_word("eco_cell_" + re.sub(r"\W", "_", name).strip("_")), file=edits)
            else:
                print("    " + tcl_word(odb_name(name)), file=edits)
        print("}", file=edits)
        print("set eco_removed {", file=edits)
        for name in removed:
            print("    " + tcl_word(odb_name(name)), file=edits)
        print("}", file=edits)

    for cell, count in Counter(instance.cell for instance in copied.values()).most_common(12):
        print(f"  {count:6d} {cell}", file=report)
    for key in remaining:
        print(f"changed: {key[0]}/{key[1]}", file=report)
    report.close()
    print(open(arguments.report).read().split("changed:")[0])


if __name__ == "__main__":
    main()
