#!/usr/bin/env python3
"""IR drop and supply electromigration report of one sign-off run, from its ir/, power/ and layout/ folders."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import em_check  # noqa: E402

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LOG_FIELDS = {"supply": "Supply voltage", "worst": "Worstcase IR drop", "average": "Average IR drop"}


class ReportError(Exception):
    pass


def read_power(folder):
    path = folder / "power" / "instances.tsv"
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, [])
        if header != POWER_COLUMNS:
            raise ReportError(f"{path}: columns {header}, expected {POWER_COLUMNS}")
        total, count = 0.0, 0
        for number, row in enumerate(reader, 2):
            try:
                total += float(row[5])
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: cannot read {row}") from None
            count += 1
    if not count:
        raise ReportError(f"{path}: no instance")
    return total, count


def read_log(folder, net):
    path = folder / "ir" / f"{net}.log"
    text = path.read_text()
    values = {}
    for key, label in LOG_FIELDS.items():
        found = re.search(rf"^{label}\s*:\s*(\S+)\s*V\s*$", text, re.M)
        if not found:
            raise ReportError(f"{path}: no line '{label}'")
        values[key] = float(found.group(1))
    return values


def read_taps(layout, nets):
    """Block pins of the supply nets as (net, layer, box) in um."""
    text = Path(layout).read_text()
    units = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ReportError(f"{layout}: no PINS")
    taps = []
    for entry in section.group(1).split(";"):
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        if not net or net.group(1) not in nets:
            continue
        for port in re.split(r"\+\s*PORT", entry)[1:] or [entry]:
            shape = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", port)
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\w+)", port)
            if not shape or not place:
                raise ReportError(f"{layout}: cannot read the pin of {net.group(1)}: {' '.join(port.split())}")
            if place.group(3) != "N":
                raise ReportError(f"{layout}: pin of {net.group(1)} in orientation {place.group(3)}, only N is read")
            x, y = (float(value) / units for value in place.groups()[:2])
            x0, y0, x1, y1 = (float(value) / units for value in shape.groups()[1:])
            taps.append((net.group(1), shape.group(1), (x + x0, y + y0, x + x1, y + y1)))
    for net in nets:
        if not any(tap[0] == net for tap in taps):
            raise ReportError(f"{layout}: no block pin of {net}")
    return taps


def die_area(layout):
    text = Path(layout).read_text()
    units = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    found = re.search(r"^\s*DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M)
    if not found:
        raise ReportError(f"{layout}: no DIEAREA")
    return tuple(float(value) / units for value in found.groups())


def tap_currents(folder, net, taps):
    """Current into the grid at each pin: every segment with one node in the pin's shape and one outside it."""
    path = folder / "ir" / f"{net}.current.csv"
    currents = [0.0] * len(taps)
    top = max(box[3] for _, _, box in taps) + 0.01
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [column.strip() for column in next(reader, [])]
        if header != em_check.COLUMNS:
            raise ReportError(f"{path}: columns {header}, expected {em_check.COLUMNS}")
        for number, row in enumerate(reader, 2):
            try:
                nodes = [(row[0].strip(), float(row[1]), float(row[2])), (row[3].strip(), float(row[4]), float(row[5]))]
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: cannot read {row}") from None
            if nodes[0][2] > top and nodes[1][2] > top:
                continue
            for position, (_, layer, box) in enumerate(taps):
                ends = [node[0] == layer and em_check.inside(node[1:], box) for node in nodes]
                if ends[0] != ends[1]:
                    currents[position] += amperes
    return currents


