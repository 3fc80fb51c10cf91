#!/usr/bin/env python3
"""Supply electromigration: every strap, rail and via current from sign-off's ir/ files against the LEF's DC limit."""

import argparse
import csv
import heapq
import math
import re
import sys
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 50.0
STRAP_LAYERS = ["Metal5", "TopMetal1", "TopMetal2"]


class CheckError(Exception):
    pass


def read_lefs(paths):
    """Layer order, DC limits (mA/um, or mA a cut), fixed vias' cuts and pads, and macro sizes."""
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
            boxes, layer = {}, None
            for line in body.splitlines():
                if found := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
                    layer = found.group(1)
                elif (found := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)) and layer:
                    boxes.setdefault(layer, []).append([float(value) for value in found.groups()])
            vias[name] = shapes_of_via(boxes)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return order, limits, vias, sizes


def shapes_of_via(boxes):
    """Each layer of a via as (cut count, half width, half height, area): the count is of rectangles, the box spans
    them all. On a cut layer the area is the cuts' own."""
    shapes = {}
    for layer, rects in boxes.items():
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rects)
        shapes[layer] = (len(rects), max(max(abs(box[0]), abs(box[2])) for box in rects),
                         max(max(abs(box[1]), abs(box[3])) for box in rects), area)
    return shapes


def read_def(path, nets, lef_vias, sizes, cut_layers):
    """Supply wires as rectangles with their widths, vias as cut arrays and metal pads, and macro boxes."""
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
            enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
            if not size:
                raise CheckError(f"{path}: via {name.group(1)} has no CUTSIZE")
            cut_x, cut_y = float(size.group(1)) / units, float(size.group(2)) / units
            gap_x, gap_y = (float(spacing.group(1)) / units, float(spacing.group(2)) / units) if spacing else (0.0, 0.0)
            half_x = (columns * cut_x + (columns - 1) * gap_x) / 2
            half_y = (rows * cut_y + (rows - 1) * gap_y) / 2
            bottom, cut, top = layers.groups()
            shapes = {cut: (rows * columns, half_x, half_y, rows * columns * cut_x * cut_y)}
            if enclosure:
                extra = [float(value) / units for value in enclosure.groups()]
                shapes[bottom] = (1, half_x + extra[0], half_y + extra[1], 0.0)
                shapes[top] = (1, half_x + extra[2], half_y + extra[3], 0.0)
            generated[name.group(1)] = shapes
        elif name:
            boxes = {}
            for layer, *box in re.findall(r"\bRECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry):
                boxes.setdefault(layer, []).append([float(value) / units for value in box])
            generated[name.group(1)] = shapes_of_via(boxes)

    wires, pads, points = {}, {}, {}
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
                shapes = generated.get(name_of_via) or lef_vias.get(name_of_via)
                if not shapes:
                    raise CheckError(f"{path}: via {name_of_via} is defined nowhere")
                x, y = track[-1]
                for layer_of_via, (count, half_x, half_y, area) in shapes.items():
                    box = (x - half_x, y - half_y, x + half_x, y + half_y)
                    if layer_of_via in cut_layers:
                        points.setdefault(layer_of_via, []).append((box, count, area))
                    else:
                        pads.setdefault(layer_of_via, []).append(box)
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
    return wires, pads, points, macros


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
    for item, (box, _, _) in enumerate(vias):
        for other in nearby(table, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)):
            if other > item and box_gap(box, vias[other][0]) <= gap:
                parent[root(other)] = root(item)
    arrays = {}
    for item, (box, count, area) in enumerate(vias):
        joined = arrays.get(root(item))
        if joined:
            box = (min(box[0], joined[0][0]), min(box[1], joined[0][1]), max(box[2], joined[0][2]), max(box[3], joined[0][3]))
            count += joined[1]
            area += joined[2]
        arrays[root(item)] = (box, count, area)
    return list(arrays.values())


def box_gap(first, second):
    return math.hypot(max(first[0] - second[2], 0.0, second[0] - first[2]), max(first[1] - second[3], 0.0, second[1] - first[3]))


def box_distance(point, box):
    return math.hypot(max(box[0] - point[0], 0.0, point[0] - box[2]), max(box[1] - point[1], 0.0, point[1] - box[3]))


def inside(point, box, slack=0.005):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


