#!/usr/bin/env python3
"""Power of the routed block by class, by unit and by clock gate, from a sign-off run's power report.

usage: power_breakdown.py SIGNOFF_DIR STDCELL_LIB SRAM_LIB_DIR [--accesses ACCESSES.tsv] [--title TEXT]

SIGNOFF_DIR is the sign-off command's output folder of the design (power/instances.tsv, activity/activity.tcl,
layout/final.v, report.json). The register clock pins are estimated from the cells' Liberty tables, and the
SRAM class from the access counts of the workload run and the macros' Liberty energies.
"""
import argparse
import collections
import json
import re
import sys


def core_period_ns():
    """The core clock period of the design description, which the workload run is clocked at."""
    with open("design.json") as handle:
        design = json.load(handle)
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        raise SystemExit("power breakdown: design.json names no single core clock")
    return float(periods[0])


def fail(message):
    print("FAIL  power breakdown: " + message)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in " + path)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("unparsed line in %s: %r" % (path, line))
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not rows:
        fail("no instances in " + path)
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as script:
        for line in script:
            match = pattern.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail("no activity of clk in " + path)
    return activity


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "GCLK", "A_DOUT"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    if not cells:
        fail("no cells in " + path)
    return cells, drivers, loads


def liberty_clock_energy(path, cells, slew=0.05):
    """Mean energy (pJ) of one clock cycle at the CLK pin of each flop cell, over the pin's 'when' states."""
    text = open(path).read()
    energy = {}
    for cell in cells:
        start = text.find("cell (%s)" % cell)
        if start < 0:
            start = text.find('cell ("%s")' % cell)
        if start < 0:
            fail("no cell %s in %s" % (cell, path))
        end = text.find("\n  cell ", start + 1)
        body = text[start:end]
        pin = body.find("pin (CLK)")
        if pin < 0:
            fail("no CLK pin of %s" % cell)
        pin_end = body.find("\n    pin (", pin + 1)
        groups = body[pin:pin_end].split("internal_power ()")[1:]
        if not groups:
            fail("no internal power at the CLK pin of %s" % cell)
        totals = []
        for group in groups:
            cycle = 0.0
            for edge in ("rise_power", "fall_power"):
                table = re.search(edge + r"\s*\([^)]*\)\s*\{(.*?)\}", group, re.S)
                if not table:
                    continue
                values = [float(v) for v in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table.group(1).split("values")[1])]
                index = re.search(r"index_1\s*\(\"([^\"]*)\"\)", table.group(1))
                if index:
                    axis = [float(v) for v in index.group(1).split(",")]
                    cycle += interpolate(axis, values, slew)
                else:
                    cycle += values[0]
            totals.append(cycle)
        energy[cell] = sum(totals) / len(totals)
    return energy


def interpolate(axis, values, point):
    for low, high, left, right in zip(axis, axis[1:], values, values[1:]):
        if low <= point <= high:
            return left + (right - left) * (point - low) / (high - low)
    return values[0] if point < axis[0] else values[-1]


