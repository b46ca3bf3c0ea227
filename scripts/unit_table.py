#!/usr/bin/env python3

import argparse
import re
import sys

BEGIN = ".. cells-by-unit begin"
END = ".. cells-by-unit end"

HEADER = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+cells$")
LEAF = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULES = re.compile(r"^\s*(\d+)\s+-\s+submodules$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s+(\S+)$")
PORTS = re.compile(r"^\s*\d+\s+-\s+port(s| bits)$")
AREA = re.compile(r"^\s*(Chip area for (top )?module|of which used for sequential elements)")


def fail(message):
    print(f"unit_table: {message}", file=sys.stderr)
    sys.exit(1)


def parse(path):
    modules = {}
    total = None
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        header = HEADER.match(line)
        if header:
            name = header.group(1)
            if name == "design hierarchy":
                current = None
                total = {}
            else:
                current = modules.setdefault(name, {"cells": None, "area": None, "leaves": 0, "children": {}})
            continue

        if total is not None and current is None:
            cells = CELLS.match(line)
            if cells and not total:
                total.update(cells=int(cells.group(1)), area=float(cells.group(2)))
            elif not (LEAF.match(line) or AREA.match(line)):
                fail(f"{path}:{number}: unparsed line in the design total: {line.strip()}")
            continue
        if current is None:
            fail(f"{path}:{number}: line outside any module: {line.strip()}")

        cells = CELLS.match(line)
        if cells:
            current["cells"] = int(cells.group(1))
            current["area"] = float(cells.group(2))
        elif SUBMODULES.match(line) or PORTS.match(line) or AREA.match(line):
            pass
        elif SUBMODULE.match(line):
            count, child = SUBMODULE.match(line).groups()
            current["children"][child] = current["children"].get(child, 0) + int(count)
        elif LEAF.match(line):
            current["leaves"] += int(LEAF.match(line).group(1))
        else:
            fail(f"{path}:{number}: unparsed line in module: {line.strip()}")

    if not modules:
        fail(f"{path}: no module found")
    if not total:
        fail(f"{path}: no design total found")
    for name, module in modules.items():
        if module["cells"] is None:
            fail(f"{path}: module {name} has no cell count")
        if module["leaves"] != module["cells"]:
            fail(f"{path}: module {name} lists {module['leaves']} cells against a count of {module['cells']}")
        for child in module["children"]:
            if child not in modules:
                fail(f"{path}: module {name} holds {child}, which the report does not list")
    return modules, total


def unit_name(module):
    return re.sub(r"(\$\d+|__[0-9a-f]+)$", "", module)


def flatten(modules, name, depth=0):
    if depth > 64:
        fail(f"the hierarchy below {name} does not end")
    module = modules[name]
    cells, area = module["cells"], module["area"]
    for child, count in module["children"].items():
        child_cells, child_area = flatten(modules, child, depth + 1)
        cells += count * child_cells
        area += count * child_area
    return cells, area


def table(modules, total):
    children = {child for module in modules.values() for child in module["children"]}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        fail(f"expected one top module, found {', '.join(tops) or 'none'}")
    top = tops[0]

    units = {}
    for child, count in modules[top]["children"].items():
        cells, area = flatten(modules, child)
        row = units.setdefault(unit_name(child), [0, 0, 0.0])
        row[0] += count
        row[1] += count * cells
        row[2] += count * area
    units[f"{top} (top level)"] = [1, modules[top]["cells"], modules[top]["area"]]

    cells = sum(row[1] for row in units.values())
    area = sum(row[2] for row in units.values())
    if cells != total["cells"] or abs(area - total["area"]) > 0.01 * len(units):
        fail(f"units add up to {cells} cells and {area:.1f} um2, the report's total is "
             f"{total['cells']} cells and {total['area']:.1f} um2")

    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 30 14 18 20 18",
        "",
        "   * - Unit",
        "     - Instances",
        "     - Cells",
        "     - Area (um2)",
        "     - Share of cells",
    ]
    for name, (count, unit_cells, unit_area) in sorted(units.items(), key=lambda item: -item[1][1]):
        lines += [
            f"   * - ``{name}``",
            f"     - {count}",
            f"     - {unit_cells:,}",
            f"     - {unit_area:,.0f}",
            f"     - {100.0 * unit_cells / cells:.1f}%",
        ]
    lines += [
        "   * - Total",
        "     -",
        f"     - {cells:,}",
        f"     - {area:,.0f}",
        "     - 100%",
    ]
    return "\n".join(lines) + "\n"


def write_into(path, text):
    try:
        document = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if document.count(BEGIN) != 1 or document.count(END) != 1:
        fail(f"{path} must hold the lines '{BEGIN}' and '{END}' once each")
    head, rest = document.split(BEGIN + "\n", 1)
    _, tail = rest.split(END, 1)
    with open(path, "w") as out:
        out.write(head + BEGIN + "\n\n" + text + "\n" + END + tail)


def main():
    parser = argparse.ArgumentParser(description="cells and area by unit from a hierarchical cell report")
    parser.add_argument("report", help="cell report by module of the hierarchical synthesis")
    parser.add_argument("--into", help="document whose marked table is replaced")
    args = parser.parse_args()

    modules, total = parse(args.report)
    text = table(modules, total)
    if args.into:
        write_into(args.into, text)
        print(f"unit_table: {total['cells']:,} cells in {args.into}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
