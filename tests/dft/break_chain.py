#!/usr/bin/env python3
"""Copy of a stitched netlist with one chain link cut or two neighbouring flops swapped."""

import argparse
import re
import sys
from pathlib import Path


def instance_span(text, name):
    match = re.search(rf"\s\\?{re.escape(name)}\s+\(", text)
    if match is None:
        sys.exit(f"break_chain: no instance {name} in the netlist")
    return match.start(), text.index(");", match.start()) + 2


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    if match is None:
        sys.exit(f"break_chain: {name} has no SCD connection")
    return match.group(1).strip()


def connect_scan_input(text, name, net):
    start, end = instance_span(text, name)
    body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({net} )", text[start:end])
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kind", choices=["cut", "swap"], required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=700)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    order = {}
    for line in Path(options.chains).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == str(options.chain):
            order[int(fields[1])] = fields[2]
    position = options.position
    if position < 1 or position + 2 >= len(order):
        sys.exit(f"break_chain: chain {options.chain} has no position {position} with two flops after it")
    text = Path(options.netlist).read_text()
    before, first, second, after = (order[position + step] for step in (-1, 0, 1, 2))

    # cut: the flop at the position reads the input of the one before it, which drops out of the chain
    if options.kind == "cut":
        text = connect_scan_input(text, first, scan_input(text, before))

    # swap: the chain runs before, second, first, after, so its length stays the same
    else:
        into_first, into_second, into_after = (scan_input(text, name) for name in (first, second, after))
        text = connect_scan_input(text, second, into_first)
        text = connect_scan_input(text, first, into_after)
        text = connect_scan_input(text, after, into_second)
    Path(options.output).write_text(text)
    print(f"break_chain: {options.kind} at chain {options.chain} position {position} ({first})")


if __name__ == "__main__":
    main()
