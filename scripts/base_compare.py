#!/usr/bin/env python3
# =============================================================================
# base_compare.py
# Compares a base digest with the recorded one
# =============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

ROW = re.compile(r"^([a-z]+)\s+(\S+)\s+(\d+)\s+([0-9a-f]{64})$")
DIGEST = re.compile(r"^BASE_DIGEST ([0-9a-f]{64})$")


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------

def read_digest(path):
    """Rows by (part, layer) and the overall sum of a digest.txt."""
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}") from None

    rows = {}
    table = []
    digest = None
    for count, line in enumerate(lines, 1):
        where = f"{path} line {count}"
        if not line.strip() or line.startswith("#"):
            continue
        if digest is not None:
            raise Unreadable(f"{where}: text after the BASE_DIGEST line")
        match = DIGEST.match(line)
        if match:
            digest = match.group(1)
            continue
        match = ROW.match(line.strip())
        if not match:
            raise Unreadable(f"{where}: unparsed {line!r}")
        part, layer, records, sha = match.groups()
        if (part, layer) in rows:
            raise Unreadable(f"{where}: {part} {layer} given twice")
        rows[(part, layer)] = (int(records), sha)
        table.append(f"{part} {layer} {records} {sha}\n")

    if digest is None:
        raise Unreadable(f"{path}: no BASE_DIGEST line")
    if not rows:
        raise Unreadable(f"{path}: no rows")

    # base_digest.tcl sums the rows in this single-spaced form.
    if hashlib.sha256("".join(table).encode()).hexdigest() != digest:
        raise Unreadable(f"{path}: BASE_DIGEST does not match its own rows")
    return rows, digest


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compares a base digest with the recorded one.")
    parser.add_argument("digest", help="digest.txt of the rebuilt base")
    parser.add_argument("recorded", help="digest.txt recorded from the clean build")
    args = parser.parse_args()

    try:
        new_rows, new_digest = read_digest(args.digest)
        old_rows, old_digest = read_digest(args.recorded)
    except Unreadable as error:
        print(f"base_compare: {error}")
        print("BASE_COMPARE FAIL")
        return 2

    differences = []
    for key in sorted(set(new_rows) | set(old_rows), key=lambda key: (key[0], key[1] == "all", key[1])):
        part, layer = key
        if key not in old_rows:
            differences.append(f"{part:<14} {layer:<5} only in {args.digest} ({new_rows[key][0]} records)")
        elif key not in new_rows:
            differences.append(f"{part:<14} {layer:<5} only in {args.recorded} ({old_rows[key][0]} records)")
        elif new_rows[key] != old_rows[key]:
            new_count, old_count = new_rows[key][0], old_rows[key][0]
            detail = f"{old_count} -> {new_count} records" if new_count != old_count else f"{new_count} records, content differs"
            differences.append(f"{part:<14} {layer:<5} {detail}")

    if new_digest == old_digest and not differences:
        print(f"base_compare: {len(new_rows)} rows equal")
        print("BASE_COMPARE PASS")
        return 0

    for line in differences:
        print(f"differs: {line}")
    print("BASE_COMPARE FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
