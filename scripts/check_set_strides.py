#!/usr/bin/env python3
"""Checks the tag set function of a model against the stride table."""
import argparse
import collections
import importlib.util
import sys

STRIDES = (2, 4, 8)
RUN = 8


def load_model(folder):
    spec = importlib.util.spec_from_file_location("amravati_model", folder + "/amravati_model.py")
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


def directions(stride):
    return {
        "x": (stride, 0),
        "y": (0, stride),
        "diagonal": (stride, stride),
        "anti-diagonal": (stride, -stride),
    }


def run_sets(model, start_x, start_y, step, face, level):
    tiles = [(start_x + step[0] * k, start_y + step[1] * k) for k in range(RUN)]
    return collections.Counter(model.tag_set(tx % 64, ty % 64, face, level) for tx, ty in tiles)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="folder of amravati_model.py")
    args = parser.parse_args()
    model = load_model(args.model)
    sets = getattr(model, "TAG_SETS", 4)

    # RULES
    # Aligned runs start at a multiple of the run's span on each axis that
    # moves; a descending axis starts at the top of its span.
    failures = []
    for face in range(6):
        for level in range(13):
            for stride in STRIDES:
                span = RUN * stride
                for name, step in directions(stride).items():
                    limit = 2 if step[0] == 0 or step[1] == 0 else 3
                    for origin_x in range(0, 64, span):
                        for origin_y in range(0, 64, span):
                            start_y = origin_y + span - stride if step[1] < 0 else origin_y
                            count = run_sets(model, origin_x, start_y, step, face, level)
                            if len(count) < RUN or len(count) < sets:
                                failures.append("aligned %s stride %d from (%d, %d) face %d level %d: %d sets"
                                                % (name, stride, origin_x, start_y, face, level, len(count)))
                    if face or level:
                        continue
                    for start_x in range(64):
                        for start_y in range(64):
                            if step[1] == 0 and start_y:
                                break
                            count = run_sets(model, start_x, start_y, step, face, level)
                            if max(count.values()) > limit:
                                failures.append("%s stride %d from (%d, %d): %d tiles in one set, limit %d"
                                                % (name, stride, start_x, start_y, max(count.values()), limit))

    for line in failures[:20]:
        print("FAIL", line)
    if failures:
        print("set function: %d runs fail the stride table" % len(failures))
        return 1
    print("set function: %d sets, every run of the stride table holds" % sets)
    return 0


if __name__ == "__main__":
    sys.exit(main())
