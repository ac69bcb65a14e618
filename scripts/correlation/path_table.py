#!/usr/bin/env python3
# =============================================================================
# path_table.py
# Per-path clock, CRPR and data figures, stage against sign-off
# =============================================================================
# Usage: path_table.py paths.tsv SIGNOFF_RUN_FOLDER SESSION_FOLDER... [--csv out.csv]

import argparse
import csv
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
FIELDS = ["launch", "capture", "uncertainty", "crpr", "library", "data", "slack"]


def fail(message):
    print(f"FAIL path_table: {message}")
    sys.exit(2)


def split_line(line):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    if tokens and tokens[0] in ("^", "v"):
        tokens.pop(0)
    return numbers, " ".join(tokens)


def parse_path(lines, source):
    """Figures of one full_clock_expanded path, in ps."""
    start = end = None
    for line in lines:
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
    if start is None or end is None:
        fail(f"{source}: a path without Startpoint or Endpoint")
    figures = {}
    launch = None
    previous = None
    section = "launch"
    for line in lines:
        numbers, text = split_line(line)
        if not numbers:
            continue
        time = numbers[-1] * 1000.0
        if section == "launch":
            if text in ("input external delay",) and launch is None:
                launch = previous
            elif text.startswith(start + "/") and launch is None:
                launch = time
            if text == "data arrival time":
                figures["arrival"] = time
                section = "capture"
                previous = None
                continue
        else:
            if text == "clock uncertainty":
                figures.setdefault("capture", previous)
                figures["uncertainty"] = numbers[-2] * 1000.0
            elif text == "clock reconvergence pessimism":
                figures.setdefault("capture", previous)
                figures["crpr"] = numbers[-2] * 1000.0
            elif text.endswith("setup time") or text.endswith("hold time"):
                figures.setdefault("capture", previous)
                figures["library"] = numbers[-2] * 1000.0
            elif text == "slack (MET)" or text == "slack (VIOLATED)":
                figures["slack"] = time
        previous = time
    if launch is None or "arrival" not in figures or "slack" not in figures or "capture" not in figures:
        fail(f"{source}: path {start} -> {end} could not be read")
    figures["launch"] = launch
    figures["data"] = figures["arrival"] - launch
    figures.setdefault("uncertainty", 0.0)
    figures.setdefault("crpr", 0.0)
    figures.setdefault("library", 0.0)
    return start, end, figures


def read_report(path):
    """{(start instance or port, endpoint instance): figures} of every path in a
    report; a session's own report keys them by its PATH lines (set, rank)."""
    found = {}
    block = []
    label = None
    text = Path(path).read_text().splitlines()
    for line in text + ["Startpoint: end"]:
        if (line.startswith("Startpoint:") or line.startswith("PATH ")) and block:
            if any(item.startswith("Endpoint:") for item in block):
                start, end, figures = parse_path(block, path)
                found.setdefault(label or (start, end), figures)
            block = []
        if line.startswith("PATH "):
            words = line.split()
            if words[3] in ("missing", "untimed"):
                fail(f"{path}: {line}")
            label = (words[1], words[2])
            continue
        block.append(line)
    return found


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("signoff")
    parser.add_argument("sessions", nargs="+")
    parser.add_argument("--csv")
    args = parser.parse_args()

    signoff_reports = {}
    for folder in (Path(args.signoff) / "timing").glob("*/*"):
        for side in ("hold", "setup"):
            report = folder / f"{side}.rpt"
            if report.is_file():
                signoff_reports[(folder.parent.name, folder.name, side)] = read_report(report)
    sessions = {}
    for folder in args.sessions:
        report = Path(folder) / "paths.rpt"
        if not report.is_file():
            fail(f"{report} is missing")
        sessions[Path(folder).name] = read_report(report)

    rows = []
    with open(args.paths) as handle:
        for entry in csv.DictReader(handle, delimiter="\t"):
            key = (instance_of(entry["startpoint"]), instance_of(entry["endpoint"]))
            row = {"set": entry["set"], "rank": entry["rank"], "endpoint": entry["endpoint"],
                   "startpoint": entry["startpoint"], "signoff_endpoint": float(entry["slack_ps"])}
            detail = signoff_reports.get((entry["mode"], entry["corner"], entry["side"]), {}).get(key)
            for field in FIELDS:
                row[f"signoff_{field}"] = "" if detail is None else f"{detail[field]:.1f}"
            for name, found in sessions.items():
                figures = found.get((entry["set"], entry["rank"]))
                for field in FIELDS:
                    row[f"{name}_{field}"] = "" if figures is None else f"{figures[field]:.1f}"
            rows.append(row)

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
            writer.writeheader()
            writer.writerows(rows)
    for row in rows:
        slacks = " ".join(f"{name}={row[f'{name}_slack'] or '-':>7}" for name in sessions)
        print(f"{row['set']:14} {row['rank']:>2} signoff={row['signoff_endpoint']:7.1f} {slacks}")


if __name__ == "__main__":
    main()
