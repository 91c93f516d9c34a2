#!/usr/bin/env python3
"""Netlist change of a functional ECO on a routed layout.

The routed netlist and the newly synthesized one are simulated on the same
random words from their registers, macros and ports, which keep their names.
An endpoint (a register's data input, a clock gate's enable, a macro input or
an output port) whose word differs between them, or that the routed netlist
lacks, is changed. Its cone is copied from the new netlist back to the nets
whose words the routed netlist already has (or their complements, through an
inverter). The simulation only proposes the change: the equivalence proof of
the patched layout against the new netlist decides it. The result is a Tcl
list of edits for flow/scripts/eco_apply.tcl.
"""
import argparse
import collections
import gzip
import random
import re
import sys

INSTANCE = re.compile(r"^\s+(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[\w$\[\]]+)\s+\($")
INSTANCE_STATEMENT = re.compile(r"^(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[\w$\[\]]+)\s*\((?P<body>.*)\)$", re.S)
CONNECTION_ITEM = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s+(?P<kind>input|output|wire)\s+(\[(?P<high>\d+):(?P<low>\d+)\]\s+)?(?P<name>\S+);$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram", "DHL", "DLL", "ASYNC")
TEST_PINS = ("SE", "SI")

# Four kinds of random word: even, sparse (1 in 8 and 1 in 16 set) and dense
# (7 in 8 set). A fifth part sets every bus (ports and registers alike, by
# their bit names) to a value below 64, so that decodes of small addresses
# are hit too.
SLICE = 1024
SMALL = 4096
WIDTH = 4 * SLICE + SMALL
MASK = (1 << WIDTH) - 1
BUS_BIT = re.compile(r"^(?P<bus>.*)\[(?P<bit>\d+)\](\$.*)?$")

# LIBERTY
def read_library(paths):
    """Direction of every pin and function of every output, by cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"directions": {}, "functions": {}}
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    cells[cell]["directions"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    cells[cell]["functions"][pin] = match.group(1)
    return cells


def compile_function(text, pins):
    """A Liberty function as a Python expression over words."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v['{pin}']", expression)
    return compile(f"({expression}) & MASK", text, "eval")


# NETLIST
def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip().lstrip("\\") for part in text[1:-1].split(",")]
    return [text.lstrip("\\")]


