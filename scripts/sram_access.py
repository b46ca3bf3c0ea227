#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{cell}_typ_1p20V_25C.lib"
PINS = ("A_MEN", "A_WEN", "A_REN")
READ = (1, 0, 1)
WRITE = (1, 1, 0)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class CheckError(Exception):
    pass


def state_bits(index):
    return tuple((index >> shift) & 1 for shift in (2, 1, 0))


# liberty

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, position):
    group = {"attributes": {}, "groups": []}
    while position < len(items):
        name = items[position]
        if name == "}":
            return group, position + 1
        if name == ";":
            position += 1
            continue
        following = items[position + 1] if position + 1 < len(items) else None
        if following == ":":
            group["attributes"][name] = items[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = items.index(")", position)
            arguments = [item.strip('"') for item in items[position + 2:end] if item != ","]
            position = end + 1
            if position < len(items) and items[position] == "{":
                child, position = parse_group(items, position + 1)
                child["name"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["attributes"][name] = arguments
        else:
            raise CheckError(f"liberty does not parse at '{name} {following}'")
    return group, position


def children(group, name, argument=None):
    return [child for child in group["groups"]
            if child["name"] == name and (argument is None or child["arguments"][:1] == [argument])]


def evaluate_when(expression, state):
    values = dict(zip(PINS, state))
    words = re.findall(r"A_\w+|[!&|()]|\S", expression)
    unknown = [word for word in words if word not in values and word not in "!&|()"]
    if unknown:
        raise CheckError(f"when condition '{expression}' names {' '.join(unknown)}")
    python = " ".join({"!": "not", "&": "and", "|": "or"}.get(word, str(values.get(word, word))) for word in words)
    return bool(eval(python, {"__builtins__": {}}))


def clock_energy(pdk, cell):
    path = Path(pdk) / LIBERTY.format(cell=cell)
    if not path.is_file():
        raise CheckError(f"no Liberty file {path}")
    root, _ = parse_group(tokens(path.read_text()), 0)
    library = children(root, "library")
    if len(library) != 1:
        raise CheckError(f"{path} holds {len(library)} libraries")
    library = library[0]

    # internal power is given in capacitive load unit times voltage unit squared
    load = library["attributes"].get("capacitive_load_unit")
    voltage = re.fullmatch(r"([0-9.]+)(m?)V", library["attributes"].get("voltage_unit", ""))
    if not load or len(load) != 2 or load[1].lower() not in ("pf", "ff") or not voltage:
        raise CheckError(f"{path} gives no capacitive load unit or voltage unit")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) else 1.0)
    picojoules = float(load[0]) * (1e-3 if load[1].lower() == "ff" else 1.0) * volts ** 2

    cells = children(library, "cell", cell)
    pins = children(cells[0], "pin", "A_CLK") if len(cells) == 1 else []
    if len(pins) != 1:
        raise CheckError(f"{path} has no single pin A_CLK in cell {cell}")
    energy = {}
    for state in (state_bits(index) for index in range(8)):
        matched = []
        for power in children(pins[0], "internal_power"):
            if "when" not in power["attributes"] or not evaluate_when(power["attributes"]["when"], state):
                continue
            total = 0.0
            for edge in ("rise_power", "fall_power"):
                tables = [table for table in power["groups"] if table["name"] == edge]
                values = tables[0]["attributes"].get("values") if len(tables) == 1 else None
                if not values or len(values) != 1 or "," in values[0]:
                    raise CheckError(f"{path}: A_CLK {edge} under '{power['attributes']['when']}' is not one value")
                total += float(values[0]) * picojoules
            matched.append(total)
        if len(matched) != 1:
            raise CheckError(f"{path}: {len(matched)} internal_power groups of A_CLK match "
                             + " ".join(f"{pin}={bit}" for pin, bit in zip(PINS, state)))
        energy[state] = matched[0]
    return energy


# counts of the traced run

def read_counts(path):
    core = {}
    edges = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["core"] and len(fields) == 3:
            core[int(fields[1])] = int(fields[2])
        elif fields[:1] == ["macro"] and len(fields) == 11:
            edges.setdefault(fields[1], {})[int(fields[2])] = [int(value) for value in fields[3:]]
        elif fields[:1] == ["overflow"]:
            raise CheckError(f"{path}: the run has more blocks than the counter holds")
        else:
            raise CheckError(f"{path} line {number} does not parse: {line}")
    if not core or not edges:
        raise CheckError(f"{path} holds no counts")
    return core, edges


def macro_cells(rtl):
    top = (rtl / "eigg_eq.sv").read_text()
    cells = {}
    for wrapper, instance in re.findall(r"^\s*(sram_\w+)\s+(u_\w+)\s*\(", top, re.M):
        found = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+u_macro\b", (rtl / f"{wrapper}.sv").read_text(), re.M)
        if len(found) != 1:
            raise CheckError(f"{wrapper} does not hold one macro instance u_macro")
        cells[instance] = found[0]
    return cells


def summarize(states, energy):
    reads = writes = selected = deselected = 0
    total = 0.0
    for index, count in enumerate(states):
        men, wen, ren = state_bits(index)
        if men and wen:
            writes += count
        elif men and ren:
            reads += count
        elif men:
            selected += count
        else:
            deselected += count
        total += count * energy[(men, wen, ren)]
    return {"edges": sum(states), "reads": reads, "writes": writes, "selected": selected,
            "deselected": deselected, "energy": total}


