#!/usr/bin/env python3
"""Cells of an ECO layout that differ from its start, for [frozen] except.

Reads the COMPONENTS of the start and final DEF. A start cell that is gone
or has another cell type, place or orientation is listed, and so is every
new flop. Fill cells and logic cells are counted apart. The names are
printed as a TOML list, to be copied into the level's configuration.
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(FILLER|DECAP)")


def components(path):
    cells = {}
    inside = False
    statement = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            match = COMPONENT.match(statement)
            if not match:
                sys.exit(f"eco_frozen_except: unread component in {path}: {statement[:100]}")
            name, master, status, x, y, orient = match.groups()
            cells[name] = (master, int(x), int(y), orient)
            statement = ""
    if not cells:
        sys.exit(f"eco_frozen_except: no components in {path}")
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_frozen_except.py START_DEF FINAL_DEF")
    start = components(sys.argv[1])
    final = components(sys.argv[2])
    fills = []
    logic = []
    for name, cell in sorted(start.items()):
        if final.get(name) != cell:
            (fills if FILL.match(cell[0]) else logic).append(name)
    flops = sorted(name for name, cell in final.items() if name not in start and cell[0].startswith(("SDF", "DFF")))
    added = [name for name in final if name not in start]
    print(f"# start {len(start)} cells, final {len(final)}; added {len(added)} ({len(flops)} flops); "
          f"changed or gone {len(logic)} logic and {len(fills)} fill cells")
    names = flops + logic + fills
    print("except = [")
    for name in names:
        print(f"  \"{name.replace(chr(92), chr(92) * 2)}\",")
    print("]")


if __name__ == "__main__":
    main()
