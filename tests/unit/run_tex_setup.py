#!/usr/bin/env python3
import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import amravati_model as model
import gen_unit_vectors as vectors

SOURCES = [
    "tests/unit/tb_tex_setup.sv",
    "rtl/tex_setup.v",
    "rtl/tex_setup_align.v",
    "rtl/tex_setup_divide.v",
    "rtl/tex_setup_step_divide.v",
    "rtl/tex_seam_step.v",
    "rtl/tex_edge_table.v",
    "rtl/tex_clock_gate.v",
    "tests/unit/kit_icg_model.sv",
]


# RANDOM REQUESTS
# Runs of a few hundred requests share one sampler state, so most of them
# go back to back; the testbench drains the pipeline between runs.

def wide_request(generator):
    exps = [generator.randint(-126, 127) for _ in range(3)]
    direction = [generator.uniform(-1, 1) * 2.0 ** e for e in exps]
    top = max(exps)
    derivs = [vectors.random_float(generator, top - 60, top + 20) for _ in range(6)]
    return [vectors.f32(x) for x in direction + derivs]


def seam_request(generator):
    length = 2.0 ** generator.uniform(-10, -1.1)
    angle = generator.uniform(0, 2 * math.pi)
    ratio = generator.uniform(1, 20)
    major = (math.cos(angle) * length, math.sin(angle) * length)
    minor = (-math.sin(angle) * length / ratio, math.cos(angle) * length / ratio)
    if generator.random() < 0.5:
        major, minor = minor, major
    dma = (vectors.random_float(generator, -12, 0), vectors.random_float(generator, -12, 0))
    return vectors.face_request(generator.randrange(6), vectors.near_edge(generator),
                                vectors.near_edge(generator), major, minor,
                                scale_exp=generator.randint(-30, 30), dma=dma)


def tie_request(generator):
    magnitude = 2.0 ** generator.randint(-60, 60)
    values = [magnitude * generator.choice((-1, 1)) for _ in range(3)]
    values[generator.randrange(3)] *= generator.choice((1.0, generator.uniform(0, 1)))
    words = [vectors.f32(x) for x in values]
    words[generator.randrange(3)] += generator.choice((-1, 0, 1))
    derivs = [vectors.random_float(generator, -40, 0) * magnitude for _ in range(6)]
    return words + [vectors.f32(x) for x in derivs]


def random_request(generator):
    kind = generator.random()
    if kind < 0.3:
        words = wide_request(generator)
    elif kind < 0.75:
        words = seam_request(generator)
    elif kind < 0.85:
        words = tie_request(generator)
    else:
        words = [generator.getrandbits(32) for _ in range(9)]
    if generator.random() < 0.1:
        for _ in range(generator.randint(1, 3)):
            words[generator.randrange(9)] = generator.choice(vectors.SPECIAL_WORDS)
    return [w & 0xFFFFFFFF for w in words]


def write_random(path, count, seed):
    generator = random.Random(seed)
    with open(path, "w") as handle:
        handle.write("// Random tex_setup vectors from the reference model, seed %d\n" % seed)
        state = None
        for index in range(count):
            if index % 400 == 0:
                state = vectors.random_state(generator, 0.3)
            words = random_request(generator)
            footprint = model.setup(words, state)
            fields = ([(8, w) for w in words] + vectors.state_fields(state)
                      + vectors.descriptor_fields(footprint.descriptor()))
            handle.write(vectors.line_of(fields) + "\n")


# TARGETED REQUESTS
# Direction +X gives R = 2^24 - 1 and Q = 0, so a derivative (0, dy, dz)
# gives du from dz alone and dv from dy alone. The length of a vector is
# set exactly by searching dz for du and then dy for the rest.

ONE = 0x3F800000


def vector_words(vector, z_bits, y_bits, other):
    words = [ONE, 0, 0]
    own = [0, y_bits, z_bits]
    return words + (own + other if vector == 0 else other + own)


def smallest_at_least(function, target):
    low, high = 0, 0x7F7FFFFF
    while low < high:
        middle = (low + high) // 2
        if function(middle) >= target:
            high = middle
        else:
            low = middle + 1
    return low


