#!/usr/bin/env python3
"""Usage: compare_abstract.py REFERENCE_LEF LEF

Fails unless both abstracts have the same macro size and class, the same pins with the same
direction and use, and the same port shapes on the same layers. Antenna figures may differ and
are counted only."""

import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no macro")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+(.+?)\s*;", body, re.M)
    if not (size and kind):
        fail(f"{path} has no size or class")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        name, text = match.groups()
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", text, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", text, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT\n(.*?)^\s*END\s*$", text, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        if not direction or not shapes:
            fail(f"pin {name} of {path} has no direction or port shape")
        antenna = sorted(re.findall(r"^\s*(ANTENNA\w+.*?);", text, re.M))
        pins[name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                      "shapes": sorted(shapes), "antenna": antenna}
    declared = len(re.findall(r"^  PIN ", body, re.M))
    if declared != len(pins) or not pins:
        fail(f"{path} declares {declared} pins and {len(pins)} were read")
    return macro.group(1), size.groups(), kind.group(1), pins


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_abstract.py REFERENCE_LEF LEF")
    reference, current = (read_abstract(path) for path in sys.argv[1:])
    differences = []
    for label, index in (("macro name", 0), ("size", 1), ("class", 2)):
        if reference[index] != current[index]:
            differences.append(f"{label} {reference[index]} became {current[index]}")
    old_pins, new_pins = reference[3], current[3]
    for name in sorted(set(old_pins) - set(new_pins)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        differences.append(f"pin {name} is new")
    antenna_changes = 0
    for name in sorted(set(old_pins) & set(new_pins)):
        for field in ("direction", "use", "shapes"):
            if old_pins[name][field] != new_pins[name][field]:
                differences.append(f"pin {name}: {field} {old_pins[name][field]} became {new_pins[name][field]}")
        antenna_changes += old_pins[name]["antenna"] != new_pins[name]["antenna"]
    for line in differences:
        print(f"FAIL  {line}")
    shapes = sum(len(pin["shapes"]) for pin in new_pins.values())
    print(f"{'FAIL' if differences else 'PASS'}  {len(new_pins)} pins with {shapes} port shapes, "
          f"size {' x '.join(current[1])} um, {len(differences)} differences in size, pins, layers or positions")
    print(f"note  antenna figures differ on {antenna_changes} of {len(new_pins)} pins")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
