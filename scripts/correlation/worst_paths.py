#!/usr/bin/env python3
# =============================================================================
# worst_paths.py
# Sign-off's worst hold and setup paths per mode and corner
# =============================================================================
# Usage: worst_paths.py SIGNOFF_RUN_FOLDER paths.tsv [--count 20]

import argparse
import sys
from pathlib import Path

SETS = [
    ("hold_FF_func", "func", "FF", "hold"),
    ("hold_FF_shift", "shift", "FF", "hold"),
    ("hold_SS_func", "func", "SS", "hold"),
    ("hold_SS_shift", "shift", "SS", "hold"),
    ("setup_SS_func", "func", "SS", "setup"),
]


def fail(message):
    print(f"FAIL worst_paths: {message}")
    sys.exit(2)


def read_slacks(facts, side):
    wanted = {"hold": "min", "setup": "max"}[side]
    rows = []
    ended = False
    with open(facts) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail(f"{facts}:{number}: slack line with {len(fields)} fields")
            _, delay, role, _, slack, endpoint, startpoint = fields
            if delay != wanted or role != side:
                continue
            try:
                slack_ps = float(slack) * 1000.0
            except ValueError:
                fail(f"{facts}:{number}: slack '{slack}' is not a number")
            rows.append((slack_ps, endpoint, startpoint))
    if not ended:
        fail(f"{facts} has no end line, so sign-off's timing did not finish")
    if not rows:
        fail(f"{facts} holds no {side} slack")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    lines = ["set\tmode\tcorner\tside\trank\tslack_ps\tendpoint\tstartpoint"]
    for name, mode, corner, side in SETS:
        facts = Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
        if not facts.is_file():
            fail(f"{facts} is missing")
        rows = read_slacks(facts, side)[: args.count]
        if len(rows) < args.count:
            fail(f"{facts} holds {len(rows)} {side} endpoints, fewer than {args.count}")
        for rank, (slack, endpoint, startpoint) in enumerate(rows, 1):
            lines.append(f"{name}\t{mode}\t{corner}\t{side}\t{rank}\t{slack:.3f}\t{endpoint}\t{startpoint}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"worst_paths: {len(lines) - 1} paths written to {args.output}")


if __name__ == "__main__":
    main()
