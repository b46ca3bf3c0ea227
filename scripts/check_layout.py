#!/usr/bin/env python3
"""Usage: check_layout.py PLACED_DEF SYNTH_NETLIST"""

import os
import re
import sys
from collections import defaultdict

# the frozen 1.0 RTL fills the fixed core to 46%, and a later synthesis may grow up to the bound
UTILIZATION_MIN = 45.0
UTILIZATION_MAX = 48.6
ASPECT = 3.5
ASPECT_TOLERANCE = 0.03
CHAINS = 8
NORTH = ["u_cb0", "u_ts", "u_cb2"]
SOUTH = ["u_cb1", "u_ss0", "u_ss1", "u_cb3"]
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
LOCKUP = "sg13g2_dllrq_1"
MAX_FANOUT = 8
SPARE = "spare_"

failures = []


def check(condition, text):
    print(("PASS  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def read(path):
    with open(path) as handle:
        return handle.read()


def unescape(name):
    return name.replace("\\", "")


# sizes of the cells and macros
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


# the placed design
def read_def(path):
    text = read(path)
    design = {"components": {}, "pins": {}, "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    design["die"] = (x0 / units, y0 / units, x1 / units, y1 / units)
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        design["components"][unescape(name)] = (master, int(x) / units, int(y) / units, orient, status)
    section = re.search(r"^PINS.*?^END PINS", text, re.M | re.S).group(0)
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = unescape(block.split()[0])
        layers = re.findall(r"\+ LAYER (\S+)", block)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        use = re.search(r"\+ USE (\S+)", block)
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layers": layers,
            "place": [(int(x) / units, int(y) / units) for x, y in places],
            "use": use.group(1) if use else "SIGNAL",
        }
    section = re.search(r"^NETS.*?^END NETS", text, re.M | re.S).group(0)
    for block in re.split(r";\s*\n", section):
        match = re.match(r"\s*- (\S+)", block)
        if match:
            design["nets"][unescape(match.group(1))] = [
                (unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
    design["special"] = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
    design["routed"] = re.findall(r"(?:ROUTED|NEW) (\S+)", section)
    return design


def config_value(text, name):
    match = re.search(r"^export %s\s*\??=\s*(.*)$" % name, text, re.M)
    return match.group(1).split() if match else None


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    placed_def, netlist = sys.argv[1:]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    memories = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef")]
                      + [os.path.join(memories, name) for name in sorted(os.listdir(memories))
                         if name.startswith(("RM_IHPSG13_1P_256x64", "RM_IHPSG13_1P_256x48"))])
    config = read(os.path.join(root, "flow", "config.mk"))
    routing = read(os.path.join(root, "flow", "fastroute.tcl"))
    design = read_def(placed_def)
    components = design["components"]

    # outline and utilization at the floorplan, from the synthesized netlist
    margin_x, margin_y = map(float, config_value(config, "CORE_AREA")[:2])
    die = design["die"]
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    synthesized = re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s", read(netlist), re.M)
    unknown = sorted({master for master in synthesized if master not in sizes})
    check(not unknown, "every synthesized cell has a LEF size" + (": missing %s" % unknown if unknown else ""))
    area = sum(sizes[master][0] * sizes[master][1] for master in synthesized if master in sizes)
    utilization = 100.0 * area / (core_width * core_height)
    check(UTILIZATION_MIN <= utilization <= UTILIZATION_MAX,
          "floorplan utilization %.2f%% (%.1f%% to %.1f%%)" % (utilization, UTILIZATION_MIN, UTILIZATION_MAX))
    aspect = core_width / core_height
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
          "core %.1f x %.1f um, %.2f:1, long side east-west" % (core_width, core_height, aspect))

    # macro strips
    halo = float(config_value(config, "MACRO_PLACE_HALO")[0])
    macros = {}
    for name, (master, x, y, orient, status) in components.items():
        if master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            macros[name.split(".")[0]] = (x, y, x + width, y + height, orient, status)
    check(sorted(macros) == sorted(NORTH + SOUTH), "seven macros: %s" % " ".join(sorted(macros)))
    if sorted(macros) != sorted(NORTH + SOUTH):
        return
    for strip, edge, orient in ((NORTH, 3, "N"), (SOUTH, 1, "FS")):
        for wrapper in strip:
            box = macros[wrapper]
            check(box[4] == orient and box[5] == "FIXED" and abs(box[edge] - core[edge]) < 0.01,
                  "%s %s %s, flush with the %s core edge" % (wrapper, box[4], box[5], "north" if edge == 3 else "south"))
        lefts = [macros[wrapper][0] for wrapper in strip]
        check(lefts == sorted(lefts), "%s from west to east" % " ".join(strip))
        check(abs(macros[strip[0]][0] - core[0]) < 0.01 and abs(macros[strip[-1]][2] - core[2]) < 0.01,
              "%s and %s at the west and east core edges" % (strip[0], strip[-1]))

    # keep-outs
    inside = []
    for name, (master, x, y, orient, status) in components.items():
        if master.startswith("RM_IHPSG13") or master not in sizes:
            continue
        width, height = sizes[master]
        for wrapper, box in macros.items():
            if x < box[2] + halo - 0.001 and x + width > box[0] - halo + 0.001 \
                    and y < box[3] + halo - 0.001 and y + height > box[1] - halo + 0.001:
                inside.append(name)
    check(not inside, "no cell within %.0f um of a macro%s" % (halo, (": " + " ".join(inside[:5])) if inside else ""))

    # pin sides
    sample = (macros["u_ts"][2], macros["u_cb2"][0])
    llr = (macros["u_ss0"][2], macros["u_ss1"][0])
    west = (macros["u_cb1"][3], macros["u_cb0"][1])
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["place"]:
            misplaced.append(name + " (unplaced)")
            continue
        x, y = pin["place"][0]
        if name.startswith("smp_"):
            good = abs(y - die[3]) < 1.0 and sample[0] <= x <= sample[1]
        elif name.startswith("llr_"):
            good = abs(y - die[1]) < 1.0 and llr[0] <= x <= llr[1]
        else:
            good = abs(x - die[0]) < 1.0 and west[0] <= y <= west[1]
        if not good or not set(pin["layers"]) <= set(SIGNAL_LAYERS):
            misplaced.append(name)
    check(not misplaced, "samples in the north channel, LLRs in the south channel, all other pins west%s"
          % ((": " + " ".join(misplaced[:8])) if misplaced else ""))

    # layers
    minimum = config_value(config, "MIN_ROUTING_LAYER")
    maximum = config_value(config, "MAX_ROUTING_LAYER")
    check(minimum == ["Metal2"] and maximum == ["Metal5"], "flow routes signals from %s to %s" % (minimum, maximum))
    check(re.search(r"^set_routing_layers -signal Metal2-Metal5( |$)", routing, re.M) is not None,
          "global routing layers Metal2-Metal5")
    supply_layers = {layer for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")
                     for layer in pin["layers"]}
    check(supply_layers == {SUPPLY_LAYER}, "supply pins on %s" % " ".join(sorted(supply_layers)))
    top = [layer for layer in design["routed"] if layer not in SIGNAL_LAYERS and not layer.startswith("Via")]
    check("TopMetal2" not in design["special"] and not top,
          "nothing on TopMetal2, signal wires only on Metal2 to Metal5")

    # scan chains
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if (inst == "PIN" and design["pins"][pin]["direction"] == "INPUT") or (inst != "PIN" and pin in OUTPUTS):
                driver[net] = (inst, pin)
    net_of = {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins}

    # walks back through buffers, inverters and, for clocks, clock gates; gives the source and its polarity
    def source(inst, pin, through_gates=False):
        net = net_of.get((inst, pin))
        inverted = False
        while net in driver:
            inst, pin = driver[net]
            if inst == "PIN":
                return ("PIN", pin, inverted)
            master = components[inst][0]
            if re.match(r"sg13g2_(buf|dlygate)", master):
                net = net_of.get((inst, "A"))
            elif master.startswith("sg13g2_inv"):
                inverted = not inverted
                net = net_of.get((inst, "A"))
            elif through_gates and master.startswith("sg13g2_slgcp"):
                net = net_of.get((inst, "CLK"))
            else:
                return (inst, pin, inverted)
        return None

    def domain(inst, pin):
        found = source(inst, pin, through_gates=True)
        return found[1] if found and found[0] == "PIN" else None

    registers = [name for name, value in components.items() if value[0].startswith("sg13g2_sdf")]
    # spare flops stay out of the chains
    spares = [name for name in components if name.startswith(SPARE)]
    plain = [name for name, value in components.items() if re.match(r"sg13g2_df", value[0]) and not name.startswith(SPARE)]
    check(not plain, "every flop but the %d spares has its scan twin (%d scan flops)%s"
          % (sum(1 for name in spares if re.match(r"sg13g2_df", components[name][0])), len(registers),
             (": " + " ".join(plain[:5])) if plain else ""))
    follower = {}
    faults = []
    for name, value in components.items():
        pin = "SCD" if value[0].startswith("sg13g2_sdf") else "D" if value[0] == LOCKUP else None
        if pin:
            found = source(name, pin)
            if found is None or found[2]:
                faults.append("%s/%s is %s" % (name, pin, "undriven" if found is None else "inverted"))
            else:
                follower[found[:2]] = name
    lengths = []
    visited = set()
    for chain in range(CHAINS):
        current = follower.get(("PIN", "scan_in[%d]" % chain))
        count = 0
        last_register = None
        while current is not None and current not in visited:
            visited.add(current)
            if components[current][0] == LOCKUP:
                launch = domain(current, "GATE_N")
                following = follower.get((current, "Q"))
                if last_register is None or following is None or domain(last_register, "CLK") != launch \
                        or domain(following, "CLK") == launch:
                    faults.append("lockup %s" % current)
                elif "first_stage" in last_register:
                    faults.append("lockup %s follows synchronizer stage %s" % (current, last_register))
            else:
                count += 1
            previous = current
            current = follower.get((current, "Q"))
            if current is not None and components[previous][0] != LOCKUP and components[current][0] != LOCKUP \
                    and domain(previous, "CLK") != domain(current, "CLK"):
                faults.append("domain change without a lockup after %s" % previous)
            if components[previous][0] != LOCKUP:
                last_register = previous
        end = source("PIN", "scan_out[%d]" % chain)
        if end is None or end[0] != last_register or end[2]:
            faults.append("chain %d does not end on scan_out[%d]" % (chain, chain))
        if last_register and "first_stage" in last_register:
            faults.append("chain %d ends on synchronizer stage %s" % (chain, last_register))
        lengths.append(count)
    check(len(lengths) == CHAINS and sum(lengths) == len(registers) and max(lengths) - min(lengths) <= 1,
          "%d chains of %s flops hold all %d scan flops" % (CHAINS, " ".join(map(str, lengths)), len(registers)))
    enable_nets = [pins for net, pins in design["nets"].items() if any(pin == "SCE" for inst, pin in pins)]
    enable_pins = sum(1 for pins in enable_nets for inst, pin in pins if pin == "SCE")
    fanout = max([len(pins) - 1 for pins in enable_nets] or [0])
    check(enable_nets and fanout <= MAX_FANOUT,
          "scan_en reaches %d scan enable pins through buffers of fan-out %d at most" % (enable_pins, fanout))
    check(not faults, "chains cross clock domains through lockup latches only, and no synchronizer stage ends a chain or feeds a latch%s"
          % ((": " + "; ".join(faults[:5])) if faults else ""))


if __name__ == "__main__":
    main()
    if failures:
        print("check_layout: %d failed" % len(failures))
        sys.exit(1)
    print("check_layout: all passed")
