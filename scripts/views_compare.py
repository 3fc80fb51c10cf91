#!/usr/bin/env python3
"""Set the port figures of the block's timing models beside those of the routed block.

The slow model must give the routed block's own figures within the tolerance, and each model's clock-to-output
must grow from the fast to the typical to the slow corner. The abstract's pin shapes must equal the routed
block's. Exits 1 on any miss, a missing or unreadable file, or a figure that one side lacks.
"""

import argparse
import sys

CORNERS = ["fast", "typ", "slow"]


def read_figures(path):
    figures = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unreadable line: {line.rstrip()}")
            port, clock, kind, value = fields
            figures[(port, clock, kind)] = float(value)
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def read_shapes(path):
    with open(path) as lines:
        shapes = sorted(line.split() for line in lines if line.strip())
    if not shapes:
        raise ValueError(f"{path}: no pin shapes")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="figures of the routed block at the slow corner")
    parser.add_argument("--block-pins", required=True, help="pin shapes of the routed block")
    parser.add_argument("--abstract-pins", required=True, help="pin shapes of the abstract as read back")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"figures of the {corner} model as read back")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ns between the slow model and the block")
    arguments = parser.parse_args()

    failures = []
    try:
        block = read_figures(arguments.block)
        models = {corner: read_figures(getattr(arguments, corner)) for corner in CORNERS}
        block_pins = read_shapes(arguments.block_pins)
        abstract_pins = read_shapes(arguments.abstract_pins)
    except (OSError, ValueError) as error:
        print(f"VIEWS COMPARE FAIL: {error}")
        return 1

    if block_pins != abstract_pins:
        missing = [" ".join(shape) for shape in block_pins if shape not in abstract_pins]
        extra = [" ".join(shape) for shape in abstract_pins if shape not in block_pins]
        failures.append(f"pin shapes differ: {len(missing)} of the block's not in the abstract "
                        f"(such as {missing[:1]}), {len(extra)} of the abstract's not in the block (such as {extra[:1]})")

    for corner, figures in models.items():
        if set(figures) != set(block):
            failures.append(f"the {corner} model's figures name other ports or checks than the block's")

    print(f"{'port':<16} {'clock':<5} {'figure':<20} {'block':>8} {'slow':>8} {'diff':>8} {'typ':>8} {'fast':>8}")
    for key in sorted(block):
        port, clock, kind = key
        values = {corner: models[corner].get(key) for corner in CORNERS}
        if None in values.values():
            continue
        difference = values["slow"] - block[key]
        print(f"{port:<16} {clock:<5} {kind:<20} {block[key]:8.3f} {values['slow']:8.3f} {difference:8.3f} "
              f"{values['typ']:8.3f} {values['fast']:8.3f}")
        if abs(difference) > arguments.tolerance:
            failures.append(f"{port} {kind}: slow model {values['slow']:.4f} ns, block {block[key]:.4f} ns")
        if kind.startswith("clock_to_output") and not values["fast"] < values["typ"] < values["slow"]:
            failures.append(f"{port} {kind}: not fast < typ < slow ({values['fast']:.4f}, {values['typ']:.4f}, "
                            f"{values['slow']:.4f} ns)")

    for failure in failures:
        print(f"VIEWS COMPARE FAIL: {failure}")
    if failures:
        return 1
    print(f"VIEWS COMPARE PASS: {len(block)} figures within {arguments.tolerance} ns, "
          f"{len(block_pins)} pin shapes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
