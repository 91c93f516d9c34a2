#!/usr/bin/env python3
"""Finds the idle-status ECO's terms in a new routed netlist of the derivative.

The ECO (flow/scripts/eco_idle.tcl) joins its spare gates to existing pins,
some of them on cells that synthesis or repair named (_072824_, rebuffer2985).
Those names change whenever the derivative is laid out again. Both routed
netlists are simulated on the same random words from their registers, macros
and ports, which keep their names, and each term of the earlier layout is
matched to the nets of the new one with the same word. Among equal nets the
one whose driver has the same kind of cell and lies nearest to the earlier
driver's place is taken. The result is the terms list for the ECO script;
the ECO's equivalence proof decides it.
"""
import argparse
import re
import sys

from eco_netlist_change import Netlist, Words, read_library, simulate

TERM = re.compile(r"^\s+(\w+)\s+\{(\S+)\s+(\w+)\}\s*$")


def read_places(def_path):
    """Centre of every placed component, in DEF units."""
    places = {}
    text = open(def_path).read()
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def kind_of(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def read_terms(script):
    """The terms block of the ECO script: name, instance, pin."""
    lines = open(script).read().split("\n")
    start = lines.index("set terms {")
    terms = []
    for line in lines[start + 1:]:
        if line.strip() == "}":
            break
        match = TERM.match(line)
        if not match:
            sys.exit(f"idle_terms: unread line in the terms list: {line}")
        terms.append(match.groups())
    return terms


def read_load(script):
    match = re.search(r"^set read_load \{(\S+) (\w+)\}", open(script).read(), re.M)
    if not match:
        sys.exit("idle_terms: no read_load in the ECO script")
    return match.groups()


def net_of(netlist, instance, pin):
    if instance not in netlist.cells:
        sys.exit(f"idle_terms: no instance {instance} in the earlier netlist")
    bits = netlist.cells[instance][1].get(pin)
    if not bits:
        sys.exit(f"idle_terms: {instance} has no pin {pin}")
    return bits[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("script", help="the ECO script with the earlier layout's terms")
    parser.add_argument("old_netlist")
    parser.add_argument("old_def")
    parser.add_argument("new_netlist")
    parser.add_argument("new_def")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = read_library(arguments.lib)
    old = Netlist(arguments.old_netlist, library)
    new = Netlist(arguments.new_netlist, library)
    words = Words(arguments.seed)
    old_values = simulate(old, words, {})
    new_values = simulate(new, words, {})
    old_places = read_places(arguments.old_def)
    new_places = read_places(arguments.new_def)

    by_word = {}
    for net, (instance, pin, _) in new.driver.items():
        if instance.startswith("spare_") or new.is_sequential(instance) and not pin.startswith("Q"):
            continue
        by_word.setdefault(new_values[net], []).append((instance, pin))

    def match(instance, pin):
        word = old_values[net_of(old, instance, pin)]
        candidates = by_word.get(word, [])
        if not candidates:
            sys.exit(f"idle_terms: no net of the new netlist equals {instance}/{pin}")
        kind = kind_of(old.cells[instance][0])
        place = old_places.get(instance, (0, 0))

        def rank(candidate):
            new_instance = candidate[0]
            same_name = new_instance == instance
            same_kind = kind_of(new.cells[new_instance][0]) == kind
            x, y = new_places.get(new_instance, (0, 0))
            return (not same_name, not same_kind, abs(x - place[0]) + abs(y - place[1]))

        return sorted(candidates, key=rank)[0], len(candidates)

    print("set terms {")
    for term, instance, pin in read_terms(arguments.script):
        (new_instance, new_pin), count = match(instance, pin)
        print(f"  {term:<11} {{{new_instance} {new_pin}}}    # was {instance} {pin}, {count} equal nets")
    print("}")

    load_instance, load_pin = read_load(arguments.script)
    output_pins = sorted(old.outputs_of(load_instance))
    output_word = old_values[net_of(old, load_instance, output_pins[0])]
    load_word = old_values[net_of(old, load_instance, load_pin)]
    found = []
    for name, (cell, pins) in new.cells.items():
        if kind_of(cell) != kind_of(old.cells[load_instance][0]) or load_pin not in pins:
            continue
        outputs = new.outputs_of(name)
        if any(new_values.get(pins[output][0]) == output_word for output in outputs if output in pins) \
                and new_values.get(pins[load_pin][0]) == load_word:
            found.append(name)
    if len(found) != 1:
        sys.exit(f"idle_terms: {len(found)} gates of the new netlist match the read load {load_instance}")
    print(f"set read_load {{{found[0]} {load_pin}}}    # was {load_instance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
