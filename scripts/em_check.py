#!/usr/bin/env python3
"""Supply electromigration: every strap and via current from sign-off's ir/ files against the LEF's DC limit."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 50.0


class CheckError(Exception):
    pass


def read_lefs(paths):
    """Layer order, DC limits (mA/um or mA a cut), fixed vias' cut counts and macro sizes."""
    order, limits, vias, sizes = [], {}, {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            if kind and kind.group(1) in ("ROUTING", "CUT"):
                order.append((name, kind.group(1)))
                limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
                if limit:
                    limits[name] = float(limit.group(1))
        # The kit's technology LEF writes some fixed vias as "Via"
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            name, body = match.groups()
            cuts, boxes, layer = {}, {}, None
            for line in body.splitlines():
                if found := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
                    layer = found.group(1)
                elif (found := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)) and layer:
                    cuts[layer] = cuts.get(layer, 0) + 1
                    box = [float(value) for value in found.groups()]
                    boxes.setdefault(layer, []).append(box)
            vias[name] = {layer: (count, max(max(abs(box[0]), abs(box[2])) for box in boxes[layer]),
                                  max(max(abs(box[1]), abs(box[3])) for box in boxes[layer]))
                          for layer, count in cuts.items()}
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return order, limits, vias, sizes


def read_def(path, nets, lef_vias, sizes):
    """Supply wires as rectangles and vias as points with their cut layer and count, and macro boxes."""
    text = Path(path).read_text()
    units = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    generated = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if name and layers:
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", entry)
            spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", entry)
            if not size:
                raise CheckError(f"{path}: via {name.group(1)} has no CUTSIZE")
            cut_x, cut_y = float(size.group(1)) / units, float(size.group(2)) / units
            gap_x, gap_y = (float(spacing.group(1)) / units, float(spacing.group(2)) / units) if spacing else (0.0, 0.0)
            generated[name.group(1)] = {layers.group(2): (rows * columns, (columns * cut_x + (columns - 1) * gap_x) / 2,
                                                          (rows * cut_y + (rows - 1) * gap_y) / 2)}
        elif name:
            cuts = {}
            for layer, *box in re.findall(r"\bRECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry):
                count, half_x, half_y = cuts.get(layer, (0, 0.0, 0.0))
                box = [float(value) / units for value in box]
                cuts[layer] = (count + 1, max(half_x, abs(box[0]), abs(box[2])), max(half_y, abs(box[1]), abs(box[3])))
            generated[name.group(1)] = cuts

    wires, points = {}, {}
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no SPECIALNETS")
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in nets:
            continue
        for part in re.split(r"\+\s*ROUTED|\bNEW\b|\+\s*FIXED|\+\s*COVER", entry)[1:]:
            head = re.match(r"\s*(\S+)\s+(\d+)", part)
            if not head:
                continue
            layer, width = head.group(1), float(head.group(2)) / units
            coordinates = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
            via = re.search(r"\)\s*([A-Za-z_]\S*)\s*$", part.strip())
            last = None
            track = []
            for x, y in coordinates:
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                last = (x, y)
                track.append(last)
            for start, end in zip(track, track[1:]):
                half = width / 2
                box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                       max(start[0], end[0]) + half, max(start[1], end[1]) + half)
                wires.setdefault(layer, []).append((box, width))
            if via and track:
                name_of_via = via.group(1)
                cuts = generated.get(name_of_via) or lef_vias.get(name_of_via)
                if not cuts:
                    raise CheckError(f"{path}: via {name_of_via} is defined nowhere")
                for cut, (count, half_x, half_y) in cuts.items():
                    x, y = track[-1]
                    points.setdefault(cut, []).append(((x - half_x, y - half_y, x + half_x, y + half_y), count))
    macros = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        found = re.search(r"-\s+\S+\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\w+)", entry, re.S)
        if found and found.group(1) in sizes:
            width, height = sizes[found.group(1)]
            if found.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(found.group(2)) / units, float(found.group(3)) / units
            macros.append((x, y, x + width, y + height))
    return wires, points, macros


