#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
KINDS = ("setup", "hold", "output", "early_output")
SLACK_TOLERANCE_PS = 3.0
PORT_TOLERANCE_PS = 5.0
PORT_TOLERANCE_SHARE = 0.02
UNCOUNTED = {"unannotated": "drivers without parasitics", "unclocked": "register clock pins without a clock"}
LIST_TITLE = "Ports outside the models' tolerance"
INTERFACES = (
    ("footprint request", "req_"),
    ("result", "res_"),
    ("fill request", "fill_req_"),
    ("fill data", "fill_data_"),
    ("AXI4-Lite", "axi_"),
    ("resets", "rst_"),
    ("scan", "scan_"),
)


class Report:
    def __init__(self, path):
        self.lines = []
        self.failures = 0
        self.path = path

    def line(self, verdict, text):
        self.lines.append(f"{verdict:<7}{text}")
        print(self.lines[-1])
        if verdict == "FAIL":
            self.failures += 1

    def finish(self):
        verdict = "FAIL" if self.failures else "PASS"
        self.line(verdict, f"hand-off against sign-off and flat timing, {self.failures} failures")
        if self.path:
            with open(self.path, "w") as out:
                out.write("\n".join(self.lines) + "\n")
        return 1 if self.failures else 0


def read_flat(path):
    """{'setup': ps, 'hold': ps, 'unannotated': n, ...} and the other rows."""
    figures = {}
    rows = []
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 2:
                figures[fields[0]] = float(fields[1])
            else:
                rows.append(fields)
    return figures, rows


def read_ports(path):
    figures = {kind: {} for kind in KINDS}
    with open(path) as text:
        for kind, port, value in csv.reader(text):
            figures[kind][port] = float(value)
    return figures


def read_list(notes, title=LIST_TITLE):
    """Rows (corner, port pattern, figure, cause) of the list in the notes."""
    with open(notes) as text:
        lines = text.read().split("\n")
    if title not in lines:
        raise SystemExit(f"FAIL  no section '{title}' in {notes}")
    section = lines[lines.index(title) + 2:]
    for index in range(len(section) - 1):
        if section[index] and not section[index].startswith(" ") and re.match(r"^([-~=^])\1{2,}$", section[index + 1]):
            section = section[:index]
            break
    rows = []
    for line in section:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows and line.strip():
            rows[-1][-1] += " " + line.strip()
    entries = []
    for cells in rows[1:]:
        if len(cells) != 4:
            raise SystemExit(f"FAIL  a row of '{title}' has {len(cells)} cells, not 4: {cells}")
        corner, port, kind, cause = (cell.replace("``", "") for cell in cells)
        entries.append((corner.lower(), port, kind.replace(" ", "_"), cause))
    return entries