class Netlist:
    def __init__(self, path, library):
        self.inputs = []
        self.outputs = []
        self.cells = {}                     # name -> (cell, {pin: [net bits, msb first]})
        self.driver = {}                    # net -> (instance, pin)
        self.library = library
        self.read(path)
        for name, (cell, pins) in self.cells.items():
            if cell not in library:
                sys.exit(f"eco_netlist_change: no Liberty for {cell}")
            for pin, bits in pins.items():
                if library[cell]["directions"].get(pin) == "output":
                    for index, net in enumerate(reversed(bits)):
                        self.driver[net] = (name, pin, index)

    def read(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire", "assign")):
                if statement.startswith("assign"):
                    sys.exit(f"eco_netlist_change: assignments are not read: {statement[:80]}")
                if statement.startswith("endmodule") and "endmodule" != statement.split()[0]:
                    pass
                continue
            match = DECLARATION.match(" " + statement + ";")
            if match and match.group("kind") in ("input", "output"):
                bits = [match.group("name")]
                if match.group("high") is not None:
                    high, low = int(match.group("high")), int(match.group("low"))
                    bits = [f"{match.group('name')}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if match.group("kind") == "input" else self.outputs).extend(bits)
                continue
            match = INSTANCE_STATEMENT.match(statement)
            if not match:
                sys.exit(f"eco_netlist_change: unread statement in {path}: {statement[:80]}")
            pins = {}
            for pin, net in CONNECTION_ITEM.findall(match.group("body")):
                pins[pin] = split_bits(net)
            self.cells[match.group("name").lstrip("\\")] = (match.group("cell"), pins)

    def outputs_of(self, name):
        cell = self.cells[name][0]
        return {pin for pin, direction in self.library[cell]["directions"].items() if direction == "output"}

    def is_sequential(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)


# SIMULATION
class Words:
    """One random word for each name, the same in every netlist."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.table = {}
        self.small = {}

    def small_value(self, bus):
        if bus not in self.small:
            self.small[bus] = [self.random.randrange(64) for _ in range(SMALL)]
        return self.small[bus]

    def of(self, name, inverted=False):
        if name not in self.table:
            draw = self.random.getrandbits
            even = draw(SLICE)
            sparse8 = draw(SLICE) & draw(SLICE) & draw(SLICE)
            dense8 = draw(SLICE) | draw(SLICE) | draw(SLICE)
            sparse16 = draw(SLICE) & draw(SLICE) & draw(SLICE) & draw(SLICE)
            small = draw(SMALL)
            match = BUS_BIT.match(name[1])
            if match:
                bit = int(match.group("bit"))
                small = 0
                for index, value in enumerate(self.small_value(match.group("bus"))):
                    if (value >> bit) & 1:
                        small |= 1 << index
                if inverted:
                    small ^= (1 << SMALL) - 1
            self.table[name] = even | (sparse8 << SLICE) | (dense8 << 2 * SLICE) | (sparse16 << 3 * SLICE) \
                | (small << 4 * SLICE)
        return self.table[name]


COMPILED = {}


def simulate(netlist, words, held):
    values = {"1'b0": 0, "1'b1": MASK}
    for port in netlist.inputs:
        values[port] = held.get(port, words.of(("port", port)))
    for net, (name, pin, bit) in netlist.driver.items():
        if netlist.is_sequential(name):
            values[net] = words.of(("register", name, pin, bit), inverted=pin.endswith("N"))

    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in netlist.driver:
                values[top] = words.of(("undriven", top))
                stack.pop()
                continue
            name, pin, bit = netlist.driver[top]
            cell, pins = netlist.cells[name]
            outputs = netlist.outputs_of(name)
            missing = [bits[0] for input_pin, bits in pins.items() if input_pin not in outputs and bits[0] not in values]
            if missing:
                stack.extend(missing)
                if len(stack) > 4 * len(netlist.driver):
                    sys.exit(f"eco_netlist_change: combinational loop through {top}")
                continue
            key = (cell, pin)
            if key not in COMPILED:
                functions = netlist.library[cell]["functions"]
                if pin not in functions:
                    sys.exit(f"eco_netlist_change: {cell}/{pin} has no function")
                COMPILED[key] = compile_function(functions[pin], netlist.library[cell]["directions"])
            inputs = {input_pin: values[bits[0]] for input_pin, bits in pins.items() if input_pin not in outputs}
            values[top] = eval(COMPILED[key], {"MASK": MASK}, {"v": inputs})
            stack.pop()

    for net in list(netlist.driver):
        evaluate(net)
    return values


def endpoints(netlist, values):
    """Word at every data input of a register, clock gate or macro, and at every output port."""
    points = {}
    for name, (cell, pins) in netlist.cells.items():
        if not netlist.is_sequential(name):
            continue
        outputs = netlist.outputs_of(name)
        for pin, bits in pins.items():
            if pin in outputs or pin in TEST_PINS or pin in ("CLK", "clk"):
                continue
            for index, net in enumerate(reversed(bits)):
                points[(name, pin, index)] = values.get(net)
    for port in netlist.outputs:
        points[("<port>", port, 0)] = values.get(port)
    return points


def unit_of(name):
    units = []
    for part in name.split("."):
        if not part.startswith("u_"):
            break
        units.append(part)
    return ".".join(units) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="netlist of the released layout")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="PORT=0|1 held in the routed netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    library = read_library(options.lib)
    routed = Netlist(options.routed, library)
    patched = Netlist(options.patched, library)
    words = Words(options.seed)
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    routed_values = simulate(routed, words, held)
    patched_values = simulate(patched, words, held)
    routed_points = endpoints(routed, routed_values)
    patched_points = endpoints(patched, patched_values)

    # routed nets by word, constants left out
    by_word = {}
    for net, value in routed_values.items():
        if value in (0, MASK) or net not in routed.driver:
            continue
        name = routed.driver[net][0]
        if routed.cells[name][0].startswith(("BUF", "HB")):
            continue
        by_word.setdefault(value, net)
    # An input is read behind its port buffer, as the released logic reads it.
    inputs = set(routed.inputs) - set(held)
    for net, (name, pin, bit) in routed.driver.items():
        cell, pins = routed.cells[name]
        if cell.startswith(("BUF", "HB")) and pins.get("A", [None])[0] in inputs:
            by_word.setdefault(routed_values[net], net)
    for port in sorted(inputs):
        by_word.setdefault(routed_values[port], port)

    new_registers = sorted({name for (name, pin, bit) in patched_points if name != "<port>" and name not in routed.cells})
    changed = sorted(point for point, value in patched_points.items()
                     if point[0] not in new_registers and routed_points.get(point) != value)
    missing = sorted(point for point in patched_points if point[0] not in new_registers and point not in routed_points)
    if missing:
        sys.exit(f"eco_netlist_change: endpoints the routed netlist lacks: {missing[:5]}")
    for point in changed:
        if point[0] == "<port>":
            sys.exit(f"eco_netlist_change: output port {point[1]} changes, which a frozen layout cannot take")

    # cones
    new_cells = {}                          # patched name -> new name
    new_nets = {}                           # patched net -> new net name
    inverters = {}                          # routed net -> new inverter name
    reused = set()
    cell_units = {}                         # new cell -> unit of the first endpoint it serves
    current_unit = ["(top)"]

    def cell_name(name):
        return name if name in new_registers else options.prefix + name.strip("_").replace(".", "_")

    def source_of(net):
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        value = patched_values[net]
        if net in patched.driver and patched.driver[net][0] in new_registers:
            name, pin, bit = patched.driver[net]
            return ("new", new_net(net))
        if value in by_word:
            old = by_word[value]
            reused.add(old)
            return ("old", old)
        if (value ^ MASK) in by_word:
            old = by_word[value ^ MASK]
            reused.add(old)
            if old not in inverters:
                inverters[old] = f"{options.prefix}inverter{len(inverters)}"
                cell_units[inverters[old]] = current_unit[0]
            return ("inverted", old, inverters[old])
        if net not in patched.driver:
            sys.exit(f"eco_netlist_change: patched net {net} has no driver and no routed twin")
        name, pin, bit = patched.driver[net]
        new_net(net)
        if name not in new_cells:
            new_cells[name] = cell_name(name)
            cell_units[name] = current_unit[0]
            for input_pin, bits in patched.cells[name][1].items():
                if input_pin not in patched.outputs_of(name):
                    source_of(bits[0])
        return ("new", new_nets[net])

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"{options.prefix}net{len(new_nets)}"
        return new_nets[net]

    endpoint_sources = []
    for point in changed + sorted(point for point in patched_points if point[0] in new_registers):
        name, pin, bit = point
        if pin in TEST_PINS:
            continue
        net = patched.cells[name][1][pin][::-1][bit]
        current_unit[0] = unit_of(name)
        endpoint_sources.append((name, pin, source_of(net)))

    def reference(source):
        if source[0] == "old":
            return f"{{net {{{source[1]}}}}}"
        if source[0] == "inverted":
            return f"{{inverted {{{source[1]}}} {source[2]}}}"
        if source[0] == "constant":
            return f"{{constant {source[1][-1]}}}"
        return f"{{new {source[1]}}}"

    with open(options.tcl, "w") as out:
        out.write("# Generated by scripts/eco_netlist_change.py; do not edit.\n")
        out.write(f"# routed: {options.routed}\n# patched: {options.patched}\n")
        for name in new_registers:
            clock = patched.cells[name][1]["CLK"][0]
            while clock in patched.driver and patched.cells[patched.driver[clock][0]][0].startswith("BUF"):
                clock = patched.cells[patched.driver[clock][0]][1]["A"][0]
            gate = patched.driver[clock][0] if clock in patched.driver else clock
            out.write(f"eco_register {{{name}}} {patched.cells[name][0]} {{{gate}}}\n")
        for name in sorted(new_cells):
            out.write(f"eco_cell {{{new_cells[name]}}} {patched.cells[name][0]}\n")
        for old, name in sorted(inverters.items(), key=lambda item: item[1]):
            out.write(f"eco_inverter {name} {{{old}}}\n")
        for net, new_name in sorted(new_nets.items(), key=lambda item: int(item[1][len(options.prefix) + 3:])):
            name, pin, bit = patched.driver[net]
            out.write(f"eco_net {new_name} {{{cell_name(name)}}} {pin}\n")
        for name in sorted(new_cells):
            for pin, bits in sorted(patched.cells[name][1].items()):
                if pin in patched.outputs_of(name):
                    continue
                out.write(f"eco_connect {{{new_cells[name]}}} {pin} {reference(source_of(bits[0]))}\n")
        for name, pin, source in endpoint_sources:
            out.write(f"eco_endpoint {{{name}}} {pin} {reference(source)}\n")

    units = collections.Counter(cell_units.values())
    registers_by_unit = collections.Counter(unit_of(name) for name in new_registers)
    changed_by_unit = collections.Counter(unit_of(point[0]) for point in changed)
    with open(options.report, "w") as out:
        out.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            out.write(f"  {name} {patched.cells[name][0]}\n")
        out.write(f"changed endpoints: {len(changed)}\n")
        for point in changed:
            out.write(f"  {point[0]}/{point[1]}\n")
        out.write(f"new logic cells: {len(new_cells) + len(inverters)} ({len(inverters)} inverters)\n")
        out.write("by unit: new registers, new logic cells, changed endpoints\n")
        for unit in sorted(set(units) | set(registers_by_unit) | set(changed_by_unit)):
            out.write(f"  {unit} {registers_by_unit[unit]} {units[unit]} {changed_by_unit[unit]}\n")
        out.write(f"routed nets read by new logic: {len(reused)}\n")
    print(open(options.report).read())


if __name__ == "__main__":
    main()
