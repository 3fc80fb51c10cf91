#!/usr/bin/env python3
"""Pin order tables of the block's edges from a DEF, held against the port table of the interface document."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

COLUMNS = 16
SUPPLY = {"VDD", "VSS"}
EDGE_NAMES = {"N": "north", "S": "south", "W": "west", "E": "east"}


class CheckError(Exception):
    pass


# Interface document

def interface_ports(path):
    """Ports of the table under the Ports heading: name, direction, width and edge."""
    lines = Path(path).read_text().splitlines()
    try:
        start = next(i for i in range(len(lines) - 1) if lines[i] == "Ports" and set(lines[i + 1]) == {"-"})
    except StopIteration:
        raise CheckError(f"{path}: no Ports section") from None
    borders = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i])][:3]
    if len(borders) != 3:
        raise CheckError(f"{path}: the Ports table has no header and body")
    ports = {}
    for number in range(borders[1] + 1, borders[2]):
        fields = lines[number].split()
        if not fields:
            continue
        if len(fields) < 4 or fields[1] not in ("in", "out", "inout") or not fields[2].isdigit() \
                or fields[3] not in EDGE_NAMES:
            raise CheckError(f"{path}:{number + 1}: cannot read the port row '{lines[number]}'")
        ports[fields[0]] = (fields[1], int(fields[2]), fields[3])
    if not ports:
        raise CheckError(f"{path}: the Ports table is empty")
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def north_order(ports):
    """The tag broadcast at the west end, then one group per column bus, each bus's bits ascending."""
    order = []
    for name, (_, width, edge) in ports.items():
        if edge == "N" and name.startswith("tag_"):
            order += [(pin, "tag") for pin in bits(name, width)]
    for column in range(COLUMNS):
        for name, (_, width, edge) in ports.items():
            if edge != "N" or not name.startswith("col_"):
                continue
            if width % COLUMNS:
                raise CheckError(f"{name}: width {width} is not a whole number of bits a column")
            share = width // COLUMNS
            for bit in range(column * share, (column + 1) * share):
                order.append((name if width == 1 else f"{name}[{bit}]", str(column)))
    other = [name for name, (_, _, edge) in ports.items()
             if edge == "N" and not name.startswith(("tag_", "col_"))]
    if other:
        raise CheckError(f"north ports outside the tag broadcast and the column buses: {', '.join(other)}")
    return order


# DEF pins

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
}


def def_pins(path):
    """Die box and, for every pin, its shapes as (layer, x1, y1, x2, y2) in microns."""
    units = None
    die = None
    section = []
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                if match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line):
                    units = int(match.group(1))
                elif match := re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                    die = tuple(int(value) for value in match.groups())
                elif re.match(r"\s*PINS\s+\d+\s*;", line):
                    inside = True
            elif re.match(r"\s*END PINS", line):
                break
            else:
                section.append(line)
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA before the pins")
    if not inside:
        raise CheckError(f"{path}: no PINS section")
    pins = {}
    for statement in " ".join(section).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: cannot read the pin statement '{statement[:60]}'")
        name = match.group(1)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            layers = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layers or not place:
                raise CheckError(f"{path}: pin {name} has a port without a layer shape or a location")
            orient = ORIENT.get(place.group(3))
            if orient is None:
                raise CheckError(f"{path}: pin {name} has the orientation {place.group(3)}, which is not read")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, *corner in layers:
                x1, y1 = orient(int(corner[0]), int(corner[1]))
                x2, y2 = orient(int(corner[2]), int(corner[3]))
                shapes.append((layer, (px + min(x1, x2)) / units, (py + min(y1, y2)) / units,
                               (px + max(x1, x2)) / units, (py + max(y1, y2)) / units))
        pins[name] = shapes
    return tuple(value / units for value in die), pins


def edge_of(shape, die):
    """The die edge that a pin shape touches, or None."""
    _, x1, y1, x2, y2 = shape
    touches = [edge for edge, hit in (("W", x1 <= die[0]), ("E", x2 >= die[2]), ("S", y1 <= die[1]),
                                      ("N", y2 >= die[3])) if hit]
    return touches[0] if len(touches) == 1 else None


def centre(shape):
    _, x1, y1, x2, y2 = shape
    return (x1 + x2) / 2, (y1 + y2) / 2


# Tables

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(border)
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``"