def sram_energies(directory, macros):
    energies = {}
    for macro in macros:
        path = "%s/%s_typ_1p20V_25C.lib" % (directory, macro)
        text = open(path).read()
        pin = text.find("pin(A_CLK)")
        if pin < 0:
            fail("no A_CLK pin in " + path)
        found = {}
        for when, value in re.findall(r'when : "([^"]*)";\s*rise_power\("scalar"\)\s*\{\s*values \(([0-9.]+)\)', text[pin:pin + 6000]):
            found[" ".join(when.split())] = float(value)
        read = found.get("A_MEN & !A_WEN & A_REN")
        write = found.get("A_MEN & A_WEN & !A_REN")
        if read is None or write is None:
            fail("no read or write energy at A_CLK in " + path)
        energies[macro] = (read, write)
    return energies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("stdcell_lib")
    parser.add_argument("sram_lib_dir")
    parser.add_argument("--accesses")
    parser.add_argument("--title", default="Power breakdown")
    args = parser.parse_args()

    report = json.load(open(args.signoff + "/report.json"))
    figures = report.get("figures", {})
    if "power_mw" not in figures or "workload_ns" not in figures:
        fail("the sign-off report has no power figure")
    signed_mw = figures["power_mw"]
    instances = read_instances(args.signoff + "/power/instances.tsv")
    activity = read_activity(args.signoff + "/activity/activity.tcl")
    cells, drivers, loads = read_netlist(args.signoff + "/layout/final.v")
    missing = [name for name in cells if name not in instances]
    if missing:
        fail("%d netlist cells have no power row, such as %s" % (len(missing), missing[0]))

    # clock network from the clock ports through buffers, inverters and gates
    clock_cells = set()
    gate_of = {}
    sinks = collections.defaultdict(list)
    for port in ("clk", "ctrl_clk"):
        stack = [(port, port)]
        while stack:
            net, gate = stack.pop()
            for name, pin in loads.get(net, []):
                cell = cells[name][0]
                if "lgcp" in cell and pin == "CLK":
                    clock_cells.add(name)
                    stack.append((cells[name][1]["GCLK"], name))
                elif re.match(r"sg13g2_(buf|inv|dlygate\w*)_", cell) and pin == "A":
                    clock_cells.add(name)
                    stack.append((cells[name][1]["Y" if "inv" in cell else "X"], gate))
                elif pin in ("CLK", "A_CLK", "GATE_N") or "dl" in cell and pin == "GATE":
                    gate_of[name] = gate
                    sinks[gate].append(name)
    flops = [name for name, (cell, _) in cells.items() if re.match(r"sg13g2_s?df", cell)]
    unclocked = [name for name in flops if name not in gate_of]
    if unclocked:
        fail("%d flops are not reached from a clock port, such as %s" % (len(unclocked), unclocked[0]))

    clock_energy = liberty_clock_energy(args.stdcell_lib, sorted({cells[name][0] for name in flops}))
    clock_pin_w = {}
    for name in flops:
        density = activity.get(name + ".CLK")
        if density is None:
            fail("no activity at %s.CLK" % name)
        # density counts both edges, and the table gives one rise and one fall
        estimate = clock_energy[cells[name][0]] * 1e-12 * density[0] / 2
        clock_pin_w[name] = min(estimate, instances[name][1])

    # classes
    classes = collections.OrderedDict((key, 0.0) for key in
                                      ("clock tree buffers", "clock gates", "register clock pins", "registers",
                                       "combinational logic", "SRAM macros", "leakage"))
    for name, (cell, internal, switching, leakage, total) in instances.items():
        dynamic = total - leakage
        classes["leakage"] += leakage
        if name in clock_cells:
            classes["clock gates" if "lgcp" in cell else "clock tree buffers"] += dynamic
        elif name in clock_pin_w:
            classes["register clock pins"] += clock_pin_w[name]
            classes["registers"] += dynamic - clock_pin_w[name]
        elif cell.startswith("RM_"):
            classes["SRAM macros"] += dynamic
        else:
            classes["combinational logic"] += dynamic
    summed_mw = sum(classes.values()) * 1e3
    if abs(summed_mw - signed_mw) > 0.005 * signed_mw:
        fail("the instances add up to %.3f mW against the sign-off figure of %.3f mW" % (summed_mw, signed_mw))

    # units: named cells by their first name, unnamed logic by the unit of the first register that it feeds
    def unit_of_name(name):
        return name.split(".")[0] if "." in name else None

    unit_memo = {}

    def unit_of(name, depth=0):
        if name in unit_memo:
            return unit_memo[name]
        unit = unit_of_name(name)
        if unit is None and depth < 40:
            cell, pins = cells[name]
            for pin, net in pins.items():
                if pin in ("X", "Y", "Q"):
                    for load, _ in loads.get(net, []):
                        unit = unit_of(load, depth + 1)
                        if unit:
                            break
        unit_memo[name] = unit
        return unit

    sys.setrecursionlimit(10000)
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if name in clock_cells:
            key = "clock tree"
        elif name not in cells:
            key = "(fill and taps)"
        else:
            key = unit_of(name) or "(logic feeding ports)"
            key = re.sub(r"\[\d+\]$", "[*]", key)
        if name in clock_pin_w:
            units[key][0] += 1
            units[key][2] += clock_pin_w[name]
        units[key][1] += total

    total_ns = figures["workload_ns"]
    cycles = total_ns / core_period_ns()

    out = [args.title, "=" * len(args.title), ""]
    out += ["Written by scripts/power_breakdown.py from the sign-off power report, activity and final netlist.", ""]
    out += ["Sign-off figure: %.2f mW on the workload run (%.0f ns, %d core cycles)." % (signed_mw, total_ns, cycles), ""]
    out += ["By class", "--------", ""]
    rows = [(key, "%.2f" % (value * 1e3), "%.1f" % (100 * value * 1e3 / signed_mw)) for key, value in classes.items()]
    clock_network = sum(classes[key] for key in ("clock tree buffers", "clock gates", "register clock pins"))
    rows.append(("clock network (first three rows)", "%.2f" % (clock_network * 1e3), "%.1f" % (100 * clock_network * 1e3 / signed_mw)))
    out += table(("class", "mW", "%"), rows)

    out += ["By unit", "-------", ""]
    rows = []
    for key, (registers, total, pins) in sorted(units.items(), key=lambda item: -item[1][1]):
        rows.append((key, str(registers), "%.2f" % (total * 1e3), "%.2f" % (pins * 1e3)))
    out += table(("unit", "flops", "mW", "of which register clock pins mW"), rows)

    out += ["Clock gates", "-----------", ""]
    rows = []
    for gate in sorted(sinks):
        if gate in ("clk", "ctrl_clk"):
            continue
        duty = activity.get(gate + ".GATE", (None, None))[1]
        if duty is None:
            fail("no activity at %s.GATE" % gate)
        below = [name for name in sinks[gate] if name in clock_pin_w]
        power = sum(instances[name][4] for name in below)
        rows.append((gate.replace(".u_cell", ""), "%.3f" % duty, str(len(below)), "%.3f" % (power * 1e3)))
    free = [name for name in sinks["clk"] if name in clock_pin_w]
    rows.append(("(ungated clk)", "1", str(len(free)), "%.3f" % (sum(instances[name][4] for name in free) * 1e3)))
    free = [name for name in sinks["ctrl_clk"] if name in clock_pin_w]
    rows.append(("(ungated ctrl_clk)", "1", str(len(free)), "%.3f" % (sum(instances[name][4] for name in free) * 1e3)))
    out += table(("gate", "enable duty", "flops", "flop mW"), rows)

    out += ["Cells added after synthesis", "---------------------------", ""]
    causes = [("clkbuf", "clock tree"), ("clock_leaf", "clock tree, leaves behind small gates"),
              ("control_clock", "control clock insertion delay"), ("rebuffer", "rebuffering in placement and setup repair"),
              ("split", "setup repair, split loads"), ("remap", "setup repair, rebuilt logic"),
              ("fanout", "design rules, fanout"), ("load_slew", "design rules, slew"), ("max_cap", "design rules, capacitance"),
              ("wire", "design rules, long wires"), ("hold", "hold repair"), ("input", "port buffers and input diodes"),
              ("output", "port buffers"), ("reset_tree", "reset distribution"), ("spare", "spare cells"),
              ("scan_lockup", "scan lockup latches"), ("tie", "tie cells")]
    added = collections.OrderedDict()
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if "." in name or name.startswith("_") or name.startswith(("FILLER", "TAP", "PHY", "WELLTAP")):
            continue
        if cell.startswith(("sg13g2_fill", "sg13g2_decap")) or cell.startswith("RM_"):
            continue
        cause = next((text for prefix, text in causes if name.startswith(prefix)), "other")
        entry = added.setdefault(cause, [0, 0.0])
        entry[0] += 1
        entry[1] += total
    rows = [(cause, str(count), "%.2f" % (power * 1e3)) for cause, (count, power) in sorted(added.items(), key=lambda item: -item[1][0])]
    out += table(("cause, from the cell's name", "cells", "mW"), rows)

    out += ["Registers by clock and enable", "-----------------------------", ""]
    kinds = collections.OrderedDict()
    for name in flops:
        enabled = "with enable" if "$_DFFE_" in name or "$_SDFFE" in name else "without enable"
        clock = "free clock" if gate_of[name] in ("clk", "ctrl_clk") else "behind a gate"
        entry = kinds.setdefault((clock, enabled), [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += activity.get(name + ".CLK", (0, 0))[0] / activity["clk"][0]
        entry[2] += activity.get(name + ".Q", (0, 0))[0] / activity["clk"][0] * 2
        entry[3] += instances[name][4]
    rows = [(clock, enabled, str(count), "%.3f" % (duty / count), "%.4f" % (toggles / count), "%.2f" % (power * 1e3))
            for (clock, enabled), (count, duty, toggles, power) in sorted(kinds.items())]
    out += table(("clock", "enable in synthesis", "flops", "clock edges a clk cycle", "Q toggles a clk cycle", "mW"), rows)

    macros = {name: cell for name, (cell, *_rest) in instances.items() if cell.startswith("RM_")}
    energies = sram_energies(args.sram_lib_dir, sorted(set(macros.values())))
    out += ["SRAM macros", "-----------", ""]
    if args.accesses:
        counts = collections.defaultdict(lambda: collections.Counter())
        with open(args.accesses) as table_file:
            header = table_file.readline().rstrip("\n").split("\t")
            for line in table_file:
                fields = dict(zip(header, line.rstrip("\n").split("\t")))
                if len(fields) != len(header) or "instance" not in fields:
                    fail("unparsed line in %s: %r" % (args.accesses, line))
                if fields.get("block") != "run":
                    continue
                for key in ("reads", "writes", "core_cycles"):
                    counts[fields["instance"]][key] += int(fields[key])
        rows = []
        computed = 0.0
        for name in sorted(macros):
            unit = name.split(".")[0]
            if unit not in counts:
                fail("no access counts of " + unit)
            reads, writes = int(counts[unit]["reads"]), int(counts[unit]["writes"])
            run_cycles = counts[unit]["core_cycles"]
            read_energy, write_energy = energies[macros[name]]
            power = (reads * read_energy + writes * write_energy) * 1e-12 / (run_cycles * core_period_ns() * 1e-9)
            computed += power
            signed = instances[name][4] - instances[name][3]
            rows.append((unit, str(reads), str(writes), "%.3f" % (reads / run_cycles), "%.3f" % (writes / run_cycles),
                         "%.3f" % (power * 1e3), "%.3f" % (signed * 1e3)))
        rows.append(("all", "", "", "", "", "%.2f" % (computed * 1e3), "%.2f" % (classes["SRAM macros"] * 1e3)))
        out += table(("macro", "reads", "writes", "read duty", "write duty", "from counts mW", "sign-off mW"), rows)
    else:
        out += ["No access counts were given, so the SRAM class is only the sign-off figure's.", ""]
    out += ["Energies at the typical corner: " + ", ".join("%s %.1f pJ a read and %.1f pJ a write" % (macro, *energies[macro])
                                                         for macro in sorted(energies)) + ".", ""]
    print("\n".join(out))


def table(header, rows):
    widths = [max(len(str(row[i])) for row in list(rows) + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule, ""]


if __name__ == "__main__":
    main()