def index(items, key):
    table = {}
    for item in items:
        x0, y0, x1, y1 = key(item)
        for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                table.setdefault((i, j), []).append(item)
    return table


def nearby(table, point):
    i, j = int(point[0] // BUCKET), int(point[1] // BUCKET)
    return [item for di in (-1, 0, 1) for dj in (-1, 0, 1) for item in table.get((i + di, j + dj), [])]


def join_arrays(vias, gap=1.5):
    """Vias of one cut layer whose boxes lie within gap of each other, as one array: the analysis puts an array's
    current through a few of its cuts, while the metal on both sides spreads it over all of them."""
    parent = list(range(len(vias)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    table = index(range(len(vias)), lambda item: vias[item][0])
    for item, (box, _) in enumerate(vias):
        for other in nearby(table, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)):
            if other > item and box_gap(box, vias[other][0]) <= gap:
                parent[root(other)] = root(item)
    arrays = {}
    for item, (box, count) in enumerate(vias):
        joined = arrays.get(root(item))
        if joined:
            box = (min(box[0], joined[0][0]), min(box[1], joined[0][1]), max(box[2], joined[0][2]), max(box[3], joined[0][3]))
            count += joined[1]
        arrays[root(item)] = (box, count)
    return list(arrays.values())


def box_gap(first, second):
    return math.hypot(max(first[0] - second[2], 0.0, second[0] - first[2]), max(first[1] - second[3], 0.0, second[1] - first[3]))


def box_distance(point, box):
    return math.hypot(max(box[0] - point[0], 0.0, point[0] - box[2]), max(box[1] - point[1], 0.0, point[1] - box[3]))


def inside(point, box, slack=0.005):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/rdo/ir", help="sign-off's ir folder")
    parser.add_argument("--def", dest="layout", required=True, help="the layout DEF that sign-off read")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then macro LEFs")
    parser.add_argument("--net", action="append", default=None, help="supply nets; default VDD and VSS")
    parser.add_argument("--strap-layers", nargs="+", default=["Metal5", "TopMetal1", "TopMetal2"],
                        help="routing layers of the straps; segments on other layers are rails or via landings")
    parser.add_argument("--share", type=float, default=0.7 * 0.6, help="allowed share of the LEF limit")
    parser.add_argument("--worst", type=int, default=5, help="worst items printed for each net")
    options = parser.parse_args()
    nets = options.net or ["VDD", "VSS"]
    failed = 0
    try:
        order, limits, lef_vias, sizes = read_lefs(options.lef)
        cut_between = {}
        for position in range(1, len(order) - 1):
            if order[position][1] == "CUT" and order[position - 1][1] == order[position + 1][1] == "ROUTING":
                cut_between[(order[position - 1][0], order[position + 1][0])] = order[position][0]
        wires, points, macros = read_def(options.layout, set(nets), lef_vias, sizes)
        wire_index = {layer: index(items, lambda item: item[0]) for layer, items in wires.items()}
        points = {layer: join_arrays(items) for layer, items in points.items()}
        via_index = {layer: index(items, lambda item: item[0]) for layer, items in points.items()}
        macro_index = index(macros, lambda box: box)

        for net in nets:
            path = Path(options.ir) / f"{net}.current.csv"
            if not path.exists():
                raise CheckError(f"no file {path}")
            worst, judged, skipped, pins, rails = [], 0, 0, 0, 0
            via_current = {}
            with open(path, newline="") as stream:
                reader = csv.reader(stream)
                header = [column.strip() for column in next(reader, [])]
                if header != COLUMNS:
                    raise CheckError(f"{path}: columns {header}, expected {COLUMNS}")
                for number, row in enumerate(reader, 2):
                    if len(row) != 7:
                        raise CheckError(f"{path}:{number}: cannot read {row}")
                    try:
                        first = (float(row[1]), float(row[2]))
                        second = (float(row[4]), float(row[5]))
                        amperes = abs(float(row[6]))
                    except ValueError:
                        raise CheckError(f"{path}:{number}: cannot read {row}") from None
                    if not all(math.isfinite(value) for value in (*first, *second, amperes)):
                        raise CheckError(f"{path}:{number}: value out of range in {row}")
                    bottom, top = row[0].strip(), row[3].strip()
                    bucket = (int(first[0] // BUCKET), int(first[1] // BUCKET))
                    if bottom == top and bottom not in options.strap_layers:
                        rails += 1
                        continue
                    if bottom == top:
                        if bottom not in limits:
                            raise CheckError(f"{path}:{number}: layer {bottom} has no DCCURRENTDENSITY")
                        shapes = [width for box, width in wire_index.get(bottom, {}).get(bucket, [])
                                  if inside(first, box) and inside(second, box)]
                        if not shapes:
                            if any(inside(first, box) for box in macro_index.get(bucket, [])):
                                skipped += 1
                                continue
                            # Steps from a rail to a cell's supply pin, and within the pin, carry the cell's own current
                            ends = [any(inside(point, box, 1.5) for box, _ in nearby(wire_index.get(bottom, {}), point))
                                    for point in (first, second)]
                            if any(ends):
                                pins += 1
                                continue
                            raise CheckError(f"{path}:{number}: no {bottom} wire of {net} in the DEF under {row[:6]}")
                        capacity = min(shapes) * limits[bottom]
                        where = f"{bottom} {min(shapes):g} um at ({first[0]:g}, {first[1]:g})-({second[0]:g}, {second[1]:g})"
                    else:
                        cut = cut_between.get((bottom, top)) or cut_between.get((top, bottom))
                        if cut is None or cut not in limits:
                            raise CheckError(f"{path}:{number}: no cut layer with a DCCURRENTDENSITY between {bottom} and {top}")
                        # A via array is one box; every step of the grid through it adds to its current
                        near = []
                        for point in (second, first):
                            near += [(box_distance(point, box), box, count) for box, count in nearby(via_index.get(cut, {}), point)]
                        # The analysis can put an array's node up to the width of its metal away from the cuts
                        near = [item for item in near if item[0] <= 3.0]
                        if not near:
                            if any(inside(first, box) for box in macro_index.get(bucket, [])):
                                skipped += 1
                                continue
                            raise CheckError(f"{path}:{number}: no {cut} via of {net} in the DEF near {row[:6]}")
                        _, box, cuts = min(near)
                        via_current[(cut, box)] = via_current.get((cut, box), (cuts, 0.0))[0], \
                            via_current.get((cut, box), (cuts, 0.0))[1] + amperes
                        continue
                    judged += 1
                    share = amperes * 1e3 / capacity
                    worst.append((share, where, amperes))
                    if share > options.share:
                        failed += 1
                        if failed <= 20:
                            print(f"EM FAIL: {net} {where}: {amperes * 1e3:.4g} mA is {share:.3f} of the limit, over {options.share:.2f}")
            for (cut, box), (cuts, amperes) in via_current.items():
                judged += 1
                share = amperes * 1e3 / (cuts * limits[cut])
                where = f"{cut} {cuts} cuts at ({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g})"
                worst.append((share, where, amperes))
                if share > options.share:
                    failed += 1
                    if failed <= 20:
                        print(f"EM FAIL: {net} {where}: {amperes * 1e3:.4g} mA is {share:.3f} of the limit, over {options.share:.2f}")
            if not judged:
                raise CheckError(f"{path}: no segment or via judged")
            worst.sort(reverse=True)
            print(f"{net}: {judged} strap segments and vias judged; left out {skipped} on macro pins, {pins} steps at cell pins"
                  f" and {rails} segments of rails and via landings; worst:")
            for share, where, amperes in worst[:options.worst]:
                print(f"  {share:.3f} of the limit, {amperes * 1e3:.4g} mA, {where}")
    except (CheckError, OSError, StopIteration, AttributeError) as error:
        print(f"EM CHECK FAIL: {error}")
        return 1
    if failed:
        print(f"EM CHECK FAIL: {failed} segments or vias over {options.share:.2f} of the LEF limit")
        return 1
    print(f"EM CHECK PASS: every supply segment and via within {options.share:.2f} of the LEF limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
