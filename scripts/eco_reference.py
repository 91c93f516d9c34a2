#!/usr/bin/env python3
import argparse
import re
import sys

from eco_netlist_change import MASK, SEQUENTIAL, Netlist, Words, endpoints, read_library, simulate

PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")
NET_NAME = re.compile(r"[A-Za-z_][\w$]*(\[\d+\])?|1'b[01]")


def fail(message):
    sys.exit(f"eco_reference: {message}")


def instance_name(name):
    return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "


def connection(bits):
    if len(bits) == 1:
        return bits[0]
    return "{ " + ", ".join(bits) + " }"


def reached(cells, outputs, library):
    """Cells in the fan-in of a sequential cell or an output port."""
    def inputs_of(kind, pins):
        return [net for pin, bits in pins.items() if library[kind]["directions"].get(pin) != "output" for net in bits]

    driver = {}
    for name, (kind, pins) in cells.items():
        for pin, bits in pins.items():
            if library[kind]["directions"].get(pin) == "output":
                for net in bits:
                    driver[net] = name
    found = set()
    stack = list(outputs)
    for name, (kind, pins) in cells.items():
        if kind.startswith(SEQUENTIAL):
            found.add(name)
            stack.extend(inputs_of(kind, pins))
    while stack:
        name = driver.get(stack.pop())
        if name is None or name in found:
            continue
        found.add(name)
        stack.extend(inputs_of(*cells[name]))
    return found


def header_of(path):
    """The module line and the port declarations, as written."""
    lines = []
    for line in open(path):
        if line.startswith("/*") and not lines:
            continue
        if line.lstrip().startswith("wire "):
            return "".join(lines)
        lines.append(line)
    fail(f"{path}: no wire declarations")


