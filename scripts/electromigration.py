#!/usr/bin/env python3
"""Usage: electromigration.py TECH_LEF FINAL_DEF IR_FOLDER"""

import csv
import re
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

failures = []


def check(condition, text):
    print(("PASS  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


# layers in order, with their kind, average current limit and minimum width
# the kit gives routing layers in mA per micron of width and cut layers in mA per cut
def read_limits(path):
    layers = []
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", Path(path).read_text(), re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layers.append((name, kind.group(1), float(limit.group(1)) if limit else None,
                       float(width.group(1)) if width else None))
    return layers


# supply wires and vias of the final DEF, in microns
def read_supply(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = {}
    section = re.search(r"^VIAS.*?^END VIAS", text, re.M | re.S)
    for block in re.split(r";\s*\n", section.group(0) if section else ""):
        name = re.search(r"^\s*- (\S+)", block, re.M)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", block)
        if not name or not layers:
            continue
        rows, columns = map(int, re.search(r"\+ ROWCOL (\d+) (\d+)", block).groups()) if "ROWCOL" in block else (1, 1)
        cut_x, cut_y = map(int, re.search(r"\+ CUTSIZE (\d+) (\d+)", block).groups())
        space_x, space_y = map(int, re.search(r"\+ CUTSPACING (\d+) (\d+)", block).groups()) if "CUTSPACING" in block else (0, 0)
        vias[name.group(1)] = {
            "cut": layers.group(2),
            "cuts": rows * columns,
            "half_x": (columns * cut_x + (columns - 1) * space_x) / 2 / units,
            "half_y": (rows * cut_y + (rows - 1) * space_y) / 2 / units,
        }
    wires, placed = {}, {}
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
    for block in re.split(r";\s*\n", section):
        net = re.match(r"\s*- (\S+)", block)
        if not net:
            continue
        net = net.group(1)
        wires[net], placed[net] = [], []
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            layer, width = statement.split()[:2]
            points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", statement)]
            via = re.search(r"\)\s+(\S+)\s*$", statement.strip())
            if via and via.group(1) in vias and len(points) == 1:
                placed[net].append((via.group(1), points[0]))
            elif len(points) == 2 and int(width) > 0:
                wires[net].append((layer, float(width) / units, points[0], points[1]))
    return wires, placed, vias


def inside_wire(wire, point):
    _, width, (x0, y0), (x1, y1) = wire
    half = width / 2 + 1e-6
    return min(x0, x1) - half <= point[0] <= max(x0, x1) + half and min(y0, y1) - half <= point[1] <= max(y0, y1) + half


# wires of one net and layer, indexed by the rounded coordinate across them
def index_wires(wires):
    index = {}
    for wire in wires:
        layer, width, (x0, y0), (x1, y1) = wire
        across = round(y0) if y0 == y1 else None
        index.setdefault((layer, across), []).append(wire)
    return index


def find_width(index, layer, first, second):
    candidates = []
    for key in ((layer, round(first[1])), (layer, round(first[1]) - 1), (layer, round(first[1]) + 1), (layer, None)):
        candidates += index.get(key, [])
    widths = [wire[1] for wire in candidates if inside_wire(wire, first) and inside_wire(wire, second)]
    return max(widths) if widths else None


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    tech, final_def, folder = sys.argv[1:]
    layers = read_limits(tech)
    order = [name for name, _, _, _ in layers]
    limits = {name: (kind, limit, width) for name, kind, limit, width in layers}
    wires, placed, vias = read_supply(final_def)

    # segments that the sign-off run's static IR analysis solved, currents in amperes
    # a segment off the DEF's supply wires lies in a cell's or a memory's own pin, whose shape the DEF does not hold,
    # so it is judged at the layer's minimum width, or at one cut, which no drawn shape undercuts
    files = sorted(Path(folder).glob("*.current.csv"))
    check(len(files) > 0, f"{folder} holds the sign-off run's current files")
    for path in files:
        net = path.name[: -len(".current.csv")]
        check(net in wires, f"{net} is a supply net of {final_def}")
        if net not in wires:
            continue
        index = index_wires(wires[net])
        cut_index = {}
        for name, (x, y) in placed[net]:
            cut_index.setdefault((vias[name]["cut"], round(x), round(y)), []).append((name, x, y))
        worst = {}
        unread = []
        off_wire = 0
        count = 0
        with open(path) as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            check(header == HEADER, f"{path.name} has the columns {', '.join(HEADER)}")
            if header != HEADER:
                continue
            for row in rows:
                if len(row) != 7 or row[0] not in limits or row[3] not in limits:
                    unread.append(f"row {row}")
                    continue
                count += 1
                first, second = (row[0], (float(row[1]), float(row[2]))), (row[3], (float(row[4]), float(row[5])))
                current = abs(float(row[6])) * 1e3
                if first[0] == second[0]:
                    layer = first[0]
                    width = find_width(index, layer, first[1], second[1])
                    if width is None:
                        width = limits[layer][2]
                        off_wire += 1
                    where = f"{first[1][0]:.2f} {first[1][1]:.2f} to {second[1][0]:.2f} {second[1][1]:.2f}, {width:g} um wide"
                    if limits[layer][1] is None or width is None:
                        unread.append(f"{layer} has no current limit or width in the technology LEF")
                        continue
                    capacity = limits[layer][1] * width
                else:
                    low, high = sorted((first[0], second[0]), key=order.index)
                    if order.index(high) - order.index(low) != 2:
                        unread.append(f"segment from {low} to {high} that skips a layer")
                        continue
                    layer = order[order.index(low) + 1]
                    point = first[1]
                    nearby = []
                    for dx in (-1, 0, 1):
                        for dy in (-1, 0, 1):
                            nearby += cut_index.get((layer, round(point[0]) + dx, round(point[1]) + dy), [])
                    cuts = [vias[name]["cuts"] for name, x, y in nearby
                            if abs(point[0] - x) <= vias[name]["half_x"] + 1e-6 and abs(point[1] - y) <= vias[name]["half_y"] + 1e-6]
                    if not cuts:
                        cuts = [1]
                        off_wire += 1
                    if limits[layer][1] is None:
                        unread.append(f"{layer} has no current limit in the technology LEF")
                        continue
                    capacity = limits[layer][1] * max(cuts)
                    where = f"{point[0]:.2f} {point[1]:.2f}, {max(cuts)} cuts"
                ratio = current / capacity
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, current, capacity, where)
        check(count > 0, f"{net}: {count} segments read, {off_wire} of them in cell or memory pins")
        check(not unread, f"{net}: every segment read and judged"
              + (f" ({len(unread)} not, first {unread[0]})" if unread else ""))
        for layer in sorted(worst, key=order.index):
            ratio, current, capacity, where = worst[layer]
            check(ratio <= 1.0, f"{net} {layer}: {current:.3g} mA against {capacity:.3g} mA ({100 * ratio:.1f}%) at {where}")

    print(f"{len(failures)} failed" if failures else "electromigration: every supply segment within its limit")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
