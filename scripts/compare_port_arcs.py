#!/usr/bin/env python3
"""Timing arcs of chosen ports in two Liberty views of the block.

Every arc (pin, related pin, timing type, table) of the ports that match the
pattern is compared table point by table point, and the largest change is
printed in ps, with arcs that only one view has. Pin capacitance is compared
too. The figures are for the integration notes; a view that cannot be read,
or a pattern that matches no pin, fails.
"""
import argparse
import fnmatch
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(')
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([-0-9.eE]+)')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def read_view(path, pattern):
    """{pin: {"capacitance": c, (related, type, table): [values]}}"""
    pins = {}
    current = related = kind = table = None
    values = None
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                name = match.group(1)
                current = pins.setdefault(name, {}) if fnmatch.fnmatch(name, pattern) else None
                continue
            if current is None:
                continue
            match = CAPACITANCE.match(line)
            if match:
                current["capacitance"] = float(match.group(1))
                continue
            if re.match(r"^\s*timing\s*\(\s*\)", line):
                related = kind = None
                continue
            match = RELATED.match(line)
            if match:
                related = match.group(1)
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = TABLE.match(line)
            if match:
                table = match.group(1)
                values = []
                continue
            if values is not None:
                if "values" in line or line.lstrip().startswith('"'):
                    values.extend(float(number) for number in NUMBER.findall(line.split("values", 1)[-1]))
                if line.rstrip().endswith(");"):
                    current[(related, kind or "combinational", table)] = values
                    values = None
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True)
    parser.add_argument("released")
    parser.add_argument("changed")
    options = parser.parse_args()
    released = read_view(options.released, options.ports)
    changed = read_view(options.changed, options.ports)
    if not released or not changed:
        print(f"arcs: FAIL, no pin matches {options.ports} in {options.released if not released else options.changed}")
        return 1
    print(f"arcs of {options.ports}: {options.released} against {options.changed} (ps, fF)")
    differences = 0
    for pin in sorted(set(released) | set(changed)):
        old = released.get(pin, {})
        new = changed.get(pin, {})
        for key in sorted(set(old) | set(new), key=str):
            if key not in old or key not in new:
                print(f"  {pin} {key}: only in the {'changed' if key in new else 'released'} view")
                differences += 1
                continue
            if key == "capacitance":
                if abs(old[key] - new[key]) > 0.005:
                    print(f"  {pin} capacitance {old[key]:.3f} -> {new[key]:.3f}")
                    differences += 1
                continue
            if len(old[key]) != len(new[key]):
                print(f"  {pin} {' '.join(key)}: tables of different size")
                differences += 1
                continue
            change = [b - a for a, b in zip(old[key], new[key])]
            largest = max(change, key=abs) if change else 0.0
            if abs(largest) >= 0.1:
                print(f"  {pin} {key[0]} {key[1]} {key[2]}: {min(change):+.1f} to {max(change):+.1f} "
                      f"(first point {old[key][0]:.1f} -> {new[key][0]:.1f})")
                differences += 1
    print(f"arcs: {differences} differences of 0.1 ps or 0.005 fF and more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
