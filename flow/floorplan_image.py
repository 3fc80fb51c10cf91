# Small floorplan picture for the README, drawn with KLayout's Qt painter:
#   klayout -z -nc -rx -rd def_file=DEF -rd regions=FLOORPLAN_DEF -rd lef='A.lef B.lef' -rd output=PNG -r THIS
# The regions come from the floorplan DEF, since they are lifted after global placement.

import re
import sys
from pathlib import Path

import pya

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from pin_orders import def_pins  # noqa: E402

COLOURS = {
    "die": ("#f4f4f4", "#404040"),
    "control": ("#cfe0f3", None),
    "bank_region": ("#d6edd0", None),
    "south_region": ("#fbe0c4", None),
    "quad": (None, "#303030"),
    "bank_store": ("#3f6fb0", "#1f3f70"),
    "tag_store": ("#7a55a8", "#4a2f70"),
    "pin": ("#c0282d", None),
}


def fail(message):
    raise RuntimeError(f"floorplan_image: {message}")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail("no macro size in the LEF files")
    return sizes


def placed_macros(path, sizes):
    """Name and box of every macro in the COMPONENTS section."""
    units = None
    found = []
    statement = None
    with open(path) as text:
        for line in text:
            if units is None and (match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(match.group(1))
            if statement is None:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if not match or match.group(2) not in sizes:
                    continue
                statement = line
            else:
                statement += line
            if ";" in statement:
                name, master = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement).groups()
                place = re.search(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if not place:
                    fail(f"macro {name} is not placed")
                width, height = sizes[master]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                found.append((name.replace("\\", ""), (x, y, x + width, y + height)))
                statement = None
    if not found:
        fail(f"no placed macro in {path}")
    return found


def region_boxes(path):
    units = None
    result = {}
    inside = False
    with open(path) as text:
        for line in text:
            if units is None and (match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(match.group(1))
            if re.match(r"REGIONS\s+\d+", line):
                inside = True
            elif line.startswith("END REGIONS"):
                break
            elif inside and (match := re.match(r"\s*-\s+(\S+)\s+(.*);", line)):
                values = [int(value) / units for value in re.findall(r"-?\d+", match.group(2))]
                result[match.group(1)] = [tuple(values[i:i + 4]) for i in range(0, len(values), 4)]
    if not result:
        fail(f"no REGIONS section in {path}")
    return result


def main():
    width = int(globals().get("width", 800))
    die, pins = def_pins(def_file)
    macros = placed_macros(def_file, macro_sizes(lef.split()))
    regions = region_boxes(globals()["regions"])

    # Die in microns to pixels, y up, with room for the edge labels
    left, top_margin, bottom_margin, right = 24, 22, 22, 6
    scale = (width - left - right) / (die[2] - die[0])
    height = round(top_margin + bottom_margin + scale * (die[3] - die[1]))

    def rect(box):
        x1, y1, x2, y2 = box
        return pya.QRectF(left + scale * (x1 - die[0]), top_margin + scale * (die[3] - y2),
                          scale * (x2 - x1), scale * (y2 - y1))

    image = pya.QImage(width, height, pya.QImage.Format_ARGB32)
    image.fill(0xffffffff)
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    def fill(kind, box):
        inside, edge = COLOURS[kind]
        painter.setBrush(pya.QBrush(pya.QColor(inside)) if inside else pya.QBrush())
        painter.setPen(pya.QPen(pya.QColor(edge)) if edge else pya.QPen(pya.Qt.NoPen))
        painter.drawRect(rect(box))

    def text(string, x, y, colour="#000000", size=12, bold=False, turn=False):
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(size)
        font.setBold(bold)
        painter.setFont(font)
        painter.setPen(pya.QPen(pya.QColor(colour)))
        painter.save()
        painter.translate(x, y)
        if turn:
            painter.rotate(-90)
        area = pya.QRectF(-300, -20, 600, 40)
        painter.drawText(area, string, pya.QTextOption(pya.Qt.AlignCenter))
        painter.restore()

    def centre(box):
        area = rect(box)
        return area.center().x, area.center().y

    # A Python error while the painter is active would crash KLayout, so the painter ends either way
    try:
        fill("die", die)

        # Control column, and each quad with its bank and south regions
        control = regions["control"][0]
        fill("control", control)
        text("control column", *centre(control), turn=True, bold=True)
        quads = sorted((name for name in regions if name.startswith("south_")), key=lambda name: int(name.split("_")[1]))
        for name in quads:
            quad = int(name.split("_")[1])
            for region, boxes in regions.items():
                if region.startswith("bank_") and int(region.split("_")[1]) // 4 == quad:
                    for box in boxes:
                        fill("bank_region", box)
            south = regions[name][0]
            fill("south_region", south)
            text("south band", *centre(south))

        # SRAMs
        highest = {}
        for name, box in macros:
            if bank := re.search(r"g_bank\[(\d+)\]", name):
                fill("bank_store", box)
                text(f"bank store {bank.group(1)}", *centre(box), colour="#ffffff")
            elif quad := re.search(r"g_quad\[(\d+)\]", name):
                fill("tag_store", box)
                text(f"tag store {quad.group(1)}", *centre(box), colour="#ffffff", size=10)
            else:
                fill("bank_store", box)

        # Bank logic in the channels between facing stores
        stores = {int(re.search(r"g_bank\[(\d+)\]", name).group(1)): box for name, box in macros
                  if re.search(r"g_bank\[(\d+)\]", name)}
        for upper in range(0, len(stores), 2):
            if upper + 1 in stores:
                above, below = stores[upper], stores[upper + 1]
                channel = (above[0], below[3], above[2], above[1])
                text(f"logic of banks {upper} and {upper + 1}", *centre(channel), colour="#2f5a2a", size=10)

        # Quad outlines over the core height, named in the north band
        for name in quads:
            quad = int(name.split("_")[1])
            south = regions[name][0]
            frame = (south[0], control[1], south[2], control[3])
            fill("quad", frame)
            tops = [box[3] for _, box in macros if south[0] <= (box[0] + box[2]) / 2 <= south[2]]
            band = (south[0], max(tops), south[2], control[3])
            text(f"quad {quad}: columns {4 * quad} to {4 * quad + 3}", *centre(band), size=11, bold=True)

        # Signal pins as short bars into the die
        reach = 5 / scale
        for name, shapes in pins.items():
            if name in ("VDD", "VSS"):
                continue
            for _, x1, y1, x2, y2 in shapes:
                middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
                if y2 >= die[3]:
                    fill("pin", (middle_x - 1.2, die[3] - reach, middle_x + 1.2, die[3]))
                elif y1 <= die[1]:
                    fill("pin", (middle_x - 1.2, die[1], middle_x + 1.2, die[1] + reach))
                elif x1 <= die[0]:
                    fill("pin", (die[0], middle_y - 2.1, die[0] + reach, middle_y + 2.1))

        # Edge labels
        text("north: tag_* at the west end, then col_* of columns 0 to 15 (pixel matrix)",
             width / 2, top_margin / 2)
        text("south: ro_* and clk at the centre (serializers), scan_* under each quad",
             width / 2, height - bottom_margin / 2)
        text("west: trg_*, APB", left / 2, top_margin + scale * (die[3] - die[1]) / 2, turn=True)
    finally:
        painter.end()
        painter._destroy()

    image.setText("Description", f"Written by flow/floorplan_image.py (make floorplan-image) from {def_file} "
                                 f"and the regions of {globals()['regions']}")
    if not image.save(output, "PNG"):
        fail(f"cannot write {output}")
    print(f"floorplan_image: {output}, {width} x {height} px, {len(macros)} macros, {len(regions)} regions")


main()
