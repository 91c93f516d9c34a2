#!/usr/bin/env python3

import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
BANK_MASTER = os.environ.get("BANK_MASTER", "fakeram_256x64")

# SEQUENTIAL MODELS
# The kit's flop models update in the same time step as their clock, so a
# flop behind one more clock buffer takes its neighbour's new value. These
# give every output a delay of 1 ns behind its clock.
SEQUENTIAL = [
    (r"SDF[HL]x\d+", "module {name} (output reg QN, input D, SE, SI, CLK);\n"
                     "  always @({edge} CLK) QN <= #1 ~(SE ? SI : D);\nendmodule\n"),
    (r"DFF[HL]QNx\d+", "module {name} (output reg QN, input D, CLK);\n"
                       "  always @({edge} CLK) QN <= #1 ~D;\nendmodule\n"),
    (r"DFFASRHQNx\d+", "module {name} (output reg QN, input D, RESETN, SETN, CLK);\n"
                       "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                       "    if (!RESETN) QN <= #1 1'b1;\n"
                       "    else if (!SETN) QN <= #1 1'b0;\n"
                       "    else QN <= #1 ~D;\nendmodule\n"),
    (r"DLLx\d+", "module {name} (output reg Q, input D, CLK);\n"
                 "  always @(CLK or D) if (!CLK) Q <= #1 D;\nendmodule\n"),
    (r"DHLx\d+", "module {name} (output reg Q, input D, CLK);\n"
                 "  always @(CLK or D) if (CLK) Q <= #1 D;\nendmodule\n"),
    (r"ICGx\w+", "module {name} (output GCLK, input ENA, SE, CLK);\n"
                 "  reg open;\n"
                 "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n"
                 "  assign GCLK = CLK & open;\nendmodule\n"),
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match.group(1), match.group(2), match.start(3), match.group(3)


def sequential_models(masters):
    models = []
    for master in sorted(masters):
        stem = master.split("_ASAP7_")[0]
        for pattern, body in SEQUENTIAL:
            if re.fullmatch(pattern, stem):
                edge = "negedge" if stem.startswith(("SDFL", "DFFL")) else "posedge"
                models.append(body.format(name=master, edge=edge))
                break
    return "`timescale 1ns/1ps\n" + "\n".join(models)


def used_spares():
    """The spares that a fix has used, from the list that USED_SPARES names."""
    path = os.environ.get("USED_SPARES", "")
    if not path:
        return None
    names = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if words:
                    names.append(words[0])
    except OSError as error:
        fail(f"can't read the list of used spares {path}: {error.strerror}")
    return names


def in_chains(name, used):
    """Spare flops (spare_*) stay out of the chains unless the list names them."""
    return not name.startswith("spare_") or name in (used or [])


def chain_link(text, used):
    """A flop whose scan input is the output of another: (previous, flop, flops)."""
    flops = {}
    for master, name, start, pins in instances(text):
        if master.startswith("SDF") and in_chains(name, used):
            flops[name] = (start, pins, dict(PIN.findall(pins)))
    by_output = {pins["QN"].strip(): name for name, (_, _, pins) in flops.items()}
    for name in sorted(flops):
        previous = by_output.get(flops[name][2]["SI"].strip())
        if previous is not None:
            return previous, name, flops
    fail("self-check found no flop that feeds another directly")


def rewire(text, flops, name, net):
    start, body, pins = flops[name]
    changed = body.replace(f".SI({pins['SI']})", f".SI({net})")
    return text[:start] + changed + text[start + len(body):]


def drop_flop(text, used):
    previous, name, flops = chain_link(text, used)
    print(f"scan shift: self-check drops {previous} ahead of {name}")
    return rewire(text, flops, name, flops[previous][2]["SI"].strip())


def invert_link(text, used):
    previous, name, flops = chain_link(text, used)
    print(f"scan shift: self-check inverts the link from {previous} to {name}")
    source = flops[previous][2]["QN"].strip()
    text = rewire(text, flops, name, "scan_self_check")
    end = text.index("endmodule", flops[name][0])
    return (text[:end] + f" wire scan_self_check;\n INVx1_ASAP7_75t_L scan_self_check_inverter "
            f"(.A({source}), .Y(scan_self_check));\n" + text[end:])


def simulate(command, platform, build, netlist, scan_flops, masters, name, added_flops=0):
    """Runs the bench on a netlist; True if it passed."""
    # Run-time copies of the kit's gate models under each threshold's names.
    thresholds = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", " ".join(masters))) | {"L"})
    gates = os.path.join(build, "gates.v")
    with open(gates, "w") as handle:
        for threshold in thresholds:
            for model in KIT_MODELS:
                with open(os.path.join(platform, "verilog", "stdcell", model)) as source:
                    handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", source.read()))
    sequential = os.path.join(build, "sequential.v")
    with open(sequential, "w") as handle:
        handle.write(sequential_models(masters))

    files = os.path.join(build, f"{name}.f")
    with open(files, "w") as handle:
        handle.write(f"+scan_flops={scan_flops}\n+added_flops={added_flops}\n")
        for path in [os.path.join(ROOT, "tests", "scan", "tb_scan_shift.sv"), sequential, gates,
                     os.path.join(platform, "verilog", BANK_MASTER + ".v"), os.path.abspath(netlist)]:
            handle.write(path + "\n")

    log = os.path.join(build, f"{name}.log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command) + [files], stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        output = handle.read()
    for line in output.splitlines():
        if "scan shift:" in line:
            print(line)
    print(f"scan shift: {name} run ended with {status}, log {log}")
    return status == 0 and "scan shift: PASS" in output


def main():
    arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
    self_check = "--self-check" in sys.argv[1:]
    added_flops = 0
    for word in sys.argv[1:]:
        if word.startswith("--added-flops="):
            added_flops = int(word.split("=", 1)[1])
    if len(arguments) != 2:
        fail("usage: scan_shift.py NETLIST BUILD_FOLDER [--self-check] [--added-flops=N]")
    netlist, build = arguments
    command = os.environ.get("SIMULATE", "")
    if not command:
        fail("SIMULATE does not name the simulator's command")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    os.makedirs(build, exist_ok=True)

    with open(netlist) as handle:
        text = handle.read()
    masters = {master for master, _, _, _ in instances(text)}
    used = used_spares()
    scan_flops = sum(1 for master, name, _, _ in instances(text)
                     if master.startswith("SDF") and in_chains(name, used))
    spares = sum(1 for master, name, _, _ in instances(text)
                 if master.startswith("SDF") and not in_chains(name, used))
    if scan_flops == 0:
        fail(f"{netlist} holds no scan flop")
    if used is not None:
        names = {name for _, name, _, _ in instances(text)}
        missing = [name for name in used if not name.startswith("spare_") or name not in names]
        if missing:
            fail(f"the list of used spares names {len(missing)} cells that are no spare cell of the netlist: "
                 f"{' '.join(missing[:5])}")
        used_flops = sorted(name for master, name, _, _ in instances(text)
                            if master.startswith("SDF") and name.startswith("spare_") and name in used)
        print(f"scan shift: {spares} spare flops skipped, used spare flops counted: {len(used_flops)} "
              f"({' '.join(used_flops) or 'none'}), {scan_flops} scan flops expected in the chains")
    elif spares:
        print(f"scan shift: {spares} spare flops skipped, {scan_flops} scan flops expected in the chains")

    if not self_check:
        if not simulate(command, platform, build, netlist, scan_flops, masters, "shift", added_flops):
            fail("the chains do not shift as stitched")
        return

    # SELF-CHECK
    # Each broken copy must fail.
    for name, mutate in [("dropped_flop", drop_flop), ("inverted_link", invert_link)]:
        broken = os.path.join(build, f"{name}.v")
        with open(broken, "w") as handle:
            handle.write(mutate(text, used))
        if simulate(command, platform, build, broken, scan_flops, masters, name, added_flops):
            fail(f"the copy with a {name.replace('_', ' ')} passed")
    print("scan shift: self-check PASS, both broken copies failed")


if __name__ == "__main__":
    main()
