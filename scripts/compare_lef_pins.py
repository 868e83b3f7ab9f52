#!/usr/bin/env python3
"""Holds the pins of the block's abstract to those of a reference abstract."""

import argparse
import os
import re
import sys

MACRO = "dre"
# The reference's macro name, where it is another level's block (dre32_150 against dre32)
REFERENCE_MACRO = None
DATABASE_UNITS = 1000
SELFTEST_PIN = "pix_data[7]"


class CheckError(Exception):
    pass


def tokens(text):
    """Statements of the file as (line number, words), one a line as the abstract writer puts them."""
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[-1] == ";":
            words = words[:-1]
        elif words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
        found.append((number, words))
    return found


def units(value):
    return round(float(value) * DATABASE_UNITS)


def read_pins(path, macro=None):
    """{pin: {"direction", "use", "shapes", "antenna"}} of the macro."""
    macro = macro or MACRO
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    statements = tokens(open(path).read())
    pins = {}
    inside = False
    pin = None
    port = None
    layer = None
    for number, words in statements:
        head = words[0]
        if not inside:
            if words == ["MACRO", macro]:
                inside = True
            continue
        if pin is None:
            if head == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise CheckError(f"{path} line {number}: pin {pin} given twice")
                pins[pin] = {"direction": None, "use": None, "shapes": [], "antenna": []}
            elif words == ["END", macro]:
                return pins
            continue
        entry = pins[pin]
        if port is not None:
            if head == "END" and len(words) == 1:
                entry["shapes"].append(frozenset(port))
                port, layer = None, None
            elif head == "LAYER" and len(words) == 2:
                layer = words[1]
            elif head == "RECT" and len(words) == 5 and layer:
                x1, y1, x2, y2 = (units(value) for value in words[1:])
                port.add((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif head == "POLYGON" and len(words) >= 7 and len(words) % 2 == 1 and layer:
                port.add((layer, "POLYGON", tuple(units(value) for value in words[1:])))
            else:
                raise CheckError(f"{path} line {number}: unparsed statement in a port of {pin}: {' '.join(words)}")
        elif head == "DIRECTION" and len(words) == 2:
            entry["direction"] = words[1]
        elif head == "USE" and len(words) == 2:
            entry["use"] = words[1]
        elif head.startswith("ANTENNA"):
            entry["antenna"].append(" ".join(words))
        elif words == ["PORT"]:
            port = set()
        elif words == ["END", pin]:
            if entry["direction"] is None or entry["use"] is None or not entry["shapes"]:
                raise CheckError(f"{path}: pin {pin} lacks a direction, a use or a port")
            pin = None
        else:
            raise CheckError(f"{path} line {number}: unparsed statement in pin {pin}: {' '.join(words)}")
    raise CheckError(f"{path}: no complete MACRO {macro}")


def describe(shape):
    layer, kind, values = shape
    return f"{layer} {kind} " + " ".join(f"{value / DATABASE_UNITS:g}" for value in values)


def compare(lef, reference):
    """Faults of the abstract against the reference, and the pins whose antenna figures differ."""
    ours = read_pins(lef)
    theirs = read_pins(reference, REFERENCE_MACRO)
    faults = []
    for pin in sorted(set(theirs) - set(ours)):
        faults.append(f"{pin}: missing from {lef}")
    for pin in sorted(set(ours) - set(theirs)):
        faults.append(f"{pin}: not in the reference {reference}")
    antenna = []
    for pin in sorted(set(ours) & set(theirs)):
        mine, wanted = ours[pin], theirs[pin]
        for key in ("direction", "use"):
            if mine[key] != wanted[key]:
                faults.append(f"{pin}: {key} {mine[key]}, reference {wanted[key]}")
        if sorted(map(sorted, mine["shapes"])) != sorted(map(sorted, wanted["shapes"])):
            extra = set().union(*mine["shapes"]) - set().union(*wanted["shapes"])
            lost = set().union(*wanted["shapes"]) - set().union(*mine["shapes"])
            detail = "; ".join([f"has {describe(shape)}" for shape in sorted(extra)[:2]] +
                               [f"reference has {describe(shape)}" for shape in sorted(lost)[:2]])
            faults.append(f"{pin}: port shapes differ ({len(mine['shapes'])} ports, reference "
                          f"{len(wanted['shapes'])}): {detail or 'shapes split over other ports'}")
        if mine["antenna"] != wanted["antenna"]:
            antenna.append(pin)
    return ours, faults, antenna


def report(lef, reference):
    pins, faults, antenna = compare(lef, reference)
    shapes = sum(len(port) for entry in pins.values() for port in entry["shapes"])
    print(f"{len(pins)} pins with {shapes} port shapes in {lef}, against {reference}")
    if antenna:
        print(f"antenna figures differ on {len(antenna)} pins, which this compare does not hold: "
              f"{' '.join(antenna[:8])}{' ...' if len(antenna) > 8 else ''}")
    for fault in faults:
        print(f"  {fault}")
    return faults


# Bad copies of the abstract, each of which must fail

def moved(text, pin):
    """The pin's rectangles moved by one Metal2 track (0.48 um) in x."""
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not block:
        raise CheckError(f"no pin {pin} to move")

    def shift(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
        return f"RECT  {x1 + 0.48:g} {y1:g} {x2 + 0.48:g} {y2:g} ;"

    changed = re.sub(r"RECT\s+([-0-9.\s]+?)\s*;", shift, block.group(0))
    return text[:block.start()] + changed + text[block.end():]


def reversed_direction(text, pin):
    pattern = rf"(  PIN {re.escape(pin)}\n    DIRECTION )(\w+)"
    match = re.search(pattern, text)
    if not match:
        raise CheckError(f"no direction of pin {pin}")
    other = "OUTPUT" if match.group(2) == "INPUT" else "INPUT"
    return text[:match.start(2)] + other + text[match.end(2):]


def bad_copies(text, pin):
    head = rf"^  PIN {re.escape(pin)}\n"
    block = head + rf".*?^  END {re.escape(pin)}\n"
    return [
        ("one pin moved by one track", moved(text, pin), pin),
        ("one pin with its direction reversed", reversed_direction(text, pin), pin),
        ("one pin left out", re.sub(block, "", text, flags=re.S | re.M), pin),
        ("a port with a statement the compare does not read",
         re.sub(rf"({head}(?:.*\n)*?    PORT\n)", r"\1      CLASS CORE ;\n", text, count=1, flags=re.M), pin),
    ]


def selftest(lef, reference, work, pin):
    os.makedirs(work, exist_ok=True)
    text = open(lef).read()
    failures = []
    cases = bad_copies(text, pin) + [("abstract missing", None, "no file")]
    for index, (name, copy, wanted) in enumerate(cases):
        path = os.path.join(work, f"bad_{index}.lef")
        if os.path.exists(path):
            os.remove(path)
        if copy is not None:
            if copy == text:
                raise CheckError(f"case '{name}' changed nothing")
            with open(path, "w") as file:
                file.write(copy)
        try:
            faults = compare(path, reference)[1]
        except CheckError as error:
            faults = [str(error)]
        named = [fault for fault in faults if wanted in fault]
        print(f"{name}: {'fails' if named else 'PASSES'}")
        for fault in (named or faults)[:2]:
            print(f"  {fault}")
        if not named:
            failures.append(name)
    return failures


def main():
    global MACRO, REFERENCE_MACRO
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the layout under test")
    parser.add_argument("--reference", required=True, help="abstract whose pins it must keep")
    parser.add_argument("--work", help="folder for the self-test's bad copies")
    parser.add_argument("--pin", default=SELFTEST_PIN, help="pin that the self-test changes")
    parser.add_argument("--selftest", action="store_true", help="compare bad copies of the abstract, which must fail")
    parser.add_argument("--macro", default="dre", help="the block's macro name (dre, dre32 or dre32_150)")
    parser.add_argument("--reference-macro", help="the reference's macro name, if not --macro")
    args = parser.parse_args()
    MACRO = args.macro
    REFERENCE_MACRO = args.reference_macro

    try:
        if args.selftest:
            if not args.work:
                raise CheckError("the self-test needs --work")
            failures = selftest(args.lef, args.reference, args.work, args.pin)
            if failures:
                print(f"\nLEF PINS SELF-TEST FAIL: passed on {', '.join(failures)}")
                return 1
            print("\nLEF PINS SELF-TEST PASS: every bad copy fails")
            return 0
        faults = report(args.lef, args.reference)
    except (CheckError, OSError, ValueError) as error:
        print(f"LEF PINS FAIL: {error}")
        return 1
    print(f"\nLEF PINS {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
