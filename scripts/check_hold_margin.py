#!/usr/bin/env python3
"""Hold slack of a sign-off run against the block's own margin.

The sign-off report's hold slack in each mode at SS and FF must keep the
block's own 8 ps (timing budgets of the specification), which a flat timing
of the top takes up. A missing figure fails.
"""
import json
import sys

MARGIN_NS = 0.008


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_hold_margin.py REPORT_JSON")
    try:
        figures = json.load(open(sys.argv[1]))["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"hold margin: FAIL, no sign-off figures in {sys.argv[1]} ({error})")
        return 1
    failed = False
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            key = f"hold_slack_{mode}_{corner}_ns"
            value = figures.get(key)
            if not isinstance(value, (int, float)):
                print(f"hold margin: FAIL, {key} missing")
                failed = True
                continue
            verdict = "pass" if value >= MARGIN_NS else "FAIL"
            failed |= verdict == "FAIL"
            print(f"hold margin: {verdict} {mode} {corner} {value * 1000:+.1f} ps (own margin {MARGIN_NS * 1000:.0f} ps)")
    print("hold margin: FAIL" if failed else "hold margin: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
