#!/usr/bin/env python3
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def via_layer(name, vias):
    if name in vias:
        return vias[name]
    found = re.match(r"VIA(\d)(\d)", name, re.I)
    if found:
        return "V%s" % min(found.group(1), found.group(2))
    return "via:" + name


def read_vias(text):
    """Cut layer of each via defined in the DEF's VIAS section."""
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return vias
    for block in section.group(1).split(";"):
        words = block.split()
        if len(words) >= 2 and words[0] == "-":
            cuts = re.findall(r"\bV\d\b", block)
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", block)
            if layers:
                vias[words[1]] = layers.group(2)
            elif cuts:
                vias[words[1]] = cuts[0]
    return vias


def connections(text):
    """Each regular net's pins, to tell the nets that the change rewired from their neighbours."""
    found = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    result = {}
    for statement in found.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|USE|SOURCE|WEIGHT|NONDEFAULTRULE)\b", statement)[0]
        result[words[1]] = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return result


def shapes(text, section_name, vias):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section_name, section_name), text, re.M | re.S)
    if not found:
        raise SystemExit("no %s section" % section_name)
    result = collections.Counter()
    for statement in found.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", statement)[1:]:
            path = re.sub(r"\+\s*(?:SHAPE|MASK)\s+\S+", " ", path)
            path = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY)\b", path)[0]
            words = path.split()
            if not words:
                continue
            layer = words[0]
            width = words[1] if len(words) > 1 and words[1].isdigit() else ""
            last = None
            position = 0
            tokens = re.findall(r"\(\s*[^)]*\)|[A-Za-z_][\w\[\]$.]*", path)[1:]
            for token in tokens:
                if token.startswith("(") and len(token[1:-1].split()) == 4:
                    result[(net, layer, "RECT", last, tuple(token[1:-1].split()))] += 1
                elif token.startswith("("):
                    x, y, _ = POINT.match(token).groups()
                    if last is not None:
                        x = last[0] if x == "*" else x
                        y = last[1] if y == "*" else y
                        if (x, y) != last:
                            result[(net, layer, width, last, (x, y))] += 1
                    last = (x, y)
                elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK", "RECT", "VIRTUAL", "SHAPE",
                               "N", "S", "E", "W", "FN", "FS", "FE", "FW", "DO", "BY", "STEP"):
                    continue
                elif last is not None and not token.isdigit():
                    result[(net, via_layer(token, vias), token, last, last)] += 1
                position += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--allow", default="M1,M2,M3,M4,M5,V1,V2,V3,V4",
                        help="layers that may change (comma separated)")
    parser.add_argument("--report", help="file for the table")
    options = parser.parse_args()
    texts = [open(path).read() for path in (options.start, options.final)]
    vias = read_vias(texts[0])
    vias.update(read_vias(texts[1]))
    table = collections.defaultdict(lambda: [0, 0, 0])
    nets = collections.defaultdict(set)
    for section in ("NETS", "SPECIALNETS"):
        start = shapes(texts[0], section, vias)
        final = shapes(texts[1], section, vias)
        for key, count in start.items():
            table[key[1]][0] += count
        removed = start - final
        added = final - start
        for key, count in removed.items():
            table[key[1]][1] += count
            nets[key[1]].add(key[0])
        for key, count in added.items():
            table[key[1]][2] += count
            nets[key[1]].add(key[0])
    pins = [connections(text) for text in texts]
    rewired = {net for net in set(pins[0]) | set(pins[1]) if pins[0].get(net) != pins[1].get(net)}
    changed = set().union(*nets.values()) if nets else set()
    neighbours = sorted(changed - rewired)
    allowed = set(options.allow.split(","))
    lines = ["%-8s %10s %9s %9s %6s" % ("layer", "start", "removed", "added", "nets")]
    failed = []
    for layer in sorted(table, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
        total, removed, added = table[layer]
        lines.append("%-8s %10d %9d %9d %6d" % (layer, total, removed, added, len(nets[layer])))
        if (removed or added) and layer not in allowed:
            failed.append(layer)
    lines.append("nets rewired: %d; nets with changed shapes: %d; neighbours moved (shapes changed, pins not): %d%s" % (
        len(rewired), len(changed), len(neighbours), (" " + " ".join(neighbours[:20])) if neighbours else ""))
    if failed:
        for layer in failed:
            lines.append("changed outside %s: %s on nets %s" % (options.allow, layer,
                                                               " ".join(sorted(nets[layer])[:12])))
        lines.append("MISSED: shapes changed outside %s" % options.allow)
    else:
        lines.append("MET: only %s changed" % options.allow)
    text = "\n".join(lines) + "\n"
    if options.report:
        open(options.report, "w").write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
