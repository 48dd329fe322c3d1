#!/usr/bin/env python3
"""Compares the SIZE, SYMMETRY and PIN statements of two block abstracts.

    scripts/lef_dropin.py REFERENCE.lef CANDIDATE.lef

Each pin is compared by name, with its direction, use and the set of its shapes by layer, so that the order of pins
and rectangles in the files does not count. Exits 1 on any difference, or when either file has no macro, size or pin.
"""
import re
import sys


def read(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"lef drop-in FAILED: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.M)
    symmetry = re.search(r"^\s*SYMMETRY (.*?) ;", body, re.M)
    if not size:
        sys.exit(f"lef drop-in FAILED: no SIZE in {path}")
    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        shapes = set()
        layer = None
        for line in block.splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.add((layer, tuple(round(float(value), 4) for value in fields[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, frozenset(shapes))
    if not pins:
        sys.exit(f"lef drop-in FAILED: no PIN in {path}")
    return macro.group(1), size.group(1), symmetry.group(1) if symmetry else None, pins


reference, candidate = sys.argv[1], sys.argv[2]
name_a, size_a, symmetry_a, pins_a = read(reference)
name_b, size_b, symmetry_b, pins_b = read(candidate)
differences = []
if name_a != name_b:
    differences.append(f"MACRO {name_a} against {name_b}")
if size_a != size_b:
    differences.append(f"SIZE {size_a} against {size_b}")
if symmetry_a != symmetry_b:
    differences.append(f"SYMMETRY {symmetry_a} against {symmetry_b}")
for pin in sorted(set(pins_a) | set(pins_b)):
    if pin not in pins_b:
        differences.append(f"PIN {pin} only in {reference}")
    elif pin not in pins_a:
        differences.append(f"PIN {pin} only in {candidate}")
    elif pins_a[pin] != pins_b[pin]:
        direction_a, use_a, shapes_a = pins_a[pin]
        direction_b, use_b, shapes_b = pins_b[pin]
        detail = []
        if (direction_a, use_a) != (direction_b, use_b):
            detail.append(f"{direction_a} {use_a} against {direction_b} {use_b}")
        if shapes_a != shapes_b:
            detail.append(f"{len(shapes_a - shapes_b)} shapes only in the first, {len(shapes_b - shapes_a)} only in the second")
        differences.append(f"PIN {pin}: " + ", ".join(detail))
for line in differences[:20]:
    print(f"  {line}")
if differences:
    sys.exit(f"lef drop-in FAILED: {len(differences)} differences between {reference} and {candidate}")
shapes = sum(len(pin[2]) for pin in pins_a.values())
print(f"lef drop-in PASS: {candidate} matches {reference} in SIZE {size_a}, SYMMETRY {symmetry_a} and {len(pins_a)} pins "
      f"({shapes} shapes)")