def drop_map(folder, net, supply, die, pixel):
    """Worst drop of the cell supply pins in each pixel of the die, in volts; NaN where there is no pin."""
    path = folder / "ir" / f"{net}.voltage.csv"
    columns = int((die[2] - die[0]) / pixel) + 1
    rows = int((die[3] - die[1]) / pixel) + 1
    xs, ys, drops = [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [column.strip() for column in next(reader, [])]
        if header != VOLTAGE_COLUMNS:
            raise ReportError(f"{path}: columns {header}, expected {VOLTAGE_COLUMNS}")
        for number, row in enumerate(reader, 2):
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                drops.append(abs(supply - float(row[5])))
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: cannot read {row}") from None
    if not drops:
        raise ReportError(f"{path}: no pin voltage")
    column = numpy.clip(((numpy.array(xs) - die[0]) / pixel).astype(int), 0, columns - 1)
    row = numpy.clip(((numpy.array(ys) - die[1]) / pixel).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, row * columns + column, numpy.array(drops))
    flat[numpy.isinf(flat)] = numpy.nan
    return flat.reshape(rows, columns)[::-1]


# Picture: a drop map per net on one colour scale, the taps marked below, a colour bar and labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "V": "101101101101010", "D": "110101101101110", "S": "011100010001110", "M": "101111111101101",
    "%": "101001010100101", "X": "101101010101101", "-": "000000111000000", "m": "000000110111101",
}
ANCHORS = numpy.array([[48, 18, 110], [40, 90, 170], [30, 160, 150], [120, 205, 90], [250, 225, 40]], float)


def colour(values, top):
    scaled = numpy.clip(numpy.nan_to_num(values / top, nan=0.0), 0.0, 1.0) * (len(ANCHORS) - 1)
    lower = numpy.minimum(scaled.astype(int), len(ANCHORS) - 2)
    weight = (scaled - lower)[..., None]
    pixels = ANCHORS[lower] * (1 - weight) + ANCHORS[lower + 1] * weight
    pixels[numpy.isnan(values)] = (150, 150, 150)
    pixels[values > top] = (230, 30, 30)
    return pixels.astype(numpy.uint8)


