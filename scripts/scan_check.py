#!/usr/bin/env python3
"""Usage: scan_check.py [--simulator COMMAND] NETLIST OUT_DIR

COMMAND runs the simulator with {files} and {top} in place of a file list and the
top module. NETLIST_SIMULATION in the environment stands in for the option.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAINS = 8
HARNESS = "tb/netlist/scan_harness.sv"
TIMEOUT_S = 900

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
SCAN_MUX = re.compile(r"sg13g2_mux2_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$|assign$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SKIPPED = ("module ", "input ", "output ", "inout ", "wire ", "endmodule")

failures = []


def check(condition, text):
    print(("PASS  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)
    return condition


class NetlistError(Exception):
    pass


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("{") or "'" in expression or not expression:
        return None
    return expression


# flat netlist: cells with their pin connections, and the loads of every net
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    cells = {}
    loads = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(SKIPPED):
            if statement.startswith("endmodule") and statement != "endmodule":
                raise NetlistError("more than one module in %s" % path)
            continue

        # a port joined to a net is kept as a buffer
        if statement.startswith("assign "):
            match = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)", statement)
            if not match:
                raise NetlistError("statement not understood: %s" % statement[:120])
            name = "assign %s" % match.group(1)
            cells[name] = ("assign", {"A": net_name(match.group(2)), "X": match.group(1)})
            if net_name(match.group(2)):
                loads.setdefault(match.group(2), []).append((name, "A"))
            continue

        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise NetlistError("statement not understood: %s" % statement[:120])
        master, name, body = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = net_name(expression)
        if re.sub(r"\.\w+\s*\([^()]*\)|[\s,]", "", body):
            raise NetlistError("connections of %s not understood" % name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net is not None and pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


# the next scan stage behind a net, through buffers and inverters
def next_stages(net, cells, loads):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), inverted))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("register", name, inverted))
            elif SCAN_MUX.match(master) and pin == "A1" and pins.get("X"):
                # a plain flop behind a mux, as a metal-only change joins one to a chain
                flops = [load for load, load_pin in loads.get(pins["X"], [])
                         if load_pin == "D" and PLAIN_FLOP.match(cells[load][0])]
                if len(flops) > 1:
                    raise NetlistError("scan mux %s drives %d flops" % (name, len(flops)))
                if flops:
                    found.append(("register", flops[0], inverted))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", name, inverted))
            elif BUFFER.match(master) and pin == "A" and pins.get("X"):
                pending.append((pins["X"], inverted))
            elif INVERTER.match(master) and pin == "A" and pins.get("Y"):
                pending.append((pins["Y"], inverted ^ 1))
    return found


def trace_chain(index, cells, loads):
    stages = []
    on_chain = set()
    inverted = 0
    net = "scan_in[%d]" % index
    while True:
        found = next_stages(net, cells, loads)
        if len(found) != 1:
            where = "scan_in[%d]" % index if not stages else stages[-1][1]
            targets = ", ".join(str(target) for _, target, _ in found[:4]) or "nothing"
            raise NetlistError("chain %d: %s reaches %s" % (index, where, targets))
        kind, target, flip = found[0]
        inverted ^= flip
        if kind == "port":
            if target != index:
                raise NetlistError("chain %d ends on scan_out[%d]" % (index, target))
            return stages, inverted
        if target in on_chain:
            raise NetlistError("chain %d loops at %s" % (index, target))
        on_chain.add(target)
        stages.append((kind, target))
        net = cells[target][1].get("Q")
        if not net:
            raise NetlistError("chain %d: %s has no Q connection" % (index, target))


# alternating bits, a walking one, a walking zero and a pseudo-random run, different in every chain
def pattern(index):
    bits = [position % 2 for position in range(64)]
    bits += [0] * 24 + [1] + [0] * 24
    bits += [1] * 24 + [0] + [1] * 24
    state = 0x5A5A ^ (index * 0x1D3)
    for _ in range(256):
        feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
        state = ((state << 1) | feedback) & 0xFFFF
        bits.append(state & 1)
    return bits


def simulate(template, out_dir, sources, top, plusargs):
    if "{files}" not in template or "{top}" not in template:
        raise NetlistError("the simulator command needs {files} and {top}: %s" % template)
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as handle:
        handle.write("".join(os.path.abspath(source) + "\n" for source in sources))
    command = shlex.split(template.format(files=file_list, top=top))
    command += ["+%s=%s" % (name, value) for name, value in plusargs]
    log_path = os.path.join(out_dir, "simulation.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise NetlistError("simulation ran past %d s" % TIMEOUT_S)
    with open(log_path) as log:
        return result.returncode, log.read()


def run(arguments):
    if not arguments.simulator:
        check(False, "no simulator command: give --simulator or set NETLIST_SIMULATION")
        return
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(arguments.out_dir, exist_ok=True)

    # chains in the netlist
    try:
        cells, loads = read_netlist(arguments.netlist)
    except (OSError, NetlistError) as error:
        check(False, "netlist read: %s" % error)
        return
    chains = []
    for index in range(CHAINS):
        try:
            stages, inverted = trace_chain(index, cells, loads)
        except NetlistError as error:
            check(False, str(error))
            continue
        registers = sum(1 for kind, _ in stages if kind == "register")
        latches = len(stages) - registers
        check(registers > 0, "chain %d: %d scan registers, %d lockup latch%s%s" % (
            index, registers, latches, "" if latches == 1 else "es", ", inverting" if inverted else ""))
        chains.append((index, stages, registers, inverted))
    if failures:
        return

    # every scan register and latch sits on a chain
    stitched = {name for _, stages, _, _ in chains for _, name in stages}
    muxed = {load for name, (master, pins) in cells.items() if SCAN_MUX.match(master) and pins.get("X")
             for load, pin in loads.get(pins["X"], []) if pin == "D" and PLAIN_FLOP.match(cells[load][0])}
    registers = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)} | muxed
    latches = {name for name, (master, _) in cells.items() if LATCH.match(master)}
    loose = sorted((registers | latches) - stitched)
    check(not loose, "%d scan registers (%d behind a scan mux) and %d latches, all on a chain%s" % (
        len(registers), len(muxed), len(latches), "" if not loose else ": %d not, such as %s" % (len(loose), loose[0])))

    # where the registers behind a scan mux sit, counted from scan_in as shift position 1
    for index, stages, _, _ in chains:
        position = 0
        for kind, name in stages:
            if kind != "register":
                continue
            position += 1
            if name in muxed:
                print("note  chain %d, position %d of %d: %s behind a scan mux" % (
                    index, position, sum(1 for k, _ in stages if k == "register"), name))

    # balanced chains, so that no chain sets the shift time alone
    counts = [count for _, _, count, _ in chains]
    check(max(counts) - min(counts) <= 1, "chains balanced: %d to %d scan registers" % (min(counts), max(counts)))

    # a lockup latch opens in the low phase of the launching clock, so it passes its bit within the
    # cycle and adds no shift; the expected length is the number of scan registers
    patterns = {index: pattern(index) for index, _, _, _ in chains}
    length = max(len(bits) for bits in patterns.values())
    cycles = max(shifts for _, _, shifts, _ in chains) + length
    vectors = []
    for cycle in range(cycles):
        word = 0
        for index, bits in patterns.items():
            if cycle < len(bits) and bits[cycle]:
                word |= 1 << index
        vectors.append(word)
    vectors_path = os.path.join(arguments.out_dir, "vectors.hex")
    trace_path = os.path.join(arguments.out_dir, "trace.txt")
    with open(vectors_path, "w") as handle:
        handle.write("".join("%02x\n" % word for word in vectors))
    if os.path.exists(trace_path):
        os.remove(trace_path)

    try:
        status, log = simulate(arguments.simulator, arguments.out_dir,
                               [arguments.netlist, os.path.join(root, HARNESS)], "scan_harness",
                               [("vectors", os.path.abspath(vectors_path)), ("trace", os.path.abspath(trace_path)),
                                ("cycles", cycles)])
    except (OSError, NetlistError) as error:
        check(False, "simulation: %s" % error)
        return
    finished = "scan harness: %d shift cycles" % cycles in log
    if not check(status == 0 and finished, "simulation of %d shift cycles at 40 ns (exit %d)" % (cycles, status)):
        print("\n".join(log.splitlines()[-5:]))
        return
    with open(trace_path) as handle:
        trace = [line.strip() for line in handle if line.strip()]
    if not check(len(trace) == cycles and all(re.fullmatch(r"[01xz]{8}", line) for line in trace),
                 "trace of %d strobes read" % len(trace)):
        return

    # compare each chain's output with its input, shifted by its length
    for index, _, shifts, inverted in chains:
        column = [line[7 - index] for line in trace]
        early = [cycle for cycle in range(shifts) if column[cycle] in "01"]
        wrong = []
        for cycle in range(shifts, cycles):
            source = cycle - shifts
            expected = (patterns[index][source] if source < len(patterns[index]) else 0) ^ inverted
            if column[cycle] != str(expected):
                wrong.append((cycle, expected, column[cycle]))
        if early or wrong:
            text = "chain %d: %d shifts" % (index, shifts)
            if early:
                text += ", a known bit out at shift %d" % early[0]
            if wrong:
                text += ", %d of %d bits wrong, first at shift %d (expected %d, got %s)" % (
                    len(wrong), cycles - shifts, *wrong[0])
        else:
            text = "chain %d: %d bits back unchanged after exactly %d shifts" % (index, cycles - shifts, shifts)
        check(not early and not wrong, text)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIMULATION"))
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    run(arguments)
    print("scan check %s on %s" % ("failed" if failures else "passed", arguments.netlist))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