def main():
    parser = argparse.ArgumentParser(description="SRAM accesses of one traced bench run and their power "
                                     "from the kit's Liberty.")
    parser.add_argument("counts", help="counts file of the traced run")
    parser.add_argument("log", help="bench log of the same run")
    parser.add_argument("--rtl", default="rtl", help="RTL folder that names the macro of each instance")
    parser.add_argument("--tsv", required=True, help="table to write")
    parser.add_argument("--rst", action="store_true", help="print RST tables instead of text")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    try:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        log = Path(args.log).read_text(errors="replace")
        if not re.search(r"^BENCH PASS$", log, re.M):
            raise CheckError(f"{args.log} does not end with BENCH PASS")
        figure = re.search(r"^FIGURE block_cycles (\d+)$", log, re.M)
        if not figure:
            raise CheckError(f"{args.log} has no FIGURE block_cycles line")
        core, edges = read_counts(Path(args.counts))
        cells = macro_cells(Path(args.rtl))
        if sorted(cells) != sorted(edges):
            raise CheckError(f"the counts name {' '.join(sorted(edges))}, the RTL {' '.join(sorted(cells))}")
        energy = {cell: clock_energy(pdk, cell) for cell in sorted(set(cells.values()))}
    except (CheckError, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    # segment k ends with the last beat of block k, and the last segment is the idle tail after the last block
    segments = sorted(core)
    if segments != list(range(len(segments))) or len(segments) < 3:
        print(f"FAIL  the counts give segments {segments}")
        return 1
    closed = [core[segment] for segment in segments[1:-1]]
    if max(closed) != int(figure.group(1)):
        print(f"FAIL  the block segments give at most {max(closed)} cycles, the bench FIGURE block_cycles {figure.group(1)}")
        return 1
    labels = {segment: str(segment) for segment in segments[:-1]}
    labels[segments[-1]] = "tail"

    rows = []
    for segment in segments + ["run"]:
        cycles = sum(core.values()) if segment == "run" else core[segment]
        totals = dict.fromkeys(("edges", "reads", "writes", "selected", "deselected", "energy"), 0)
        for instance in sorted(cells):
            if segment == "run":
                states = [sum(edges[instance].get(s, [0] * 8)[i] for s in segments) for i in range(8)]
            else:
                states = edges[instance].get(segment, [0] * 8)
            result = summarize(states, energy[cells[instance]])
            rows.append((labels.get(segment, "run"), instance, cells[instance], cycles, result))
            for key in totals:
                totals[key] += result[key]
        rows.append((labels.get(segment, "run"), "all", "", cycles, totals))

    with open(args.tsv, "w") as table:
        table.write("block\tinstance\tmacro\tcore_cycles\tclock_edges\treads\twrites\tselected_idle\tdeselected"
                    "\tenergy_pj\tpower_uw\n")
        for label, instance, cell, cycles, result in rows:
            power = result["energy"] / (cycles * period) * 1e3
            table.write(f"{label}\t{instance}\t{cell}\t{cycles}\t{result['edges']}\t{result['reads']}\t{result['writes']}"
                        f"\t{result['selected']}\t{result['deselected']}\t{result['energy']:.1f}\t{power:.1f}\n")

    run_rows = [row for row in rows if row[0] == "run"]
    run_cycles = run_rows[0][3]
    block_rows = [row for row in rows if row[1] == "all" and row[0] != "run"]
    if args.rst:
        print_rst(run_rows, block_rows, energy, cells, run_cycles, period)
    else:
        print(f"workload run: {run_cycles} core cycles, {run_cycles * period / 1e3:.1f} us at {period} ns")
        for cell in sorted(energy):
            print(f"{cell}: {energy[cell][READ]:.4f} pJ per read, {energy[cell][WRITE]:.4f} pJ per write, "
                  f"{energy[cell][(0, 0, 1)]:.4f} pJ per deselected edge")
        print("instance  reads  writes  selected_idle  deselected  power_uw")
        for label, instance, cell, cycles, result in run_rows:
            power = result["energy"] / (cycles * period) * 1e3
            print(f"{instance}  {result['reads']}  {result['writes']}  {result['selected']}  {result['deselected']}  "
                  f"{power:.1f}")
        print(f"table in {args.tsv}")
    return 0


def print_rst(run_rows, block_rows, energy, cells, run_cycles, period):
    print(".. list-table::")
    print("   :header-rows: 1\n")
    header = ["Instance", "Macro", "Reads", "Writes", "Selected, no access", "Deselected", "Read (pJ)",
              "Write (pJ)", "Power (uW)"]
    print(f"   * - {header[0]}")
    for cell in header[1:]:
        print(f"     - {cell}")
    for label, instance, cell, cycles, result in run_rows:
        power = result["energy"] / (cycles * period) * 1e3
        read = f"{energy[cell][READ]:.4f}" if cell else ""
        write = f"{energy[cell][WRITE]:.4f}" if cell else ""
        values = [f"``{instance}``" if cell else "All", cell.replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                  result["reads"], result["writes"], result["selected"], result["deselected"], read, write, f"{power:.1f}"]
        print(f"   * - {values[0]}")
        for value in values[1:]:
            print(f"     - {value}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1\n")
    header = ["Block", "Core cycles", "Reads", "Writes", "Power (uW)"]
    print(f"   * - {header[0]}")
    for cell in header[1:]:
        print(f"     - {cell}")
    for label, instance, cell, cycles, result in block_rows:
        power = result["energy"] / (cycles * period) * 1e3
        print(f"   * - {label.capitalize()}")
        for value in (cycles, result["reads"], result["writes"], f"{power:.1f}"):
            print(f"     - {value}")


if __name__ == "__main__":
    sys.exit(main())
