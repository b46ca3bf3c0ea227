#!/usr/bin/env python3
"""Usage: pin_positions.py ABSTRACT_LEF LABEL > flow/pin_positions.tcl

Writes a place_pin command for each signal pin of an abstract, at the centre and size of its port
shape, so that a later layout keeps the pins of that abstract."""

import sys

from compare_abstract import fail, read_abstract


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_positions.py ABSTRACT_LEF LABEL")
    name, size, _, pins = read_abstract(sys.argv[1])
    print(f"# written by scripts/pin_positions.py from the abstract of {name} {sys.argv[2]}, {size[0]} x {size[1]} um")
    count = 0
    for pin in sorted(pins):
        if pins[pin]["use"] in ("POWER", "GROUND"):
            continue
        if len(pins[pin]["shapes"]) != 1:
            fail(f"pin {pin} has {len(pins[pin]['shapes'])} port shapes")
        layer, (low_x, low_y, high_x, high_y) = pins[pin]["shapes"][0]
        print(f"place_pin -pin_name {{{pin}}} -layer {layer} "
              f"-location {{{(low_x + high_x) / 2:.3f} {(low_y + high_y) / 2:.3f}}} "
              f"-pin_size {{{high_x - low_x:.3f} {high_y - low_y:.3f}}}")
        count += 1
    print(f"# {count} signal pins")


if __name__ == "__main__":
    main()
