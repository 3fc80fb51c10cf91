#!/usr/bin/env python3
"""Copy of a netlist with the macro pins that a case file lists tied to a constant."""

import argparse
import re
import sys
from pathlib import Path


def tie(text, instance, pin, value):
    match = re.search(rf"\s\\?{re.escape(instance)}\s+\(", text)
    if match is None:
        sys.exit(f"tie_pin: no instance {instance} in the netlist")
    start, end = match.start(), text.index(");", match.start()) + 2
    body, count = re.subn(rf"\.{re.escape(pin)}\(([^()]*)\)", lambda _: f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"tie_pin: {instance} has no connection of pin {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True, help="lines of INSTANCE PIN VALUE; # starts a comment")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    ties = 0
    for line in Path(options.case).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"tie_pin: cannot read '{line}' in {options.case}")
        text = tie(text, *fields)
        ties += 1
    if not ties:
        sys.exit(f"tie_pin: {options.case} lists no pin")
    Path(options.output).write_text(text)
    print(f"tie_pin: {ties} pins tied in {options.output}")


if __name__ == "__main__":
    main()
