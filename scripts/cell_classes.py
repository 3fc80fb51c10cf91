#!/usr/bin/env python3
"""Placed cells of routed layouts by class, one column per DEF."""

import argparse
import re
import sys

CLASSES = [
    ("clock tree buffers", "buffers and pads of the clock network"),
    ("clock gates", "integrated clock gates"),
    ("repair buffers", "buffers of timing and design repair and the port buffers"),
    ("hold delay cells", "delay cells"),
    ("tie cells", "tie-high and tie-low cells"),
    ("antenna diodes", "antenna diodes"),
    ("logic", "every other standard cell, registers included"),
    ("SRAMs", "macros"),
    ("fill", "fill cells, not counted as placed"),
]

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_|eco_clock_)")


def classify(name, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAMs"
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        return "clock gates"
    if master.startswith("sg13g2_dlygate"):
        return "hold delay cells"
    if master.startswith(("sg13g2_buf", "sg13g2_inv")) and CLOCK_NAMES.match(name):
        return "clock tree buffers"
    if master.startswith("sg13g2_buf"):
        return "repair buffers"
    return "logic"


def count(def_path):
    counts = {name: 0 for name, _ in CLASSES}
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    counts[classify(name, match.group(2))] += 1
    if not inside:
        raise SystemExit(f"CELL CLASSES FAIL: no COMPONENTS section in {def_path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", metavar="LABEL=DEF")
    args = parser.parse_args()
    columns = []
    for item in args.layouts:
        label, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"CELL CLASSES FAIL: {item} is not LABEL=DEF")
        columns.append((label, count(path)))

    width = max(len(name) for name, _ in CLASSES) + 2
    print("class".ljust(width) + "".join(label.rjust(12) for label, _ in columns))
    for name, _ in CLASSES:
        print(name.ljust(width) + "".join(f"{counts[name]:12,d}" for _, counts in columns))
    placed = [sum(value for key, value in counts.items() if key not in ("fill", "SRAMs")) for _, counts in columns]
    print("placed standard cells".ljust(width) + "".join(f"{total:12,d}" for total in placed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
