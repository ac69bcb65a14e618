#!/usr/bin/env python3
# =============================================================================
# compare_abstracts.py
# Outline, pins and M7 obstructions of two LEF abstracts
# =============================================================================

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "FOREIGN", "SHAPE", "PROPERTY", "SYMMETRY", "SITE"}


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------

def number(text, where):
    try:
        return Decimal(text).normalize()
    except InvalidOperation:
        raise Unreadable(f"{where}: {text!r} is not a number") from None


def read_abstract(path):
    """Macro name, origin, size, pins and obstructions by layer of a one-macro LEF."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}") from None

    abstract = {"macro": None, "origin": (Decimal(0), Decimal(0)), "size": None, "pins": {}, "obs": {}}
    section = None
    pin = port = layer = None
    ended = False

    for count, raw in enumerate(text.splitlines(), 1):
        where = f"{path} line {count}"
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        if keyword == "MACRO" and len(words) == 2 and section is None:
            if abstract["macro"] is not None:
                raise Unreadable(f"{where}: a second macro {words[1]}")
            abstract["macro"] = words[1]
            section = "macro"
        elif keyword == "SIZE" and section == "macro" and len(words) == 4 and words[2] == "BY":
            abstract["size"] = (number(words[1], where), number(words[3], where))
        elif keyword == "ORIGIN" and section == "macro" and len(words) == 3:
            abstract["origin"] = (number(words[1], where), number(words[2], where))
        elif keyword == "PIN" and section == "macro" and len(words) == 2:
            pin = words[1]
            if pin in abstract["pins"]:
                raise Unreadable(f"{where}: pin {pin} given twice")
            abstract["pins"][pin] = {"direction": None, "use": "SIGNAL", "ports": []}
            section = "pin"
        elif keyword in ("DIRECTION", "USE") and section == "pin" and len(words) == 2:
            abstract["pins"][pin][keyword.lower()] = words[1]
        elif keyword == "PORT" and section == "pin" and len(words) == 1:
            port = []
            abstract["pins"][pin]["ports"].append(port)
            section, layer = "port", None
        elif keyword == "OBS" and section == "macro" and len(words) == 1:
            section, layer = "obs", None
        elif keyword == "LAYER" and section in ("port", "obs") and len(words) == 2:
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs") and layer and len(words) == 5:
            rect = tuple(number(value, where) for value in words[1:])
            if section == "port":
                port.append((layer, rect))
            else:
                abstract["obs"].setdefault(layer, []).append(rect)
        elif keyword == "END":
            if section == "port" and len(words) == 1:
                section = "pin"
            elif section == "pin" and words[1:] == [pin]:
                section = "macro"
            elif section == "obs" and len(words) == 1:
                section = "macro"
            elif section == "macro" and words[1:] == [abstract["macro"]]:
                section = None
            elif section is None and words[1:] == ["LIBRARY"]:
                ended = True
            elif section == "units" and words[1:] == ["UNITS"]:
                section = None
            else:
                raise Unreadable(f"{where}: unexpected {line!r}")
        elif keyword == "UNITS" and section is None and len(words) == 1:
            section = "units"
        elif keyword == "DATABASE" and section == "units":
            continue
        elif keyword in IGNORED or keyword.startswith("ANTENNA"):
            continue
        else:
            raise Unreadable(f"{where}: unparsed {line!r}")

    if abstract["macro"] is None:
        raise Unreadable(f"{path}: no MACRO")
    if section is not None or not ended:
        raise Unreadable(f"{path}: ends inside a {section or 'library'} section")
    if abstract["size"] is None:
        raise Unreadable(f"{path}: macro {abstract['macro']} has no SIZE")
    for name, entry in abstract["pins"].items():
        if entry["direction"] is None:
            raise Unreadable(f"{path}: pin {name} has no DIRECTION")
        if not entry["ports"] or not all(entry["ports"]):
            raise Unreadable(f"{path}: pin {name} has a port without shapes")
    return abstract


def rect_text(rect):
    return " ".join(f"{value:f}" for value in rect)


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def port_key(port):
    return tuple(sorted(port))


def describe_port(port):
    return ", ".join(f"{layer} {rect_text(rect)}" for layer, rect in sorted(port))


def compare_pin(name, reference, other):
    problems = []
    for field in ("direction", "use"):
        if reference[field] != other[field]:
            problems.append(f"pin {name}: {field.upper()} {other[field]}, expected {reference[field]}")
    expected = sorted(port_key(port) for port in reference["ports"])
    found = sorted(port_key(port) for port in other["ports"])
    if len(expected) != len(found):
        problems.append(f"pin {name}: {len(found)} ports, expected {len(expected)}")
    elif expected != found:
        missing = [port for port in expected if port not in found]
        extra = [port for port in found if port not in expected]
        problems.append(f"pin {name}: port {describe_port(extra[0])}, expected {describe_port(missing[0])}"
                        + (f" ({len(missing)} ports differ)" if len(missing) > 1 else ""))
    return problems


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def compare(reference, other, shown):
    failures = 0

    def verdict(ok, subject, detail, problems=()):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {subject}: {detail}")
        for problem in list(problems)[:shown]:
            print(f"  {problem}")
        if len(problems) > shown:
            print(f"  ... {len(problems) - shown} more")
        failures += not ok

    same = reference["macro"] == other["macro"]
    verdict(same, "macro", reference["macro"] if same else f"{other['macro']}, expected {reference['macro']}")

    outline = [f"{key} {' '.join(f'{v:f}' for v in other[key])}, expected {' '.join(f'{v:f}' for v in reference[key])}"
               for key in ("size", "origin") if reference[key] != other[key]]
    width, height = reference["size"]
    verdict(not outline, "outline", f"SIZE {width:f} BY {height:f}" if not outline else "differs", outline)

    names = set(reference["pins"])
    problems = [f"pin {name} is missing" for name in sorted(names - set(other["pins"]))]
    problems += [f"pin {name} is not in the reference" for name in sorted(set(other["pins"]) - names)]
    for name in sorted(names & set(other["pins"])):
        problems += compare_pin(name, reference["pins"][name], other["pins"][name])
    ports = sum(len(entry["ports"]) for entry in reference["pins"].values())
    verdict(not problems, "pins", f"{len(names)} pins with {ports} ports equal" if not problems
            else counted(len(problems), "difference"), problems)

    expected = sorted(reference["obs"].get("M7", []))
    found = sorted(other["obs"].get("M7", []))
    problems = [f"missing M7 obstruction {rect_text(rect)}" for rect in sorted(Counter(expected) - Counter(found))]
    problems += [f"extra M7 obstruction {rect_text(rect)}" for rect in sorted(Counter(found) - Counter(expected))]
    verdict(not problems, "M7 obstructions", f"{len(expected)} rectangles equal" if not problems
            else f"{len(found)} rectangles against {len(expected)}, {counted(len(problems), 'difference')}", problems)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract with the reference abstract.")
    parser.add_argument("reference", help="reference abstract")
    parser.add_argument("other", help="abstract to compare")
    parser.add_argument("--shown", type=int, default=10, help="differences printed per item")
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference)
        other = read_abstract(args.other)
    except Unreadable as error:
        print(f"FAIL compare_abstracts: {error}")
        return 2

    failures = compare(reference, other, args.shown)
    if failures:
        print(f"FAIL compare_abstracts: {args.other} differs from {args.reference} in {counted(failures, 'item')}")
        return 1
    print(f"PASS compare_abstracts: {args.other} has the outline, pins and M7 obstructions of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