def port_matches(port, pattern):
    """A port of the list is written out, with * for any run of characters."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port) is not None


def compare_slack(report, signoff, flat_dir, mode, corner):
    name = f"{mode} {corner.upper()}"
    path = os.path.join(flat_dir, f"flat_{mode}_{corner}.tsv")
    if not os.path.exists(path):
        report.line("FAIL", f"flat {name}: no figures ({path})")
        return
    figures, _ = read_flat(path)
    for key in ("unannotated", "unclocked"):
        if key not in figures:
            report.line("FAIL", f"flat {name}: no {key} count")
        elif figures[key]:
            report.line("FAIL", f"flat {name}: {int(figures[key])} {UNCOUNTED[key]}")
    for check in ("setup", "hold"):
        key = f"{check}_slack_{mode}_{corner.upper()}_ns"
        if key not in signoff:
            report.line("FAIL", f"flat {name} {check}: sign-off has no figure {key}")
            continue
        if check not in figures:
            report.line("FAIL", f"flat {name} {check}: flat timing gave no figure")
            continue
        theirs = signoff[key] * 1000
        ours = figures[check]
        verdict = "PASS" if abs(ours - theirs) <= SLACK_TOLERANCE_PS else "FAIL"
        report.line(verdict, f"flat {name} {check:<5} WNS {ours:8.1f} ps, sign-off {theirs:8.1f} ps "
                    f"({ours - theirs:+.1f}, tolerance {SLACK_TOLERANCE_PS:.0f})")


def compare_ports(report, flat_dir, model_dir, corner, entries, used):
    flat_path = os.path.join(flat_dir, f"flat_ports_{corner}.csv")
    model_path = os.path.join(model_dir, f"{corner}.csv")
    for path in (flat_path, model_path):
        if not os.path.exists(path):
            report.line("FAIL", f"model {corner.upper()}: no port figures ({path})")
            return None
    flat = read_ports(flat_path)
    model = read_ports(model_path)
    outside = 0
    compared = 0
    worst = {}
    for kind in KINDS:
        for port in sorted(set(flat[kind]) | set(model[kind])):
            ours = model[kind].get(port)
            theirs = flat[kind].get(port)
            if ours is None or theirs is None:
                problem = "missing from the model" if ours is None else "missing from flat timing"
                deviation = None
            else:
                compared += 1
                deviation = ours - theirs
                allowed = max(PORT_TOLERANCE_PS, PORT_TOLERANCE_SHARE * abs(theirs))
                if abs(deviation) > abs(worst.get(kind, (0,))[0]):
                    worst[kind] = (deviation, port)
                if abs(deviation) <= allowed:
                    continue
                problem = f"model {ours:.1f} ps, flat {theirs:.1f} ps ({deviation:+.1f}, allowed {allowed:.1f})"
            outside += 1
            listed = [index for index, (list_corner, pattern, list_kind, _) in enumerate(entries)
                      if list_corner == corner and list_kind == kind and port_matches(port, pattern)]
            if listed:
                used.update(listed)
                report.line("LISTED", f"model {corner.upper()} {kind} {port}: {problem}")
            else:
                report.line("FAIL", f"model {corner.upper()} {kind} {port}: {problem}")
    if not compared:
        report.line("FAIL", f"model {corner.upper()}: no port compared")
    else:
        spread = ", ".join(f"{kind} {worst[kind][0]:+.1f} ({worst[kind][1]})" for kind in KINDS if kind in worst)
        report.line("PASS" if not outside else "NOTE",
                    f"model {corner.upper()}: {compared} figures against flat timing, {outside} outside; "
                    f"largest differences {spread}")
    return model


def clock_figures(report, flat_dir, corner):
    """Clock arrivals and the offset between the clocks, from flat timing."""
    path = os.path.join(flat_dir, f"flat_func_{corner}.tsv")
    if not os.path.exists(path):
        report.line("FAIL", f"clocks {corner.upper()}: no flat figures ({path})")
        return
    _, rows = read_flat(path)
    crossings = {}
    for row in rows:
        if row[0] == "arrival":
            _, clock, kind, count, least, mean, most = row
            report.line("INFO", f"clocks {corner.upper()} {clock} {kind}s ({count}): late arrival "
                        f"{float(least):.1f} to {float(most):.1f} ps, mean {float(mean):.1f}, "
                        f"spread {float(most) - float(least):.1f}")
        elif row[0] == "crossing":
            _, launch, capture, check = row[:4]
            if row[4] == "none":
                report.line("FAIL", f"clocks {corner.upper()}: no {check} path from {launch} to {capture}")
                continue
            crossings[(launch, capture, check)] = float(row[4])
            report.line("INFO", f"clocks {corner.upper()} {launch} to {capture} {check} slack "
                        f"{float(row[4]):.1f} ps ({row[6]} to {row[5]})")
    needed = [("clk_core", "clk_cfg", "hold"), ("clk_cfg", "clk_core", "setup"),
              ("clk_core", "clk_cfg", "setup"), ("clk_cfg", "clk_core", "hold")]
    if not any(row[0] == "arrival" for row in rows):
        report.line("FAIL", f"clocks {corner.upper()}: no clock arrivals in {path}")
    if not all(key in crossings for key in needed):
        report.line("FAIL", f"clocks {corner.upper()}: paths between the clocks are missing from {path}")
    else:
        later = min(crossings[needed[0]], crossings[needed[1]])
        earlier = min(crossings[needed[2]], crossings[needed[3]])
        report.line("INFO", f"clocks {corner.upper()}: clk_cfg may arrive up to {later:.1f} ps after "
                    f"and {earlier:.1f} ps before clk_core at the block's pins")


def hold_needs(report, model, corner):
    for name, prefix in INTERFACES:
        needs = {port: value for port, value in model["hold"].items() if port.startswith(prefix)}
        if needs:
            port = max(needs, key=needs.get)
            report.line("INFO", f"model {corner.upper()} hold need, {name}: {needs[port]:.1f} ps at {port}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against sign-off and flat timing")
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json")
    parser.add_argument("--flat", required=True, help="folder of the flat timing figures")
    parser.add_argument("--models", help="folder of the models' port figures")
    parser.add_argument("--notes", required=True, help="integration notes with the list of known exceptions")
    parser.add_argument("--list-title", default=LIST_TITLE, help="title of the list's section in the notes")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--only", help="one mode and corner, such as func_ss")
    args = parser.parse_args()

    report = Report(args.report)
    try:
        with open(args.signoff) as text:
            signoff = json.load(text)["figures"]
    except (OSError, ValueError, KeyError) as error:
        report.line("FAIL", f"cannot read sign-off's figures from {args.signoff}: {error}")
        return report.finish()
    entries = read_list(args.notes, args.list_title)

    cases = [(mode, corner) for mode in MODES for corner in CORNERS]
    if args.only:
        cases = [tuple(args.only.split("_"))]
    for mode, corner in cases:
        compare_slack(report, signoff, args.flat, mode, corner)

    if args.models:
        used = set()
        corners = sorted({corner for _, corner in cases}, key=CORNERS.index)
        for corner in corners:
            model = compare_ports(report, args.flat, args.models, corner, entries, used)
            if model and corner == "ff":
                hold_needs(report, model, corner)
        for index, (corner, pattern, kind, cause) in enumerate(entries):
            if corner in corners and index not in used:
                report.line("FAIL", f"listed {corner.upper()} {kind} {pattern} is within tolerance now: "
                            "take it off the list")
        if not args.only:
            for corner in corners:
                clock_figures(report, args.flat, corner)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
