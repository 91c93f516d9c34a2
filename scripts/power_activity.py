#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
BANK_MASTER = os.environ.get("BANK_MASTER", "fakeram_256x64")
BANK_MODEL = os.path.join(ROOT, "tests", "unit", "cache", f"{BANK_MASTER}_model.v")
BENCH = os.path.join(ROOT, "tb", "amravati_tex_tb.sv")

# SEQUENTIAL MODELS
# The kit's flops update in the active region, so with zero-delay cells a flop
# one clock buffer deeper in the tree takes its neighbour's new value. These
# update with nonblocking assignments instead: the whole tree settles before
# any register output moves.
SEQUENTIAL = [
    (r"SDFHx\d+", "module {name} (output reg QN, input D, SE, SI, CLK);\n"
                  "  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n"),
    (r"DFFASRHQNx\d+", "module {name} (output reg QN, input D, RESETN, SETN, CLK);\n"
                       "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                       "    if (!RESETN) QN <= 1'b1;\n"
                       "    else if (!SETN) QN <= 1'b0;\n"
                       "    else QN <= ~D;\nendmodule\n"),
    (r"DLLx\d+", "module {name} (output reg Q, input D, CLK);\n"
                 "  always @(CLK or D) if (!CLK) Q <= D;\nendmodule\n"),
    (r"ICGx\d+", "module {name} (output GCLK, input ENA, SE, CLK);\n"
                 "  reg open;\n"
                 "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n"
                 "  assign GCLK = CLK & open;\nendmodule\n"),
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
FIGURE = re.compile(r"^FIGURE (workload_from_ns|workload_to_ns) (\S+)", re.M)


def fail(message):
    print(f"power activity: FAIL: {message}")
    sys.exit(1)


def cell_models(masters, platform):
    """Verilog text for every master of the netlist but the banks."""
    text = ["`timescale 1ns/1ps\n"]
    sequential = set()
    for master in sorted(masters):
        stem = master.split("_ASAP7_")[0]
        for pattern, body in SEQUENTIAL:
            if re.fullmatch(pattern, stem):
                text.append(body.format(name=master))
                sequential.add(master)
                break
        else:
            if stem.startswith(("SDF", "DFF", "DLL", "DHL", "ICG")):
                fail(f"no sequential model for {master}")

    # Kit RVT models under each threshold's suffix
    thresholds = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)$", "\n".join(masters), re.M)))
    defined = set(sequential)
    for threshold in thresholds:
        for model in KIT_MODELS:
            with open(os.path.join(platform, "verilog", "stdcell", model)) as source:
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", source.read())
            defined.update(re.findall(r"^module\s+(\w+)", copy, re.M))
            text.append(copy)
    missing = sorted(master for master in masters if master not in defined and master != BANK_MASTER)
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # Timescale for the bank model, netlist and bench, which set none
    text.append("`timescale 1ns/1ps\n")
    return "\n".join(text)


def window_module(vcd, start_ns, end_ns):
    # The dump stops with $dumpoff, whose unknown values are cut off after the run.
    return ("`timescale 1ns/1ps\n"
            "module power_window;\n"
            "  initial begin\n"
            f"    $dumpfile(\"{vcd}\");\n"
            f"    #{start_ns} $dumpvars(0, amravati_tex_tb.dut);\n"
            f"    #{end_ns - start_ns} $dumpoff;\n"
            "  end\n"
            "endmodule\n")


def cut_at_dumpoff(vcd, end_ns):
    """Drops the $dumpoff block, so that the file ends at the window's last timestamp."""
    with open(vcd, "rb") as handle:
        header = handle.read(1 << 16)
    unit = re.search(rb"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not unit:
        fail(f"{vcd} has no timescale")
    scale = {b"s": 1e9, b"ms": 1e6, b"us": 1e3, b"ns": 1.0, b"ps": 1e-3, b"fs": 1e-6}[unit.group(2)]
    end_ticks = round(end_ns / (int(unit.group(1)) * scale))
    size = os.path.getsize(vcd)
    base = max(0, size - (1 << 24))
    with open(vcd, "rb") as handle:
        handle.seek(base)
        tail = handle.read()
    mark = tail.rfind(b"$dumpoff")
    if mark < 0:
        fail(f"{vcd} has no $dumpoff at the window's end")
    stamps = re.findall(rb"^#(\d+)\s*$", tail[:mark], re.M)
    if not stamps or int(stamps[-1]) != end_ticks:
        fail(f"{vcd}: the dump stops at #{stamps[-1].decode() if stamps else '?'}, not #{end_ticks}")
    os.truncate(vcd, base + mark)


def simulate(command, build, name, sources, plusargs):
    """Runs the bench; returns its workload window in ns, and fails unless it passed."""
    files = os.path.join(build, f"{name}.f")
    with open(files, "w") as handle:
        handle.write("\n".join(plusargs.split()) + "\n")
        handle.write("\n".join(sources) + "\n")
    log = os.path.join(build, f"{name}.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command) + [files], stdout=handle, stderr=subprocess.STDOUT,
                                cwd=ROOT).returncode
    with open(log) as handle:
        output = handle.read()
    print(f"power activity: {name} run of {plusargs}: exit {status} after {time.time() - start:.0f} s, log {log}")
    if status != 0 or "BENCH PASS" not in output or re.search(r"^ERROR", output, re.M):
        fail(f"the bench did not pass on the routed netlist, see {log}")
    figures = dict(FIGURE.findall(output))
    if set(figures) != {"workload_from_ns", "workload_to_ns"}:
        fail(f"the bench reported no workload window, see {log}")
    return float(figures["workload_from_ns"]), float(figures["workload_to_ns"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("build")
    parser.add_argument("--plusargs", default="+test=workload +seed=1")
    arguments = parser.parse_args()

    command = os.environ.get("SIMULATE", "")
    if not command:
        fail("SIMULATE does not name the simulator's command")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    # MODELS
    with open(arguments.netlist) as handle:
        masters = set(INSTANCE.findall(handle.read())) - {"module"}
    cells = os.path.join(build, "cells.v")
    with open(cells, "w") as handle:
        handle.write(cell_models(masters, platform))
    design = [cells, BANK_MODEL, os.path.abspath(arguments.netlist), BENCH]

    # The bench reports its measured window only at the end of a run, so a
    # first run finds it and a second one dumps it.
    window = simulate(command, build, "window", design, arguments.plusargs)
    vcd = os.path.join(build, "workload.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    dump = os.path.join(build, "power_window.v")
    with open(dump, "w") as handle:
        handle.write(window_module(vcd, *window))
    again = simulate(command, build, "workload", [dump] + design, arguments.plusargs)
    if again != window:
        fail(f"the second run measured {again[0]} to {again[1]} ns, the first {window[0]} to {window[1]} ns")
    if not os.path.isfile(vcd):
        fail(f"no dump {vcd}")
    cut_at_dumpoff(vcd, window[1])
    print(f"power activity: {vcd}, {os.path.getsize(vcd) / 1e6:.0f} MB, {window[0]} to {window[1]} ns")


if __name__ == "__main__":
    main()
