#!/usr/bin/env python3
"""Rewrite the moved cells of [frozen] except in signoff/rdo_eco.toml from the ECO's eco_moved_cells.txt."""
import argparse
import re

START = "    # cells of 1.1 that the timing repair sized up and the placement moved to fit (eco_moved_cells.txt of the run)\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--moved", required=True)
    parser.add_argument("--toml", default="signoff/rdo_eco.toml")
    options = parser.parse_args()
    lines = []
    for line in open(options.moved):
        if line.startswith("#") or not line.strip():
            continue
        match = re.match(r"\{?(\S+?)\}? (\S+) (\S+) ", line)
        name, before, after = match.group(1).replace("\\", ""), match.group(2), match.group(3)
        note = f"{before} to {after}" if before != after else "sized up in one round and back in a later one"
        lines.append(f'    "{name}",  # {note}\n')
    text = open(options.toml).read()
    head, rest = text.split(START)
    tail = rest[rest.index("]\n"):]
    open(options.toml, "w").write(head + START + "".join(lines) + tail)
    print(f"{len(lines)} moved cells written to {options.toml}")


if __name__ == "__main__":
    main()
