#!/usr/bin/env python3
"""Compare the pins and outline of the block's abstract LEF with a reference: name, direction, use, layers and
shapes. The reference is another LEF or a table that --table wrote from one."""

import argparse
import re
import sys


def read_table(text, path):
    pins = {}
    size = None
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "OUTLINE":
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "PIN":
            name, direction, use = fields[1:4]
            shapes = []
            for shape in fields[4:]:
                layer, numbers = shape.split(":")
                shapes.append((layer, tuple(float(value) for value in numbers.split(","))))
            pins[name] = (None if direction == "-" else direction, use, tuple(sorted(shapes)))
        else:
            raise SystemExit(f"PIN COMPARE FAIL: unread line in {path}: {line}")
    if not pins:
        raise SystemExit(f"PIN COMPARE FAIL: no PIN in {path}")
    return size, pins


def write_table(size, pins, source, path):
    with open(path, "w") as stream:
        stream.write(f"# Pins of the block's abstract, written by scripts/compare_pins.py --table from {source}\n")
        stream.write(f"OUTLINE {size[0]} {size[1]}\n")
        for name in sorted(pins):
            direction, use, shapes = pins[name]
            text = " ".join(f"{layer}:{','.join(str(value) for value in numbers)}" for layer, numbers in shapes)
            stream.write(f"PIN {name} {direction or '-'} {use} {text}\n")


def read_abstract(path):
    pins = {}
    size = None
    with open(path) as stream:
        text = stream.read()
    if not text.lstrip().startswith(("VERSION", "#", "BUSBITCHARS", "DIVIDERCHAR", "MACRO", "SITE")) or \
            text.startswith("# Pins of the block's abstract"):
        return read_table(text, path)
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"PIN COMPARE FAIL: no MACRO in {path}")
    body = macro.group(2)
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if match:
        size = (float(match.group(1)), float(match.group(2)))
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name = pin.group(1)
        block = pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", block)
        use = re.search(r"USE\s+(\S+)\s*;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                numbers = tuple(round(float(value), 3) for value in re.findall(r"-?\d+\.?\d*", line))
                shapes.append((layer, numbers))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL",
                      tuple(sorted(shapes)))
    if not pins:
        raise SystemExit(f"PIN COMPARE FAIL: no PIN in {path}")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate", nargs="?")
    parser.add_argument("--table", help="write the reference's pins as a table to this file, and compare nothing")
    parser.add_argument("--label", help="what the table's header names as its source")
    args = parser.parse_args()
    size_a, pins_a = read_abstract(args.reference)
    if args.table:
        write_table(size_a, pins_a, args.label or args.reference, args.table)
        print(f"pins: {len(pins_a)} written to {args.table}")
        return 0
    if not args.candidate:
        raise SystemExit("PIN COMPARE FAIL: no abstract to compare")
    size_b, pins_b = read_abstract(args.candidate)
    faults = []
    if size_a != size_b:
        faults.append(f"outline {size_a} against {size_b}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            faults.append(f"{name}: missing from {args.candidate}")
        elif name not in pins_a:
            faults.append(f"{name}: not in {args.reference}")
        elif pins_a[name] != pins_b[name]:
            faults.append(f"{name}: {pins_a[name][:2]} {len(pins_a[name][2])} shapes against "
                          f"{pins_b[name][:2]} {len(pins_b[name][2])} shapes, or shapes moved")
    print(f"pins: {len(pins_a)} in {args.reference}, {len(pins_b)} in {args.candidate}; outline {size_a}")
    for fault in faults[:20]:
        print(f"PIN COMPARE FAIL: {fault}")
    if faults:
        print(f"PIN COMPARE FAIL: {len(faults)} differences")
        return 1
    print("PIN COMPARE PASS: outline, every pin's direction, use, layers and shapes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