class Tally:
    """Judged items of one net: counts by kind, the worst few of each layer and every item over the share."""

    def __init__(self, share, keep):
        self.share, self.keep = share, keep
        self.counts = {"strap": 0, "rail": 0, "landing": 0, "via": 0}
        self.left_out = {"macro": 0, "pin": 0}
        self.by_layer = {}
        self.over = []
        self.per_area = None

    def add(self, kind, layer, share, amperes, where, place):
        self.counts[kind] += 1
        item = (share, amperes, kind, layer, where, place)
        heap = self.by_layer.setdefault(layer, [])
        if len(heap) < self.keep:
            heapq.heappush(heap, item)
        elif share > heap[0][0]:
            heapq.heapreplace(heap, item)
        if share > self.share:
            self.over.append(item)

    def worst(self, count=None):
        return sorted((item for heap in self.by_layer.values() for item in heap), reverse=True)[:count]

    def judged(self):
        return sum(self.counts.values())


def judge(ir, layout, lefs, nets, strap_layers=STRAP_LAYERS, share=0.7 * 0.6, keep=5):
    """Reads the LEFs, the layout and each net's current file and judges every supply segment and via."""
    order, limits, lef_vias, sizes = read_lefs(lefs)
    cut_layers = {name for name, kind in order if kind == "CUT"}
    routing_layers = {name for name, kind in order if kind == "ROUTING"}
    cut_between = {}
    for position in range(1, len(order) - 1):
        if order[position][1] == "CUT" and order[position - 1][1] == order[position + 1][1] == "ROUTING":
            cut_between[(order[position - 1][0], order[position + 1][0])] = order[position][0]
    wires, pads, points, macros = read_def(layout, set(nets), lef_vias, sizes, cut_layers)
    wire_index = {layer: index(items, lambda item: item[0]) for layer, items in wires.items()}
    pad_index = {layer: index(items, lambda item: item) for layer, items in pads.items()}
    points = {layer: join_arrays(items) for layer, items in points.items()}
    via_index = {layer: index(items, lambda item: item[0]) for layer, items in points.items()}
    macro_index = index(macros, lambda box: box)

    tallies = {}
    for net in nets:
        tally = tallies[net] = Tally(share, keep)
        path = Path(ir) / f"{net}.current.csv"
        if not path.exists():
            raise CheckError(f"no file {path}")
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
                if bottom == top:
                    if bottom not in routing_layers:
                        raise CheckError(f"{path}:{number}: {bottom} is no routing layer of the LEF")
                    if bottom not in limits:
                        raise CheckError(f"{path}:{number}: layer {bottom} has no DCCURRENTDENSITY")
                    kind = "strap" if bottom in strap_layers else "rail"
                    widths = [width for box, width in wire_index.get(bottom, {}).get(bucket, [])
                              if inside(first, box) and inside(second, box)]
                    if not widths and kind == "rail":
                        # Within a via stack the segment runs in the via's own metal, as wide as the pad across it
                        across = 1 if abs(second[0] - first[0]) >= abs(second[1] - first[1]) else 0
                        widths = [box[2 + across] - box[across] for box in pad_index.get(bottom, {}).get(bucket, [])
                                  if inside(first, box) and inside(second, box)]
                        kind = "landing"
                    if not widths:
                        if any(inside(first, box) for box in macro_index.get(bucket, [])):
                            tally.left_out["macro"] += 1
                            continue
                        # Steps from a rail to a cell's supply pin, and within the pin, carry the cell's own current
                        ends = [any(inside(point, box, 1.5) for box, _ in nearby(wire_index.get(bottom, {}), point))
                                for point in (first, second)]
                        if any(ends):
                            tally.left_out["pin"] += 1
                            continue
                        raise CheckError(f"{path}:{number}: no {bottom} wire of {net} in the DEF under {row[:6]}")
                    width = min(widths)
                    where = f"{bottom} {width:g} um at ({first[0]:g}, {first[1]:g})-({second[0]:g}, {second[1]:g})"
                    tally.add(kind, bottom, amperes * 1e3 / (width * limits[bottom]), amperes, where, first)
                    continue
                cut = cut_between.get((bottom, top)) or cut_between.get((top, bottom))
                if cut is None or cut not in limits:
                    raise CheckError(f"{path}:{number}: no cut layer with a DCCURRENTDENSITY between {bottom} and {top}")
                # A via array is one box; every step of the grid through it adds to its current
                near = []
                for point in (second, first):
                    near += [(box_distance(point, box), box, count, area)
                             for box, count, area in nearby(via_index.get(cut, {}), point)]
                # The analysis can put an array's node up to the width of its metal away from the cuts
                near = [item for item in near if item[0] <= 3.0]
                if not near:
                    if any(inside(first, box) for box in macro_index.get(bucket, [])):
                        tally.left_out["macro"] += 1
                        continue
                    raise CheckError(f"{path}:{number}: no {cut} via of {net} in the DEF near {row[:6]}")
                _, box, cuts, area = min(near)
                key = (cut, box)
                via_current[key] = (cuts, area, via_current.get(key, (0, 0.0, 0.0))[2] + amperes)
        for (cut, box), (cuts, area, amperes) in via_current.items():
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            where = f"{cut} {cuts} cuts at ({centre[0]:g}, {centre[1]:g})"
            tally.add("via", cut, amperes * 1e3 / (cuts * limits[cut]), amperes, where, centre)
            # The LEF standard's reading of a cut layer's density, per square micron of cut; reported, not judged
            per_area = (amperes * 1e3 / (area * limits[cut]), amperes, "via", cut,
                        f"{where}, {area:.4g} um2 of cut", centre)
            if tally.per_area is None or per_area > tally.per_area:
                tally.per_area = per_area
        if not tally.judged():
            raise CheckError(f"{path}: no segment or via judged")
    return tallies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/rdo/ir", help="sign-off's ir folder")
    parser.add_argument("--def", dest="layout", required=True, help="the layout DEF that sign-off read")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then macro LEFs")
    parser.add_argument("--net", action="append", default=None, help="supply nets; default VDD and VSS")
    parser.add_argument("--strap-layers", nargs="+", default=STRAP_LAYERS,
                        help="routing layers of the straps; segments on other layers are rails or via landings")
    parser.add_argument("--share", type=float, default=0.7 * 0.6, help="allowed share of the LEF limit")
    parser.add_argument("--worst", type=int, default=5, help="worst items printed for each net")
    options = parser.parse_args()
    nets = options.net or ["VDD", "VSS"]
    try:
        tallies = judge(options.ir, options.layout, options.lef, nets, options.strap_layers, options.share,
                        max(options.worst, 1))
    except (CheckError, OSError, StopIteration, AttributeError) as error:
        print(f"EM CHECK FAIL: {error}")
        return 1

    failed = 0
    for net in nets:
        tally = tallies[net]
        for share, amperes, _, _, where, _ in sorted(tally.over, reverse=True):
            failed += 1
            if failed <= 20:
                print(f"EM FAIL: {net} {where}: {amperes * 1e3:.4g} mA is {share:.3f} of the limit, over {options.share:.2f}")
    for net in nets:
        tally = tallies[net]
        counts = tally.counts
        print(f"{net}: {tally.judged()} judged ({counts['strap']} strap segments, {counts['rail']} rail segments, "
              f"{counts['landing']} segments in via metal, {counts['via']} via arrays); left out "
              f"{tally.left_out['macro']} on macro pins and {tally.left_out['pin']} steps at cell pins; worst:")
        for share, amperes, _, _, where, _ in tally.worst(options.worst):
            print(f"  {share:.3f} of the limit, {amperes * 1e3:.4g} mA, {where}")
        print("  worst of each layer:")
        for share, amperes, kind, layer, where, _ in sorted((max(heap) for heap in tally.by_layer.values()), reverse=True):
            print(f"    {layer:<10} {kind:<8} {share:.3f} of the limit, {amperes * 1e3:.4g} mA, {where}")
        if tally.per_area:
            share, amperes, _, _, where, _ = tally.per_area
            print(f"  worst via with the limit per um2 of cut (not judged): {share:.3f} of the limit, "
                  f"{amperes * 1e3:.4g} mA, {where}")
    if failed:
        print(f"EM CHECK FAIL: {failed} segments or vias over {options.share:.2f} of the LEF limit")
        return 1
    print(f"EM CHECK PASS: every supply segment and via within {options.share:.2f} of the LEF limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