def tuned_vector(vector, target, other, state):
    """Words of the derivative `vector` (0 or 1) with length exactly target, or None."""
    def du_of(bits):
        return abs(model.setup(vector_words(vector, bits, 0, other), state).du[vector])
    z_bits = smallest_at_least(du_of, target)
    if du_of(z_bits) > target:
        z_bits -= 1
    rest = target - du_of(z_bits)
    def dv_of(bits):
        return abs(model.setup(vector_words(vector, z_bits, bits, other), state).dv[vector])
    y_bits = smallest_at_least(dv_of, -(-8 * rest // 3)) if rest else 0
    for candidate in (y_bits, y_bits + 1, y_bits - 1, y_bits + 2):
        words = vector_words(vector, z_bits, max(candidate, 0), other)
        if model.setup(words, state).length[vector] == target:
            return words[3 + 3 * vector:6 + 3 * vector]
    return None


def sampler(max_aniso, lod_bias):
    state = model.SamplerState()
    state.write(model.ADDR_SIZE_LOG2, 12)
    state.write(model.ADDR_LEVELS, 13)
    state.write(model.ADDR_MAX_ANISO, max_aniso)
    state.write(model.ADDR_LOD_BIAS, lod_bias & 0xFFFFFFFF)
    return state


def targeted_requests(generator):
    cases = []

    # Minor length at each sqrt(2) threshold T(j) and one below
    for j in range(26):
        threshold = (741456 << (j - 19)) if j >= 19 else -(-741456 // (1 << (19 - j)))
        state = sampler(16, max(-15, min(15, 18 - j)))
        major = tuned_vector(1, min(32 * threshold, 60000000), [0, 0, 0], state)
        for target in (threshold, threshold - 1):
            minor = tuned_vector(0, target, major, state) if target > 0 else None
            if minor is not None:
                cases.append(([ONE, 0, 0] + minor + major, state))

    # Major length at k times the minor length and one either side
    for k in range(1, 17):
        minor_length = generator.randint(100, 200000)
        state = sampler(16, 0)
        minor = tuned_vector(0, minor_length, [0, 0, 0], state)
        for target in (k * minor_length - 1, k * minor_length, k * minor_length + 1):
            major = tuned_vector(1, target, minor, state)
            if major is None:
                continue
            for max_aniso in (16, k, max(k - 1, 1)):
                cases.append(([ONE, 0, 0] + minor + major, sampler(max_aniso, 0)))
    return cases


def write_targeted(path, seed):
    generator = random.Random(seed)
    cases = targeted_requests(generator)
    with open(path, "w") as handle:
        handle.write("// Targeted tex_setup vectors from the reference model\n")
        for words, state in cases:
            footprint = model.setup(words, state)
            fields = ([(8, w) for w in words] + vectors.state_fields(state)
                      + vectors.descriptor_fields(footprint.descriptor()))
            handle.write(vectors.line_of(fields) + "\n")
    return len(cases)


# BUILD AND RUN

def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "setup", "unit"))
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    random_file = "random_%d.hex" % args.seed
    write_random(os.path.join(args.build, random_file), args.count, args.seed)
    targeted = write_targeted(os.path.join(args.build, "targeted.hex"), args.seed)
    print("tex_setup: %d targeted vectors" % targeted)

    binary = os.path.join(args.build, "obj", "Vtb_tex_setup")
    command = ["verilator", "--binary", "--timing", "-j", "1", "--top-module", "tb_tex_setup",
               "-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "-Wno-INITIALDLY",
               "-Mdir", os.path.join(args.build, "obj")] + SOURCES
    if run(command, os.path.join(args.build, "verilate.log")) != 0:
        print("tex_setup: Verilator build failed, see %s/verilate.log" % args.build)
        print("0 passed, 1 failed")
        return 1

    # The first run of each model file keeps every footprint; the others
    # reset in mid-traffic. The model files also check du, dv and the
    # lengths inside the unit.
    model_folder = os.path.join(ROOT, "tests", "cases", "unit", "setup")
    runs = [("model vectors, seed %d, no reset" % args.seed, model_folder, "setup.hex", args.seed, 10 ** 9)]
    for seed in (args.seed + 1, args.seed + 2):
        runs.append(("model vectors, seed %d" % seed, model_folder, "setup.hex", seed, 997))
    runs.append(("saturating derivatives, seed %d, no reset" % args.seed, model_folder, "saturate.hex",
                  args.seed, 10 ** 9))
    runs.append(("saturating derivatives, seed %d" % (args.seed + 1), model_folder, "saturate.hex",
                  args.seed + 1, 997))
    runs.append(("targeted vectors", args.build, "targeted.hex", args.seed, 10 ** 9))
    runs.append(("random vectors, seed %d" % args.seed, args.build, random_file, args.seed, 997))
    passed = 0
    failed = 0
    for name, folder, file_name, seed, reset_every in runs:
        stem = os.path.splitext(file_name)[0]
        log = os.path.join(args.build, "%s_%d.log" % (stem, seed))
        command = [binary, "+vectors=%s" % folder, "+file=%s" % file_name, "+seed=%d" % seed,
                   "+reset_every=%d" % reset_every]
        if folder == model_folder:
            command.append("+internal=%s_internal.hex" % stem)
        if args.corrupt >= 0:
            command.append("+corrupt=%d" % args.corrupt)
        status = run(command, log)
        with open(log) as handle:
            text = handle.read()
        if status == 0 and "PASS tex_setup" in text:
            passed += 1
            print("PASS %s: %s" % (name, [l for l in text.splitlines() if l.startswith("PASS")][0]))
        else:
            failed += 1
            print("FAIL %s, see %s" % (name, log))
            for line in text.splitlines():
                if "MISMATCH" in line or "Error" in line or "Fatal" in line:
                    print("  " + line)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
