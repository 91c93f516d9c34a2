#!/usr/bin/env python3
"""Cells of an ECO layout that differ from its start, for [frozen] except.

Reads the COMPONENTS of the start and final DEF. A start cell that is gone
or has another cell type, place or orientation is listed, and so is every
new flop. Fill cells are counted but not listed, since the frozen check
leaves them out. The names are
printed as a TOML list, to be copied into the level's configuration;
--added=FILE writes the names of the added cells but fill.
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
    arguments = [word for word in sys.argv[1:] if not word.startswith("--added=")]
    added_file = next((word.split("=", 1)[1] for word in sys.argv[1:] if word.startswith("--added=")), None)
    if len(arguments) != 2:
        sys.exit("usage: eco_frozen_except.py START_DEF FINAL_DEF [--added=FILE]")
    start = components(arguments[0])
    final = components(arguments[1])
    fills = []
    logic = []
    for name, cell in sorted(start.items()):
        if final.get(name) != cell:
            (fills if FILL.match(cell[0]) else logic).append(name)
    flops = sorted(name for name, cell in final.items() if name not in start and cell[0].startswith(("SDF", "DFF")))
    added = [name for name in final if name not in start]
    if added_file:
        with open(added_file, "w") as handle:
            for name in sorted(added):
                if not FILL.match(final[name][0]):
                    handle.write(name + "\n")
    print(f"# start {len(start)} cells, final {len(final)}; added {len(added)} ({len(flops)} flops); "
          f"changed or gone {len(logic)} logic and {len(fills)} fill cells")
    # The frozen check leaves fill cells out, so they are not listed.
    names = flops + logic
    print("except = [")
    for name in names:
        print(f"  \"{name.replace(chr(92), chr(92) * 2)}\",")
    print("]")


if __name__ == "__main__":
    main()