def main():
    parser = argparse.ArgumentParser(description="Equivalence reference of a metal-only ECO")
    parser.add_argument("layout_synthesis", help="synthesized netlist that the layout was built from")
    parser.add_argument("resynthesis", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="PORT=0|1 held in both netlists")
    parser.add_argument("--prefix", default="resynthesis_", help="start of the names of copied cells and nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    # Tie cells give the constant word, not the integer 1.
    library = read_library(options.lib)
    for cell in library.values():
        for pin, function in cell["functions"].items():
            if function.strip() == "1":
                cell["functions"][pin] = "MASK"

    layout = Netlist(options.layout_synthesis, library)
    resynthesis = Netlist(options.resynthesis, library)
    if layout.inputs != resynthesis.inputs or layout.outputs != resynthesis.outputs:
        fail("the two netlists have different ports")
    for netlist in (layout, resynthesis):
        for cell, pins in netlist.cells.values():
            for bits in pins.values():
                for net in bits:
                    if not NET_NAME.fullmatch(net):
                        fail(f"net name not read: {net}")

    # CHANGED REGISTERS
    # Both netlists see the same random words at their ports and at every
    # register output, macro output and clock gate output of the same name.
    # A register whose inputs then differ, or that the layout's synthesis
    # lacks, takes its cone from the resynthesis. The proof decides.
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    words = Words(options.seed)
    layout_values = simulate(layout, words, held)
    resynthesis_values = simulate(resynthesis, words, held)
    layout_points = endpoints(layout, layout_values)
    resynthesis_points = endpoints(resynthesis, resynthesis_values)

    lost = sorted(point for point in layout_points if point not in resynthesis_points)
    if lost:
        fail(f"endpoints that the resynthesis lacks: {lost[:5]}")
    differing = sorted(point for point, value in resynthesis_points.items() if layout_points.get(point) != value)
    for name, pin, bit in differing:
        if name == "<port>":
            fail(f"output port {pin} differs")
    changed = sorted({name for name, pin, bit in differing})
    new_registers = [name for name in changed if name not in layout.cells]
    for name in new_registers:
        if not resynthesis.is_sequential(name):
            fail(f"{name} is not a register")

    # CONE COPY
    # The cones are copied back to register outputs and input ports, which
    # are matched by name. Every copied cell and net takes a new name.
    cells = dict(layout.cells)
    layout_nets = {net for cell, pins in layout.cells.values() for bits in pins.values() for net in bits}
    copied = {}                             # resynthesis cell -> reference cell
    nets = {}                               # resynthesis net -> reference net
    inputs = set(resynthesis.inputs)
    sys.setrecursionlimit(100000)

    def new_name(name):
        reference_name = options.prefix + re.sub(r"\W", "_", name.strip("_"))
        if reference_name in layout.cells or reference_name in layout_nets:
            fail(f"new name {reference_name} is taken")
        return reference_name

    def layout_net(name, pin, bit):
        if name not in layout.cells or pin not in layout.cells[name][1]:
            fail(f"no {name}/{pin} in the layout's synthesis")
        return layout.cells[name][1][pin][::-1][bit]

    def reference_net(net):
        if net in ("1'b0", "1'b1") or net in inputs:
            return net
        if net in nets:
            return nets[net]
        if net not in resynthesis.driver:
            fail(f"resynthesis net {net} has no driver")
        name, pin, bit = resynthesis.driver[net]
        if resynthesis.is_sequential(name) and name not in new_registers:
            nets[net] = layout_net(name, pin, bit)
        else:
            copy_cell(name)
        return nets[net]

    def copy_cell(name):
        if name in copied:
            return
        kind, pins = resynthesis.cells[name]
        outputs = resynthesis.outputs_of(name)
        copied[name] = name if name in new_registers else new_name(name)
        for pin, bits in pins.items():
            if pin in outputs:
                for net in bits:
                    nets[net] = new_name(net)
        cells[copied[name]] = (kind, {pin: [reference_net(net) for net in bits] for pin, bits in pins.items()})

    cone_sizes = {}
    for name in new_registers + [name for name in changed if name not in new_registers]:
        before = len(copied)
        if name in new_registers:
            copy_cell(name)
            cone_sizes[name] = len(copied) - before
            continue
        kind, pins = resynthesis.cells[name]
        outputs = resynthesis.outputs_of(name)
        rewired = dict(cells[name][1])
        for pin, bits in pins.items():
            if pin not in outputs:
                rewired[pin] = [reference_net(net) for net in bits]
        cells[name] = (cells[name][0], rewired)
        cone_sizes[name] = len(copied) - before

    # SWEEP
    # Layout gates that reached a register, macro, clock gate or output port
    # before the change and reach none now go.
    removed = sorted(reached(layout.cells, layout.outputs, library) - reached(cells, layout.outputs, library))
    for name in removed:
        if name in copied.values():
            fail(f"copied cell {name} reaches nothing")
        del cells[name]

    # NETLIST
    ports = set(layout.inputs) | set(layout.outputs)
    wires = sorted({net for kind, pins in cells.values() for bits in pins.values() for net in bits
                    if net not in ports and not net.startswith("1'b")})
    with open(options.output, "w") as out:
        out.write(f"/* generated by scripts/eco_reference.py from {options.layout_synthesis} "
                  f"and {options.resynthesis} */\n")
        out.write(header_of(options.layout_synthesis))
        for net in wires:
            out.write(f"  wire {net};\n")
        for name, (kind, pins) in cells.items():
            out.write(f"  {kind} {instance_name(name)} (\n")
            out.write(",\n".join(f"    .{pin}({connection(bits)})" for pin, bits in pins.items()))
            out.write("\n  );\n")
        out.write("endmodule\n")

    # RECORD
    kept = len(layout.cells) - len(removed)
    print(f"cells: {len(cells)} ({kept} kept, {len(copied)} copied, {len(removed)} removed of {len(layout.cells)})")
    print(f"registers changed: {len(changed)}")
    for name in changed:
        print(f"  {name}: {'new' if name in new_registers else 'rewired'}, {cone_sizes[name]} cells copied")


if __name__ == "__main__":
    main()
