#!/usr/bin/env python3
"""Usage: xcheck.py [--simulator COMMAND] [--case FILE] NETLIST OUT_DIR

COMMAND takes {files} and {top}, as for scan_check.py.
"""

import argparse
import os
import re
import sys

from scan_check import NetlistError, simulate

HARNESS = ["tb/netlist/netlist_stimulus.sv", "tb/netlist/x_harness.sv"]
CASE = "tests/cases/workload.txt"
CHIPS = 512
WORDS = 4
MAX_CYCLES = 40000
MIN_CYCLES = 500

# write NOISE and SWEEPS, read every register and an unused address, clear STATUS
ACCESSES = [(1, 0x0, 0x0180), (1, 0x1, 0x0003), (0, 0x0, 0), (0, 0x1, 0), (0, 0x2, 0), (0, 0x7, 0),
            (1, 0x2, 0x000F), (0, 0x2, 0)]

failures = []


def check(condition, text):
    print(("PASS  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)
    return condition


# the marker word that realigns each link after reset, then whole blocks and descriptors
def read_case(path, blocks):
    samples = []
    descriptors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 6 and fields[:2] == ["smp", "word"]:
                samples.append((int(fields[3]), int(fields[4]), int(fields[5], 16)))
            elif len(fields) == 5 and fields[:2] == ["desc", "word"]:
                descriptors.append((int(fields[3]), int(fields[4], 16)))
            elif fields[:2] in (["smp", "word"], ["desc", "word"]):
                raise NetlistError("%s line %d not understood" % (path, number))
    # the three words after the last block decide its head, so that a block with NEXT is not held
    head = samples[1 + blocks * CHIPS:4 + blocks * CHIPS]
    if len(head) != 3 or any(word[0] for word in head):
        raise NetlistError("%s has no three words after block %d" % (path, blocks))
    samples = samples[:1 + blocks * CHIPS]
    descriptors = descriptors[:1 + blocks * WORDS]
    lasts = [index for index, word in enumerate(samples) if word[0]]
    if lasts != [CHIPS * block for block in range(blocks + 1)]:
        raise NetlistError("%s has no marker word and %d whole blocks" % (path, blocks))
    lasts = [index for index, word in enumerate(descriptors) if word[0]]
    if lasts != [WORDS * block for block in range(blocks + 1)]:
        raise NetlistError("%s has no marker word and %d whole descriptors" % (path, blocks))
    return samples + head, descriptors


def write_stimulus(out_dir, samples, descriptors, accesses):
    paths = {name: os.path.abspath(os.path.join(out_dir, name + ".hex"))
             for name in ("samples", "descriptors", "registers")}
    with open(paths["samples"], "w") as handle:
        handle.write("".join("%x %x %016x\n" % word for word in samples))
    with open(paths["descriptors"], "w") as handle:
        handle.write("".join("%x %08x\n" % word for word in descriptors))
    with open(paths["registers"], "w") as handle:
        handle.write("".join("%x %x %04x\n" % access for access in accesses))
    return sorted(paths.items())


def run(arguments):
    if not arguments.simulator:
        check(False, "no simulator command: give --simulator or set NETLIST_SIMULATION")
        return
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(arguments.out_dir, exist_ok=True)

    # one block of the workload with its descriptor, and register traffic
    try:
        samples, descriptors = read_case(arguments.case or os.path.join(root, CASE), 1)
        plusargs = write_stimulus(arguments.out_dir, samples, descriptors, ACCESSES)
        if not os.path.isfile(arguments.netlist):
            raise NetlistError("no netlist %s" % arguments.netlist)
        status, log = simulate(arguments.simulator, arguments.out_dir,
                               [arguments.netlist] + [os.path.join(root, name) for name in HARNESS], "x_harness",
                               plusargs + [("cycles", MAX_CYCLES)])
    except (OSError, NetlistError) as error:
        check(False, str(error))
        return

    summary = re.search(r"^XCHECK core cycles (\d+), control cycles (\d+), LLR beats (\d+), blocks (\d+), "
                        r"register acknowledges (\d+), unknown control (\d+), unknown data (\d+)$", log, re.M)
    if not check(status == 0 and summary, "simulation from X with both resets (exit %d)" % status):
        print("\n".join(log.splitlines()[-5:]))
        return
    core, control, beats, blocks, acks, control_unknowns, data_unknowns = map(int, summary.groups())
    for line in re.findall(r"^XCHECK unknown .*$", log, re.M):
        print("      " + line[len("XCHECK "):])
    check(control_unknowns == 0, "smp_ready, desc_ready, llr_valid and llr_last known in %d core cycles after reset, "
          "reg_ack in %d control cycles (%d unknown)" % (core, control, control_unknowns))
    check(core >= MIN_CYCLES, "at least %d core cycles checked" % MIN_CYCLES)
    check(data_unknowns == 0 and beats > 0 and blocks > 0 and acks == len(ACCESSES),
          "llr_data known in %d LLR beats (%d block), reg_rdata in %d of %d acknowledged accesses (%d unknown)"
          % (beats, blocks, acks, len(ACCESSES), data_unknowns))


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIMULATION"))
    parser.add_argument("--case", default=None)
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    run(arguments)
    print("four-state check %s on %s" % ("failed" if failures else "passed", arguments.netlist))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