def pitch_rows(entries):
    """Rows of pin, group, layer, position and the distance to the previous pin along the edge."""
    rows = []
    previous = None
    for name, group, layer, position in entries:
        step = "" if previous is None else f"{abs(position - previous):.3f}"
        rows.append([literal(name), group, layer, f"{position:.3f}", step])
        previous = position
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--interface", default="doc/interface.rst", help="document with the Ports table")
    parser.add_argument("--out", default="doc/pins", help="folder for the tables")
    parser.add_argument("--check-only", action="store_true", help="check and write no table")
    options = parser.parse_args()

    try:
        ports = interface_ports(options.interface)
        die, pins = def_pins(options.def_file)

        # Every port bit on its edge, and no pin that the interface lacks
        errors = []
        expected = {pin: edge for name, (_, width, edge) in ports.items() for pin in bits(name, width)}
        placed = {}
        for name in sorted(set(expected) | set(pins) - SUPPLY):
            if name not in pins:
                errors.append(f"{name}: missing")
                continue
            if name not in expected:
                errors.append(f"{name}: not a port of the interface")
                continue
            if len(pins[name]) != 1:
                errors.append(f"{name}: {len(pins[name])} shapes, one expected")
                continue
            edge = edge_of(pins[name][0], die)
            if edge != expected[name]:
                errors.append(f"{name}: on the {EDGE_NAMES.get(edge, 'no single')} edge, "
                              f"expected {EDGE_NAMES[expected[name]]}")
                continue
            placed[name] = pins[name][0]
        for net in sorted(SUPPLY):
            if net not in pins:
                errors.append(f"{net}: missing")
            for shape in pins.get(net, []):
                if edge_of(shape, die) is None:
                    errors.append(f"{net}: a tap at {centre(shape)} touches no single edge")

        # North edge in the matrix's column order, from west to east
        order = north_order(ports)
        north = sorted((name for name in placed if expected[name] == "N"), key=lambda name: centre(placed[name])[0])
        wanted = [name for name, _ in order if name in placed]
        for position, (found, want) in enumerate(zip(north, wanted)):
            if found != want:
                errors.append(f"north edge out of the column order at pin {position + 1} from the west: "
                              f"{found} where {want} belongs")
                break

        if errors:
            for error in errors:
                print(f"pin order: {error}")
            print(f"PIN ORDERS FAIL: {len(errors)} errors in {options.def_file}")
            return 1

        group_of = dict(order)
        digest = hashlib.sha256(Path(options.def_file).read_bytes()).hexdigest()[:12]
        source = f"{options.def_file} (sha256 {digest})"
        tables = {}

        entries = [(name, group_of[name], placed[name][0], centre(placed[name])[0]) for name in north]
        tables["north"] = table(["Pin", "Column", "Layer", "x (um)", "Pitch (um)"], pitch_rows(entries))

        spans = []
        for group in ["tag"] + [str(column) for column in range(COLUMNS)]:
            members = [centre(placed[name])[0] for name in north if group_of[name] == group]
            spans.append([group, str(len(members)), f"{members[0]:.3f}", f"{members[-1]:.3f}",
                          f"{(members[0] + members[-1]) / 2:.3f}"])
        tables["north_groups"] = table(["Group", "Pins", "West x (um)", "East x (um)", "Centre x (um)"], spans)

        def south_rows(names):
            chosen = sorted((name for name in placed if expected[name] == "S" and names(name)),
                            key=lambda name: centre(placed[name])[0])
            return pitch_rows([(name, "", placed[name][0], centre(placed[name])[0]) for name in chosen])

        readout = [row[:1] + row[2:] for row in south_rows(lambda name: name.startswith("ro_") or name == "clk")]
        tables["south"] = table(["Pin", "Layer", "x (um)", "Pitch (um)"], readout)
        scan = [row[:1] + row[2:] for row in south_rows(lambda name: name.startswith("scan_"))]
        tables["scan"] = table(["Pin", "Layer", "x (um)", "Pitch (um)"], scan)
        others = [name for name in placed if expected[name] == "S"
                  and not name.startswith(("ro_", "scan_")) and name != "clk"]
        if others:
            raise CheckError(f"south pins in no table: {', '.join(sorted(others))}")

        def west_group(name):
            if name.startswith("trg_"):
                return "trigger"
            if name.startswith("apb_") or name in ("pclk", "presetn"):
                return "APB"
            if name == "rst_n":
                return "core reset"
            if name in ("test_mode", "scan_en"):
                return "test"
            raise CheckError(f"west pin {name} belongs to no group")

        west = sorted((name for name in placed if expected[name] == "W"), key=lambda name: -centre(placed[name])[1])
        entries = [(name, west_group(name), placed[name][0], centre(placed[name])[1]) for name in west]
        tables["west"] = table(["Pin", "Interface", "Layer", "y (um)", "Pitch (um)"], pitch_rows(entries))

        taps = sorted(((net, shape) for net in SUPPLY for shape in pins[net]), key=lambda item: centre(item[1])[0])
        tables["supply"] = table(
            ["Net", "Layer", "Edge", "x (um)", "y (um)", "Size (um)"],
            [[net, shape[0], EDGE_NAMES[edge_of(shape, die)], f"{centre(shape)[0]:.3f}", f"{centre(shape)[1]:.3f}",
              f"{shape[3] - shape[1]:.2f} x {shape[4] - shape[2]:.2f}"] for net, shape in taps])

        print(f"pin orders: {len(north)} north, {len(readout) + len(scan)} south, {len(west)} west, "
              f"{len(taps)} supply taps; north in the column order")
        if not options.check_only:
            out = Path(options.out)
            out.mkdir(parents=True, exist_ok=True)
            for name, text in tables.items():
                (out / f"{name}.rst").write_text(
                    f".. Written by scripts/pin_orders.py (make pin-orders) from {source}. Do not edit.\n\n{text}")
            print(f"tables written to {out}: {', '.join(f'{name}.rst' for name in tables)}")
        print("PIN ORDERS PASS")
        return 0
    except (CheckError, OSError, ValueError) as error:
        print(f"PIN ORDERS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