def text(canvas, x, y, words, scale=3, ink=(0, 0, 0)):
    for character in words:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for position, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(position, 3)
                canvas[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = ink
        x += 4 * scale


def write_png(path, canvas):
    height, width, _ = canvas.shape
    raw = b"".join(b"\x00" + canvas[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def picture(path, maps, taps, die, pixel, top, zoom=2):
    margin, bar, label = 20, 24, 30
    maps = {net: image.repeat(zoom, 0).repeat(zoom, 1) for net, image in maps.items()}
    pixel /= zoom
    rows, columns = next(iter(maps.values())).shape
    height = margin + len(maps) * (label + rows + 12) + label + bar + margin
    canvas = numpy.full((height, columns + 2 * margin, 3), 255, numpy.uint8)
    y = margin
    for net, image in maps.items():
        text(canvas, margin, y, net)
        y += label
        canvas[y:y + rows, margin:margin + columns] = colour(image, top)
        for tap_net, _, box in taps:
            if tap_net == net:
                left = margin + int((box[0] - die[0]) / pixel)
                right = margin + int((box[2] - die[0]) / pixel) + 1
                canvas[y + rows + 2:y + rows + 10, left:right] = (0, 0, 0)
        y += rows + 12
    steps = numpy.linspace(0.0, top, columns)[None, :].repeat(bar, 0)
    canvas[y:y + bar, margin:margin + columns] = colour(steps, top)
    y += bar + 4
    text(canvas, margin, y, "0 mV")
    end = f"{top * 1e3:.1f} mV"
    text(canvas, margin + columns - len(end) * 12, y, end)
    write_png(path, canvas)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="a sign-off run's out folder")
    parser.add_argument("--report", help="folder for report.txt and drop.png; default OUT/report")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then macro LEFs")
    parser.add_argument("--net", action="append", default=None, help="supply nets; default VDD and VSS")
    parser.add_argument("--scale", type=float, default=1.25, help="peak power over the run's power")
    parser.add_argument("--drop-limit", type=float, default=2.0, help="static drop limit in %% of the supply at the scale")
    parser.add_argument("--share", type=float, default=0.7 * 0.6, help="allowed share of the LEF's EM limit at peak")
    parser.add_argument("--worst", type=int, default=3, help="worst items of each layer")
    # Rails of one net are 7.56 um apart, so a finer pixel leaves rows without a pin
    parser.add_argument("--pixel", type=float, default=8.0, help="picture pixel in um")
    options = parser.parse_args()
    folder = Path(options.out)
    report = Path(options.report) if options.report else folder / "report"
    nets = options.net or ["VDD", "VSS"]
    layout = folder / "layout" / "final.def"
    lines, over = [], 0

    try:
        watts, instances = read_power(folder)
        logs = {net: read_log(folder, net) for net in nets}
        supply = max(log["supply"] for log in logs.values())
        if supply <= 0:
            raise ReportError("no supply net above 0 V")
        taps = read_taps(layout, nets)
        die = die_area(layout)

        lines.append(f"Sign-off run {folder}: {watts * 1e3:.2f} mW over {instances} instances at {supply:g} V, "
                     f"{watts / supply * 1e3:.1f} mA")
        lines.append("")
        limit_at_run = options.drop_limit / options.scale
        lines.append(f"Static IR drop (limit {options.drop_limit:g}% at {options.scale:g} times the power, "
                     f"{limit_at_run:g}% at it)")
        lines.append(f"  {'net':<5} {'worst mV':>9} {'worst %':>8} {'average mV':>11}"
                     f" {'x' + format(options.scale, 'g') + ' mV':>10} {'x' + format(options.scale, 'g') + ' %':>8}  verdict")
        maps = {}
        for net in nets:
            drop = logs[net]["worst"]
            percent = drop / supply * 100
            scaled = percent * options.scale
            verdict = "within" if scaled <= options.drop_limit else "OVER"
            over += verdict == "OVER"
            lines.append(f"  {net:<5} {drop * 1e3:9.2f} {percent:8.3f} {logs[net]['average'] * 1e3:11.2f}"
                         f" {drop * options.scale * 1e3:10.2f} {scaled:8.3f}  {verdict}")
            rail = supply if logs[net]["supply"] > 0 else 0.0
            maps[net] = drop_map(folder, net, rail, die, options.pixel)
        lines.append("")

        lines.append("Tap currents (mA)")
        total = 0.0
        for net in nets:
            mine = [tap for tap in taps if tap[0] == net]
            currents = tap_currents(folder, net, mine)
            total += sum(currents)
            cells = [f"x {(box[0] + box[2]) / 2:.0f} um {amperes * 1e3:.2f}"
                     for (_, _, box), amperes in zip(mine, currents)]
            lines.append(f"  {net:<5} sum {sum(currents) * 1e3:.2f}; " + "; ".join(cells))
        lines.append("")

        tallies = em_check.judge(folder / "ir", layout, options.lef, nets, share=options.share, keep=options.worst)
        lines.append(f"Electromigration at the run's power, as a share of the LEF limit, against {options.share:.2f}")
        for net in nets:
            tally = tallies[net]
            over += len(tally.over)
            lines.append(f"  {net}: {tally.counts['strap']} strap segments, {tally.counts['rail']} rail segments, "
                         f"{tally.counts['landing']} segments in via metal and {tally.counts['via']} via arrays judged, "
                         f"{len(tally.over)} over")
            for layer, heap in sorted(tally.by_layer.items(), key=lambda item: -max(item[1])[0]):
                lines.append(f"    {layer} ({max(heap)[2]})")
                for share, amperes, kind, _, where, _ in sorted(heap, reverse=True):
                    verdict = "within" if share <= options.share else "OVER"
                    lines.append(f"      {share:.3f} {verdict:<6} {amperes * 1e3:8.4g} mA  {where}")
            if tally.per_area:
                share, amperes, _, _, where, _ = tally.per_area
                lines.append(f"    worst via with the limit read per um2 of cut (not judged): {share:.3f}, "
                             f"{amperes * 1e3:.4g} mA, {where}")
        lines.append("")

        report.mkdir(parents=True, exist_ok=True)
        picture(report / "drop.png", maps, taps, die, options.pixel, supply * limit_at_run / 100)
        lines.append(f"Drop picture: {report / 'drop.png'}, {options.pixel:g} um pixels, colour scale 0 to "
                     f"{supply * limit_at_run * 10:.1f} mV (the limit at the run's power), grey without cells, "
                     f"red over the scale; taps marked below each map")
    except (ReportError, em_check.CheckError, OSError, StopIteration, AttributeError) as error:
        print("\n".join(lines))
        print(f"POWER REPORT FAIL: {error}")
        return 1

    lines.append("")
    lines.append(f"POWER REPORT {'FAIL' if over else 'PASS'}: {over} items over their limits")
    (report / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
