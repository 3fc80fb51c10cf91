#!/usr/bin/env python3
"""Copy of a stitched netlist whose scan_out reads a flop of the same chain that reset does not clear."""

import argparse
import re
import sys
from pathlib import Path


def instance_body(text, name):
    match = re.search(rf"\s\\?{re.escape(name)}\s+\(", text)
    if match is None:
        sys.exit(f"end_without_reset: no instance {name} in the netlist")
    return text[match.start():text.index(");", match.start()) + 2]


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", body)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    order = {}
    for line in Path(options.chains).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == str(options.chain):
            order[int(fields[1])] = fields[2]
    if not order:
        sys.exit(f"end_without_reset: chain {options.chain} is not in {options.chains}")
    text = Path(options.netlist).read_text()

    # Flops without reset: RESET_B held high by a tie cell
    tied = set(re.findall(r"^\s*sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(([^()]*)\)\s*\);", text, re.M))
    tied = {net.strip() for net in tied}
    flop = None
    for position in sorted(order, reverse=True):
        body = instance_body(text, order[position])
        if pin_net(body, "RESET_B") in tied and pin_net(body, "Q"):
            flop = order[position]
            break
    if flop is None:
        sys.exit(f"end_without_reset: every flop of chain {options.chain} has its reset")
    flop_output = pin_net(instance_body(text, flop), "Q")
    if flop_output.startswith("\\"):
        flop_output += " "

    # The port buffer on scan_out reads that flop instead of the chain's last one
    port = rf"scan_out\[{options.chain}\]"
    match = re.search(rf"^\s*sg13g2_\w+\s+\S+\s*\(\s*\.A\(([^()]*)\),\s*\.X\({port}\)\);", text, re.M)
    if match is None:
        sys.exit(f"end_without_reset: scan_out[{options.chain}] is not driven by a port buffer")
    text = text[:match.start(1)] + flop_output + text[match.end(1):]
    Path(options.output).write_text(text)
    print(f"end_without_reset: scan_out[{options.chain}] reads {flop} in place of {order[max(order)]}")


if __name__ == "__main__":
    main()
