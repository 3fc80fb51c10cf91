#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets.

Checks utilization, keep-outs, pin sides and column order, SRAM orientation and place, scan flip-flops and
routing layers. Exits 1 on any failure, and also when a section it needs is missing.
"""

import argparse
import os
import re
import sys

BANK_STORE = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TAG_STORE = "RM_IHPSG13_1P_64x64_c2_bm_bist"
PLAIN_FLOPS = re.compile(r"^sg13g2_(dfrbp|dfrbpq|dlhq|dlhr|dlhrq|dllr)_\d$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf\w+_\d$")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
WEST_PORTS = re.compile(r"^(trg_\w+|apb_\w+|pclk|presetn|rst_n|test_mode|scan_en)(\[\d+\])?$")
NORTH_PORTS = re.compile(r"^(col_\w+|tag_\w+)(\[\d+\])?$")
SOUTH_PORTS = re.compile(r"^(clk|ro_\w+|scan_in|scan_out)(\[\d+\])?$")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    found = re.search(r"^%s\b.*?;\s*$(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not found:
        failures.append("DEF has no %s section" % name)
        return ""
    return found.group(1)


def oriented(size, orient):
    width, height = size
    return (height, width) if orient in ("N90", "S90", "E", "W", "FE", "FW", "R90", "R270") else (width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--units", default="build/rdo/synth/units.tsv")
    parser.add_argument("--max-utilization", type=float, default=0.80)
    parser.add_argument("--chains", help="chain listing of the scan stitch")
    parser.add_argument("--chain-count", type=int, default=16)
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", BANK_STORE + ".lef"),
            os.path.join(kit, "sg13g2_sram", "lef", TAG_STORE + ".lef")]
    sizes = read_lef_sizes(lefs)
    text = open(arguments.def_file).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / scale for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

    # Rows give the core
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M)
    check(rows, "DEF has no rows")
    row_height = sizes.get("sg13g2_inv_1", (0.48, 3.78))[1]
    core_lx = min(int(x) for x, y, count, step in rows) / scale
    core_ly = min(int(y) for x, y, count, step in rows) / scale
    core_ux = max(int(x) + int(count) * int(step) for x, y, count, step in rows) / scale
    core_uy = max(int(y) for x, y, count, step in rows) / scale + row_height

    # Components
    cells = []
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|UNPLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section(text, "COMPONENTS"), re.M):
        cells.append((name.replace("\\", ""), master, status, int(x) / scale, int(y) / scale, orient))
    check(cells, "DEF has no placed components")
    unknown = sorted({master for _, master, *_ in cells if master not in sizes})
    check(not unknown, "masters without a LEF size: %s" % " ".join(unknown[:5]))

    # Utilization of the core and sizing of the floorplan from the synthesized area
    cell_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in cells
                    if master in sizes and master not in (BANK_STORE, TAG_STORE)
                    and not master.startswith("sg13g2_fill") and not master.startswith("sg13g2_decap"))
    macros = [cell for cell in cells if cell[1] in (BANK_STORE, TAG_STORE)]
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in macros)
    core_area = (core_ux - core_lx) * (core_uy - core_ly)
    utilization = (cell_area + macro_area) / core_area
    print("core %.2f x %.2f um, aspect %.2f, placed utilization %.1f%%" % (
        core_ux - core_lx, core_uy - core_ly, (core_ux - core_lx) / (core_uy - core_ly), 100 * utilization))
    check(utilization <= arguments.max_utilization,
          "placed utilization %.1f%% above %.0f%%" % (100 * utilization, 100 * arguments.max_utilization))
    aspect = float(settings.get("RDO_ASPECT", "0"))
    check(abs((core_ux - core_lx) / (core_uy - core_ly) - aspect) < 0.02,
          "core aspect %.3f is not %s" % ((core_ux - core_lx) / (core_uy - core_ly), aspect))
    if check(os.path.exists(arguments.units), "no synthesized area by unit in %s" % arguments.units):
        synthesized = sum(float(line.split("\t")[2]) for line in open(arguments.units) if line.strip())
        target = float(settings.get("RDO_UTILIZATION", "0"))
        start = (synthesized + macro_area) / core_area
        print("starting utilization %.1f%% of the synthesized netlist" % (100 * start))
        check(abs(start - target) < 0.01, "starting utilization %.3f is not %s" % (start, target))

    # SRAMs: count, orientation, manufacturing grid, inside the core and on one east edge in each quad
    banks = sorted((cell for cell in macros if cell[1] == BANK_STORE), key=lambda cell: cell[0])
    tags = [cell for cell in macros if cell[1] == TAG_STORE]
    check(len(banks) in (8, 16) and len(tags) == 4, "%d bank stores and %d tag stores" % (len(banks), len(tags)))
    per_quad = max(len(banks) // 4, 1)
    quad_east = {}
    for name, master, status, x, y, orient in macros:
        width, height = oriented(sizes[master], orient)
        check(status in ("FIXED", "FIRM"), "%s is %s, not fixed" % (name, status))
        check(abs(x * 200 - round(x * 200)) < 1e-6 and abs(y * 200 - round(y * 200)) < 1e-6,
              "%s is off the 0.005 um grid" % name)
        check(core_lx <= x and x + width <= core_ux + 1e-6 and core_ly <= y and y + height <= core_uy + 1e-6,
              "%s lies outside the core" % name)
        found = re.match(r"^g_bank\[(\d+)\]\.u_bank\.u_store\.u_macro$", name)
        if found:
            bank = int(found.group(1))
            want = "N" if bank % per_quad % 2 == 0 else "FS"
            check(orient == want, "%s is %s, not %s" % (name, orient, want))
            quad_east.setdefault(bank // per_quad, set()).add(round(x + width, 3))
            continue
        found = re.match(r"^g_quad\[(\d+)\]\.u_tag_store\.u_store\.u_macro$", name)
        if check(found, "%s is no bank store or tag store" % name):
            check(orient == "N", "%s is %s, not N" % (name, orient))
            quad_east.setdefault(int(found.group(1)), set()).add(round(x + width, 3))
    for quad, edges in sorted(quad_east.items()):
        check(len(edges) == 1, "quad %d SRAMs are not flush on one east edge: %s" % (quad, sorted(edges)))
    # A column stands up to half a strap pitch (50 um) west of its quad's edge, clear of the TopMetal1 straps
    east = max((edge for edges in quad_east.values() for edge in edges), default=0)
    check(core_ux - 50.0 <= east <= core_ux + 1e-6, "the east quad's SRAMs end at %.2f, not within 50 um of the core's edge" % east)

    # Keep-outs: no cell inside a hard placement blockage, and one beside each tag store
    blockages = [[int(value) / scale for value in box] for box in re.findall(
        r"- PLACEMENT\s*(?:\+ \w+\s*)*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
        section(text, "BLOCKAGES"))]
    for name, master, status, x, y, orient in tags:
        width, height = oriented(sizes[master], orient)
        check(any(box[2] <= x + 1e-6 and box[1] <= y + 1e-6 and box[3] >= y + height - 1e-6 and box[2] - box[0] > 100
                  for box in blockages), "no keep-out in the strip beside %s" % name)
    intruders = 0
    for name, master, status, x, y, orient in cells:
        if master in (BANK_STORE, TAG_STORE) or master not in sizes:
            continue
        width, height = sizes[master]
        for box in blockages:
            if x < box[2] - 1e-6 and x + width > box[0] + 1e-6 and y < box[3] - 1e-6 and y + height > box[1] + 1e-6:
                intruders += 1
                break
    check(intruders == 0, "%d cells inside keep-outs" % intruders)

    # Scan: every flip-flop is a scan flip-flop with its enable on scan_en
    plain = [name for name, master, *_ in cells if PLAIN_FLOPS.match(master)]
    scan = {name for name, master, *_ in cells if SCAN_FLOPS.match(master)}
    print("%d scan flip-flops, %d plain flip-flops and latches" % (len(scan), len(plain)))
    check(not plain, "%d plain flip-flops or latches, such as %s" % (len(plain), plain[:1]))
    nets = section(text, "NETS")
    masters = {name: master for name, master, *_ in cells}
    driven_by = {}
    loads = {}
    ports_on = {}
    for net in re.split(r"^\s*- ", nets, flags=re.M)[1:]:
        net_name = net.split()[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", net):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                ports_on[net_name] = pin
            elif pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                driven_by[net_name] = instance
            else:
                loads.setdefault(instance, {})[pin] = net_name

    # An enable reaches scan_en through buffers, or inverters in pairs
    def from_scan_en(net):
        inversions = 0
        for _ in range(64):
            if ports_on.get(net) == "scan_en":
                return inversions % 2 == 0
            driver = driven_by.get(net)
            master = masters.get(driver, "")
            if not (master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv")):
                return False
            inversions += master.startswith("sg13g2_inv")
            net = loads.get(driver, {}).get("A")
            if net is None:
                return False
        return False

    gates = {name for name, master, *_ in cells if master == "sg13g2_slgcp_1"}
    wrong = [name for name in sorted(scan | gates) if not from_scan_en(loads.get(name, {}).get("SCE", ""))]
    check(not wrong, "%d scan flip-flops or clock gates whose test enable is not scan_en, such as %s" % (
        len(wrong), wrong[:2]))

    # Scan chains: the stitch's listing holds every scan flip-flop once, in the planned number of chains
    if arguments.chains is not None and check(os.path.exists(arguments.chains),
                                              "no scan chain listing %s" % arguments.chains):
        chains = {}
        unread = 0
        for line in open(arguments.chains):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
                unread += 1
                continue
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2]))
        check(unread == 0, "%d unread lines in the chain listing" % unread)
        check(sorted(chains) == list(range(arguments.chain_count)),
              "%d scan chains, not %d" % (len(chains), arguments.chain_count))
        listed = [name for links in chains.values() for _, name in links]
        check(len(listed) == len(set(listed)), "%d flip-flops listed twice" % (len(listed) - len(set(listed))))
        check(set(listed) == scan, "%d scan flip-flops in no chain, %d listed names not placed" % (
            len(scan - set(listed)), len(set(listed) - scan)))
        for chain, links in sorted(chains.items()):
            check(sorted(position for position, _ in links) == list(range(len(links))),
                  "chain %d positions are not 0 to %d" % (chain, len(links) - 1))
        lengths = [len(links) for links in chains.values()]
        if lengths:
            print("%d scan chains of %d to %d flip-flops" % (len(chains), min(lengths), max(lengths)))
            check(max(lengths) - min(lengths) <= 1, "chain lengths %d to %d are not balanced" % (
                min(lengths), max(lengths)))
        for chain in range(arguments.chain_count):
            net = next((net for net, port in ports_on.items() if port == "scan_out[%d]" % chain), None)
            driver = masters.get(driven_by.get(net), "")
            check(net is not None and driver and not driver.startswith("sg13g2_tie"),
                  "scan_out[%d] is not driven by its chain (%s)" % (chain, driver or "no driver"))

    # Pins: sides, column order and layers; each shape as (layer, x0, y0, x1, y1) on the die
    pins = {}
    for block in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        name = block.split()[0].replace("\\", "")
        for port in block.split("+ PORT")[1:] or [block]:
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", port)
            if not place:
                pins.setdefault(name, []).append((None, None, None, None, None))
                continue
            px, py = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                pins.setdefault(name, []).append((layer, (px + int(x0)) / scale, (py + int(y0)) / scale,
                                                  (px + int(x1)) / scale, (py + int(y1)) / scale))
    column_x = {}
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        if not check(x0 is not None, "pin %s is not placed" % name):
            continue
        x = (x0 + x1) / 2
        check(layer in SIGNAL_LAYERS, "pin %s on %s" % (name, layer))
        if NORTH_PORTS.match(name):
            check(abs(y1 - die[3]) < 0.01, "pin %s is not on the north edge" % name)
        elif WEST_PORTS.match(name):
            check(abs(x0 - die[0]) < 0.01, "pin %s is not on the west edge" % name)
        elif SOUTH_PORTS.match(name):
            check(abs(y0 - die[1]) < 0.01, "pin %s is not on the south edge" % name)
        else:
            check(False, "pin %s has no side in the plan" % name)
        found = re.match(r"^col_(valid|eoe|credit|tag|hit)\[(\d+)\]$", name)
        if found:
            width = {"tag": 6, "hit": 24}.get(found.group(1), 1)
            column_x.setdefault(int(found.group(2)) // width, []).append(x)
    for column in range(15):
        check(column in column_x and column + 1 in column_x
              and max(column_x[column]) < min(column_x[column + 1]),
              "column %d pins are not all west of column %d" % (column, column + 1))
    for column, xs in sorted(column_x.items()):
        check(len(xs) == 33 and max(xs) - min(xs) < 200, "column %d has %d pins over %.0f um" % (
            column, len(xs), max(xs) - min(xs)))
    tag_x = [(shape[1] + shape[3]) / 2 for name in pins if name.startswith("tag_") for shape in pins[name]]
    check(tag_x and column_x and max(tag_x) < min(column_x.get(0, [0])),
          "tag_* pins are not at the west end of the north edge")
    for supply in ("VDD", "VSS"):
        shapes = pins.get(supply, [])
        check(len(shapes) == 5, "%s has %d pin shapes, not 5 taps" % (supply, len(shapes)))
        check({shape[0] for shape in shapes} == {"TopMetal2"},
              "%s pins on %s" % (supply, sorted({str(shape[0]) for shape in shapes})))
        check(all(shape[2] is not None and abs(shape[2] - die[1]) < 0.01 for shape in shapes),
              "%s taps off the south edge" % supply)

    # Routing layers of the flow and of the special wiring
    check(settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "Metal5",
          "flow routes signals on %s to %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    fastroute = os.path.join(os.path.dirname(arguments.config), "fastroute.tcl")
    check(os.path.exists(fastroute) and "set_routing_layers -signal Metal2-Metal5" in open(fastroute).read(),
          "global routing layers are not Metal2 to Metal5")
    signal_wires = re.findall(r"(?:ROUTED|NEW) (\w+)", nets)
    check(all(layer in SIGNAL_LAYERS for layer in signal_wires), "signal wiring above Metal5")
    sram_boxes = []
    for name, master, status, x, y, orient in macros:
        width, height = oriented(sizes[master], orient)
        sram_boxes.append((x, y, x + width, y + height))
    metal5 = re.findall(r"(?:ROUTED|NEW) Metal5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                        section(text, "SPECIALNETS"))
    outside = 0
    for width, x0, y0, x1, y1 in metal5:
        x0 = int(x0) / scale
        y0 = int(y0) / scale
        x1 = x0 if x1 == "*" else int(x1) / scale
        y1 = y0 if y1 == "*" else int(y1) / scale
        if not any(box[0] - 10 <= min(x0, x1) and max(x0, x1) <= box[2] + 10 and box[1] <= y0 <= box[3]
                   for box in sram_boxes):
            outside += 1
    check(metal5, "no Metal5 supply straps over the SRAMs")
    check(outside == 0, "%d Metal5 supply straps outside the SRAMs" % outside)

    for failure in failures:
        print("FAIL: " + failure)
    print("check_floorplan: %d checks failed" % len(failures) if failures else "check_floorplan: pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
