#!/usr/bin/env python3
# =============================================================================
# listed_misses.py
# Own check results against the pending list
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

CHECK = "own_checks"


def key_of(target):
    return target.removeprefix("check-").replace("-", "_")


def read_pending(path):
    if not path.is_file():
        sys.exit(f"FAIL {CHECK}: no pending list at {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.match(r"^(\S+)\s+(\S.*)$", line)
        if not match:
            sys.exit(f"FAIL {CHECK}: {path}:{number} has a key and no reason")
        rows[match.group(1)] = match.group(2)
    return rows


# A missed figure exits with 1 after the script's own FAIL line. Any other
# failure, a crash included, means that the check could not run.
def missed(log):
    if not log.is_file():
        return False
    text = log.read_text(errors="replace")
    verdicts = re.findall(r"^(PASS|FAIL) \S+:", text, re.MULTILINE)
    return verdicts[-1:] == ["FAIL"] and "Traceback (most recent call last)" not in text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True, help="folder of TARGET.log")
    parser.add_argument("results", nargs="+", help="TARGET=EXIT_STATUS for each own check")
    args = parser.parse_args()

    rows = read_pending(args.pending)

    # One line for each check
    passed, listed, failed = [], [], []
    for result in args.results:
        match = re.fullmatch(r"(check-[a-z0-9-]+)=(\d+)", result)
        if not match:
            sys.exit(f"FAIL {CHECK}: cannot read the result '{result}'")
        target, status = match.group(1), int(match.group(2))
        key = key_of(target)
        if status == 0 and key in rows:
            print(f"stale   {target:<22} passed, but row {key} is still in {args.pending}")
            failed.append(target)
        elif status == 0:
            print(f"pass    {target}")
            passed.append(target)
        elif status != 1 or not missed(args.logs / f"{target}.log"):
            print(f"fail    {target:<22} exit {status}, the check could not run")
            failed.append(target)
        elif key in rows:
            print(f"open    {target:<22} listed as {key}: {rows[key]}")
            listed.append(target)
        else:
            print(f"fail    {target:<22} missed, not in {args.pending}")
            failed.append(target)

    if failed:
        print(f"FAIL {CHECK}: {' '.join(failed)}")
        sys.exit(1)
    if listed:
        print(f"OPEN {CHECK}: {len(passed)} passed, listed misses {' '.join(listed)}")
        return
    print(f"PASS {CHECK}: {len(passed)} passed")


if __name__ == "__main__":
    main()
