#!/usr/bin/env python3
# =============================================================================
# compare_lef.py : outline and pins of two abstracts
# =============================================================================

"""Compares one MACRO of a candidate abstract with the same MACRO of a
reference abstract: outline, class, pin names, the layer and place of every
pin shape, and each pin's direction and use. Obstructions are not compared,
since they follow the routing and carry no pin."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = set()


class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = None
        self.origin = (Decimal(0), Decimal(0))
        self.size = None
        self.pins = {}


# =============================================================================
# Reading
# =============================================================================

class Tokens:
    def __init__(self, path):
        try:
            with open(path) as lef:
                content = lef.read()
        except OSError as error:
            raise LefError(f"{path}: {error.strerror}")
        except UnicodeDecodeError:
            raise LefError(f"{path}: not a text file")
        self.path = path
        self.items = []
        for line_number, line in enumerate(content.splitlines(), start=1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|[^\s;]+|;', line):
                self.items.append((token, line_number))
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise LefError(f"{self.path}: unexpected end of file")
        token = self.items[self.position]
        self.position += 1
        return token

    def statement(self, first):
        # The rest of a statement up to its semicolon
        words = [first]
        while True:
            token, _ = self.next()
            if token == ";":
                return words
            words.append(token)

    def fail(self, line, message):
        raise LefError(f"{self.path}:{line}: {message}")


def number(tokens, line, text):
    try:
        return Decimal(text)
    except InvalidOperation:
        tokens.fail(line, f"'{text}' is not a number")


def coordinates(tokens, line, words):
    return tuple(number(tokens, line, word) for word in words)


def read_shape(tokens, line, words, layer):
    kind = words[0]
    mask = None
    rest = words[1:]
    if rest[:1] == ["MASK"]:
        if len(rest) < 2:
            tokens.fail(line, f"{kind} with MASK and no number")
        mask = rest[1]
        rest = rest[2:]
    if kind == "VIA":
        if len(rest) != 3:
            tokens.fail(line, "VIA needs a point and a via name")
        return ("VIA", mask, rest[2], coordinates(tokens, line, rest[:2]))
    if layer is None:
        tokens.fail(line, f"{kind} before any LAYER")
    if rest[:1] == ["ITERATE"]:
        tokens.fail(line, f"{kind} ITERATE is not read")
    points = coordinates(tokens, line, rest)
    if kind == "RECT":
        if len(points) != 4:
            tokens.fail(line, "RECT needs four coordinates")
        x1, y1, x2, y2 = points
        points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    elif len(points) < 6 or len(points) % 2:
        tokens.fail(line, f"{kind} needs three or more points")
    return (layer, mask, kind, points)


def read_port(tokens, pin):
    layer = None
    while True:
        token, line = tokens.next()
        if token == "END":
            return
        words = tokens.statement(token)
        if token == "LAYER":
            if len(words) < 2:
                tokens.fail(line, "LAYER without a name")
            layer = words[1]
        elif token in ("RECT", "POLYGON", "VIA"):
            pin.shapes.add(read_shape(tokens, line, words, layer))
        elif token == "PATH":
            tokens.fail(line, f"PATH in pin {pin.name} is not read")


def read_pin(tokens, name, start):
    pin = Pin(name)
    while True:
        token, line = tokens.next()
        if token == "END":
            end, end_line = tokens.next()
            if end != name:
                tokens.fail(end_line, f"END {end} closes pin {name}")
            break
        if token == "PORT":
            read_port(tokens, pin)
            continue
        words = tokens.statement(token)
        if token == "DIRECTION":
            pin.direction = " ".join(words[1:])
        elif token == "USE":
            pin.use = " ".join(words[1:])
    if not pin.shapes:
        tokens.fail(start, f"pin {name} has no shape")

    # LEF takes a pin without USE as a signal
    pin.use = pin.use or "SIGNAL"
    return pin


def skip_block(tokens):
    while True:
        token, _ = tokens.next()
        if token == "END":
            return
        tokens.statement(token)


def read_macro(tokens, name):
    macro = Macro(name)
    while True:
        token, line = tokens.next()
        if token == "END":
            end, end_line = tokens.next()
            if end != name:
                tokens.fail(end_line, f"END {end} closes macro {name}")
            return macro
        if token == "PIN":
            pin_name, _ = tokens.next()
            if pin_name in macro.pins:
                tokens.fail(line, f"pin {pin_name} given twice")
            macro.pins[pin_name] = read_pin(tokens, pin_name, line)
            continue
        if token == "OBS":
            skip_block(tokens)
            continue
        words = tokens.statement(token)
        if token == "CLASS":
            macro.macro_class = " ".join(words[1:])
        elif token == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                tokens.fail(line, "SIZE is not 'SIZE width BY height'")
            macro.size = coordinates(tokens, line, [words[1], words[3]])
        elif token == "ORIGIN":
            if len(words) != 3:
                tokens.fail(line, "ORIGIN needs two coordinates")
            macro.origin = coordinates(tokens, line, words[1:])


def read_lef(path, name):
    tokens = Tokens(path)
    found = None
    while tokens.position < len(tokens.items):
        token, line = tokens.next()
        if token != "MACRO":
            continue
        macro_name, _ = tokens.next()
        if macro_name != name:
            continue
        if found is not None:
            tokens.fail(line, f"macro {name} given twice")
        found = read_macro(tokens, name)
    if found is None:
        raise LefError(f"{path}: no MACRO {name}")
    if found.size is None:
        raise LefError(f"{path}: MACRO {name} has no SIZE")
    if not found.pins:
        raise LefError(f"{path}: MACRO {name} has no PIN")
    return found


# =============================================================================
# Comparison
# =============================================================================

def text(values):
    return " ".join(str(value) for value in values)


def shape_text(shape):
    if shape[0] == "VIA":
        _, mask, via, point = shape
        return f"VIA {via} at {text(point)}" + (f" MASK {mask}" if mask else "")
    layer, mask, kind, points = shape
    return f"{layer} {kind} {text(points)}" + (f" MASK {mask}" if mask else "")


def outline(macro):
    return f"{macro.size[0]} x {macro.size[1]}"


def compare(reference, candidate):
    findings = []
    rows = []

    # Outline and class
    same = reference.size == candidate.size and reference.origin == candidate.origin
    rows.append(("outline", outline(reference), outline(candidate), 0 if same else 1))
    if not same:
        findings.append(f"outline {outline(reference)} origin {text(reference.origin)} against "
                        f"{outline(candidate)} origin {text(candidate.origin)}")
    same = reference.macro_class == candidate.macro_class
    rows.append(("class", reference.macro_class, candidate.macro_class, 0 if same else 1))
    if not same:
        findings.append(f"class {reference.macro_class} against {candidate.macro_class}")

    # Pin names
    missing = sorted(set(reference.pins) - set(candidate.pins))
    added = sorted(set(candidate.pins) - set(reference.pins))
    rows.append(("pins", len(reference.pins), len(candidate.pins), len(missing) + len(added)))
    for name in missing:
        findings.append(f"missing pin {name}")
    for name in added:
        findings.append(f"added pin {name}")

    # Shapes, direction and use of the pins in both
    common = sorted(set(reference.pins) & set(candidate.pins))
    moved = 0
    changed = 0
    reference_shapes = 0
    candidate_shapes = 0
    for name in common:
        old = reference.pins[name]
        new = candidate.pins[name]
        reference_shapes += len(old.shapes)
        candidate_shapes += len(new.shapes)
        if old.shapes != new.shapes:
            moved += 1
            for shape in sorted(old.shapes - new.shapes, key=shape_text):
                findings.append(f"moved pin {name}: reference {shape_text(shape)}")
            for shape in sorted(new.shapes - old.shapes, key=shape_text):
                findings.append(f"moved pin {name}: candidate {shape_text(shape)}")
        if (old.direction, old.use) != (new.direction, new.use):
            changed += 1
            findings.append(f"pin {name}: DIRECTION {old.direction} USE {old.use} against "
                            f"DIRECTION {new.direction} USE {new.use}")
    rows.append(("pin shapes", reference_shapes, candidate_shapes, moved))
    rows.append(("direction and use", len(common), len(common), changed))

    summary = []
    if rows[0][3]:
        summary.append("outline")
    if rows[1][3]:
        summary.append("class")
    for count, label in ((len(missing), "missing"), (len(added), "added"), (moved, "moved"),
                         (changed, "with other direction or use")):
        if count:
            summary.append(f"{count} pin{'s' if count > 1 else ''} {label}")
    return rows, findings, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the released block")
    parser.add_argument("--candidate", required=True, help="abstract to check against it")
    parser.add_argument("--macro", required=True, help="MACRO name")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference, args.macro)
        candidate = read_lef(args.candidate, args.macro)
    except LefError as error:
        print(f"ERROR {error}")
        print(f"LEF DIFFER {args.macro}: not compared, an input could not be read")
        return 2

    rows, findings, summary = compare(reference, candidate)

    # Report
    print(f"reference  {args.reference}")
    print(f"candidate  {args.candidate}")
    print()
    print(f"{'compared':<20} {'reference':>16} {'candidate':>16} {'differ':>7}")
    for label, old, new, differ in rows:
        print(f"{label:<20} {str(old):>16} {str(new):>16} {differ:>7}")
    print("obstructions not compared")
    print()
    for finding in findings:
        print(finding)

    if summary:
        print(f"LEF DIFFER {args.macro}: {', '.join(summary)}")
        return 1
    print(f"LEF MATCH {args.macro}: {len(reference.pins)} pins, outline {outline(reference)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
