#!/usr/bin/env python3
"""Copy of a netlist with one gate given the opposite function on the same pins."""

import argparse
import re
import sys
from pathlib import Path

OPPOSITE = {"nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2", "nand3": "nor3", "nor3": "nand3"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", default="u_apb._017_",
                        help="gate to change; the default drives apb_pready through an inverter")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    pattern = rf"^(\s*)sg13g2_(\w+?)_(\d+)(\s+\\?{re.escape(options.instance)}\s+\()"
    match = re.search(pattern, text, re.M)
    if match is None:
        sys.exit(f"swap_gate: no instance {options.instance}")
    if match.group(2) not in OPPOSITE:
        sys.exit(f"swap_gate: {options.instance} is a sg13g2_{match.group(2)}, which has no opposite here")
    cell = f"sg13g2_{OPPOSITE[match.group(2)]}_{match.group(3)}"
    text = text[:match.start()] + match.group(1) + cell + match.group(4) + text[match.end():]
    Path(options.output).write_text(text)
    print(f"swap_gate: {options.instance} sg13g2_{match.group(2)}_{match.group(3)} is now {cell}")


if __name__ == "__main__":
    main()
