#!/usr/bin/env python3

import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);\s*$", re.M | re.S)
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
SHAPE = re.compile(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
EDGES = ("north", "south", "west", "east")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no units, die area or pin section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    body = section.group(2)
    for match in PIN.finditer(body):
        name, _, rest = match.groups()
        direction = DIRECTION.search(rest)
        ports = rest.split("+ PORT")[1:]
        if not direction or not ports:
            fail(f"pin {name} has no direction or port that can be read")
        for port in ports:
            shapes = SHAPE.findall(port)
            placed = PLACED.findall(port)
            if not shapes or len(placed) != 1:
                fail(f"a port of pin {name} has no shape or no single placement")
            x, y, orientation = placed[0]
            if orientation != "N":
                fail(f"pin {name} is placed {orientation}, which the table does not turn")
            x, y = int(x) / scale, int(y) / scale
            for layer, *box in shapes:
                low_x, low_y, high_x, high_y = (int(value) / scale for value in box)
                pins.append({"name": name, "direction": direction.group(1).lower(), "layer": layer,
                             "box": (x + low_x, y + low_y, x + high_x, y + high_y)})
    if len(set(pin["name"] for pin in pins)) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and {len(set(pin['name'] for pin in pins))} were read")
    return die, pins


def edge_of(box, die):
    left, bottom, right, top = die
    touching = [edge for edge, hit in zip(EDGES, (box[3] >= top, box[1] <= bottom, box[0] <= left, box[2] >= right)) if hit]
    return touching


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description="side, layer and position of the block's pins from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--bits", action="store_true", help="one line for each pin bit")
    parser.add_argument("--rst", action="store_true", help="print the grouped table as reStructuredText")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    rows = {}
    supplies = {}
    for pin in pins:
        if pin["direction"] == "inout":
            supply = supplies.setdefault(pin["name"], {"layer": set(), "centres": [], "span": []})
            supply["layer"].add(pin["layer"])
            supply["centres"].append((pin["box"][0] + pin["box"][2]) / 2)
            supply["span"] += [pin["box"][1], pin["box"][3]]
            continue
        edges = edge_of(pin["box"], die)
        if len(edges) != 1:
            fail(f"pin {pin['name']} touches {len(edges)} die edges")
        edge = edges[0]
        position = (pin["box"][0] + pin["box"][2]) / 2 if edge in ("north", "south") else (pin["box"][1] + pin["box"][3]) / 2
        if args.bits:
            print(f"{pin['name']:18} {pin['direction']:6} {edge:5} {pin['layer']:9} {position:9.2f}")
        key = (bus_name(pin["name"]), pin["direction"], edge, pin["layer"])
        rows.setdefault(key, []).append(position)

    if args.bits:
        return 0
    ordered = sorted(rows.items(), key=lambda item: (EDGES.index(item[0][2]), min(item[1])))
    axis = {"north": "x", "south": "x", "west": "y", "east": "y"}
    if args.rst:
        print(".. list-table::")
        print("   :header-rows: 1")
        print("")
        print("   * - Port\n     - Direction\n     - Edge\n     - Layer\n     - Pins\n     - Position (um)")
        for (name, direction, edge, layer), positions in ordered:
            span = f"{axis[edge]} = {min(positions):.2f}" if len(positions) == 1 else \
                f"{axis[edge]} = {min(positions):.2f} to {max(positions):.2f}"
            print(f"   * - ``{name}``\n     - {direction}\n     - {edge.capitalize()}\n     - {layer}\n"
                  f"     - {len(positions)}\n     - {span}")
    else:
        for (name, direction, edge, layer), positions in ordered:
            print(f"{name:12} {direction:6} {edge:5} {layer:9} {len(positions):3d}  "
                  f"{axis[edge]} {min(positions):9.2f} to {max(positions):9.2f}")
    for name, supply in sorted(supplies.items()):
        centres = sorted(supply["centres"])
        pitch = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
        print(f"{'' if not args.rst else '.. '}{name}: {len(centres)} straps on {', '.join(sorted(supply['layer']))}, "
              f"x {centres[0]:.2f} to {centres[-1]:.2f}, pitch {', '.join(f'{p:.2f}' for p in pitch)} um, "
              f"y {min(supply['span']):.2f} to {max(supply['span']):.2f}")
    print(f"{'' if not args.rst else '.. '}die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{sum(len(positions) for positions in rows.values())} signal pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
