#!/usr/bin/env python3
"""Usage: bad_inputs.py [--simulator COMMAND] [--currents TECH_LEF FINAL_DEF IR_FOLDER]
                     PLACED_NETLIST PLACED_DEF SYNTH_NETLIST OUT_DIR

COMMAND takes {files} and {top}, as for scan_check.py. --currents adds the current-density check on a copy of
the sign-off run's current files.
"""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT_S = 3600
INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


class CorruptionError(Exception):
    pass


def read(path):
    with open(path) as handle:
        return handle.read()


def instances(text, master_pattern):
    found = []
    for match in INSTANCE.finditer(text):
        if re.fullmatch(master_pattern, match.group(1)):
            pins = {pin: expression.strip() for pin, expression in PIN.findall(match.group(3))}
            found.append((match, pins))
    return found


# an escaped name ends at white space
def connection(expression):
    return expression + " " if expression.startswith("\\") else expression


def set_pin(text, match, pin, expression):
    expression = connection(expression)
    body = match.group(0)
    changed, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, lambda _: ".%s(%s)" % (pin, expression), body)
    if count != 1:
        raise CorruptionError("%s has %d %s connections" % (match.group(2), count, pin))
    return text[:match.start()] + changed + text[match.end():]


# scan: two neighbours on a chain swap their scan inputs
def swap_scan_inputs(text):
    flops = instances(text, r"sg13g2_sdf\w+")
    owner = {pins.get("Q"): index for index, (_, pins) in enumerate(flops)}
    for later, (_, pins) in enumerate(flops):
        earlier = owner.get(pins.get("SCD"))
        if earlier is None or earlier == later or "'" in flops[earlier][1].get("SCD", "'"):
            continue
        first, second = flops[earlier], flops[later]
        first_name, second_name = first[0].group(2), second[0].group(2)
        for match, expression in sorted([(first[0], second[1]["SCD"]), (second[0], first[1]["SCD"])],
                                        key=lambda item: -item[0].start()):
            text = set_pin(text, match, "SCD", expression)
        description = ("%s and %s, neighbours on one chain, swap their SCD connections, so %s shifts its own "
                       "output and drops off the chain" % (first_name, second_name, first_name))
        return text, description, r"not, such as %s$|^FAIL  chains balanced" % re.escape(first_name), []
    raise CorruptionError("no scan register is fed directly by another")


# four-state: the llr_last register loses its reset
def drop_reset(text):
    flops = [(match, pins) for match, pins in instances(text, r"sg13g2_\w*df\w*") if pins.get("Q") == "llr_last"]
    if len(flops) != 1 or "RESET_B" not in flops[0][1]:
        raise CorruptionError("%d registers with a reset drive llr_last directly" % len(flops))
    match, _ = flops[0]
    text = set_pin(text, match, "RESET_B", "1'b1")
    description = ("RESET_B of %s, which drives llr_last, is tied high, so llr_last is unknown until the "
                   "first LLR" % match.group(2))
    return text, description, r"llr_last known .*\([1-9]\d* unknown\)$", [r"^\s*unknown llr_last "]


# latency: every accumulator bit is watched one clock later
def delay_accumulator(text):
    flops = [(match, pins) for match, pins in instances(text, r"sg13g2_\w*df\w*")
             if re.fullmatch(r"\\u_accumulator\.acc_value\[\d+\]\$\S*", match.group(2))]
    if len(flops) != 48:
        raise CorruptionError("%d accumulator registers, not 48" % len(flops))
    added = []
    for match, pins in sorted(flops, key=lambda item: -item[0].start()):
        name = match.group(2)
        bit = re.search(r"\[(\d+)\]", name).group(1)
        renamed = match.group(0).replace(name, name.replace(".acc_value[", ".acc_value_early["), 1)
        text = text[:match.start()] + renamed + text[match.end():]
        late = "acc_value_late_%s" % bit
        added.append(" wire %s;\n sg13g2_dfrbpq_1 %s  (.Q(%s),\n    .CLK(%s),\n    .RESET_B(%s),\n    .D(%s));\n"
                     % (late, name, late, connection(pins["CLK"]), connection(pins["RESET_B"]), connection(pins["Q"])))
    end = text.rfind("endmodule")
    if end < 0:
        raise CorruptionError("no endmodule")
    text = text[:end] + "".join(reversed(added)) + text[end:]
    description = ("each of the 48 acc_value registers gives its name to a new register that samples it one "
                   "clock later, so the register the check watches is one cycle further from the window")
    return text, description, r"window to accumulator \d+ cycles, at most \d+$", []


# layout: one north macro is mirrored
def mirror_macro(text):
    match = re.search(r"^([ \t]*- (\S+) RM_IHPSG13\w+ \+ FIXED \( -?\d+ -?\d+ \) )N ;", text, re.M)
    if not match:
        raise CorruptionError("no fixed macro in orientation N")
    text = text[:match.start()] + match.group(1) + "FN ;" + text[match.end():]
    wrapper = match.group(2).split(".")[0]
    description = "%s is mirrored from N to FN in place" % match.group(2)
    return text, description, r"%s FN FIXED, flush with the north core edge$" % re.escape(wrapper), []


# current density: every supply current four times larger
def scale_currents(folder, out):
    names = sorted(name for name in os.listdir(folder) if name.endswith(".current.csv"))
    if not names:
        raise CorruptionError("no current files in %s" % folder)
    for name in names:
        lines = read(os.path.join(folder, name)).splitlines()
        scaled = [lines[0]]
        for line in lines[1:]:
            fields = line.split(",")
            fields[-1] = "%.4g" % (4 * float(fields[-1]))
            scaled.append(",".join(fields))
        with open(os.path.join(out, name), "w") as handle:
            handle.write("\n".join(scaled) + "\n")
    return "every supply current of %s four times larger" % ", ".join(name.split(".")[0] for name in names)


def run_check(command, folder, verdict, reason, evidence):
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                timeout=TIMEOUT_S, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return False, "error: no verdict within %d s" % TIMEOUT_S, time.time() - start
    except OSError as error:
        return False, "error: %s" % error, time.time() - start
    elapsed = time.time() - start
    with open(os.path.join(folder, "report.txt"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)

    # a crash or a usage error leaves no verdict line, and a verdict of pass is the finding
    fails = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    if "Traceback" in result.stderr or not re.search(verdict, result.stdout, re.M):
        tail = (result.stderr.strip() or result.stdout.strip()).splitlines()[-1:] or ["no output"]
        return False, "error: no verdict (exit %d): %s" % (result.returncode, tail[0]), elapsed
    if result.returncode == 0 or not fails:
        return False, "PASSES on the bad input (exit %d)" % result.returncode, elapsed

    # every FAIL must come from the corruption, so a run that broke down on the way never counts
    others = [line for line in fails if not re.search(reason, line)]
    missing = [pattern for pattern in evidence if not re.search(pattern, result.stdout, re.M)]
    if others or missing:
        line = others[0] if others else fails[0]
        return False, "error: fails for another reason (exit %d): %s" % (result.returncode, line), elapsed
    return True, "fails as expected: %s" % fails[0], elapsed


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIMULATION"))
    parser.add_argument("--currents", nargs=3, metavar=("TECH_LEF", "FINAL_DEF", "IR_FOLDER"))
    parser.add_argument("placed_netlist")
    parser.add_argument("placed_def")
    parser.add_argument("synth_netlist")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    for name in ("placed_netlist", "placed_def", "synth_netlist", "out_dir"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    if not arguments.simulator:
        print("error: no simulator command: give --simulator or set NETLIST_SIMULATION")
        return 1

    # check, input, corruption, verdict line and command
    simulator = ["--simulator", arguments.simulator]
    cases = [
        ("scan_check", arguments.placed_netlist, swap_scan_inputs, r"^scan check (passed|failed) on ",
         lambda bad, folder: simulator + [bad, os.path.join(folder, "run")]),
        ("xcheck", arguments.synth_netlist, drop_reset, r"^four-state check (passed|failed) on ",
         lambda bad, folder: simulator + [bad, os.path.join(folder, "run")]),
        ("latency_check", arguments.placed_netlist, delay_accumulator, r"^latency check (passed|failed) on ",
         lambda bad, folder: simulator + [bad, os.path.join(folder, "run")]),
        ("check_layout", arguments.placed_def, mirror_macro, r"^check_layout: (all passed|\d+ failed)$",
         lambda bad, folder: [bad, arguments.synth_netlist]),
    ]

    good = True
    for check, source, corrupt, verdict, arguments_of in cases:
        folder = os.path.join(arguments.out_dir, check)
        os.makedirs(folder, exist_ok=True)
        try:
            corrupted, description, reason, evidence = corrupt(read(source))
        except (OSError, CorruptionError) as error:
            print("%-14s error: no bad input from %s: %s" % (check, source, error))
            good = False
            continue
        bad = os.path.join(folder, os.path.basename(source))
        with open(bad, "w") as handle:
            handle.write(corrupted)
        with open(os.path.join(folder, "corruption.txt"), "w") as handle:
            handle.write("%s, from %s\n" % (description, source))

        command = ["python3", os.path.join(ROOT, "scripts", check + ".py")] + arguments_of(bad, folder)
        print("%-14s %s" % (check, description))
        ok, outcome, elapsed = run_check(command, folder, verdict, reason, evidence)
        print("%-14s %s (%.0f s)" % (check, outcome, elapsed))
        good &= ok

    if arguments.currents:
        tech, final_def, ir_folder = map(os.path.abspath, arguments.currents)
        folder = os.path.join(arguments.out_dir, "electromigration")
        os.makedirs(folder, exist_ok=True)
        try:
            description = scale_currents(ir_folder, folder)
        except (OSError, ValueError, IndexError, CorruptionError) as error:
            print("%-14s error: no bad input from %s: %s" % ("electromigration", ir_folder, error))
            good = False
        else:
            with open(os.path.join(folder, "corruption.txt"), "w") as handle:
                handle.write("%s, from %s\n" % (description, ir_folder))
            command = ["python3", os.path.join(ROOT, "scripts", "electromigration.py"), tech, final_def, folder]
            print("%-14s %s" % ("electromigration", description))
            ok, outcome, elapsed = run_check(command, folder, r"^(electromigration: every|\d+ failed$)",
                                             r"^FAIL  \S+ \S+: .* \(\d{3,}\.\d%\) at ", [])
            print("%-14s %s (%.0f s)" % ("electromigration", outcome, elapsed))
            good &= ok

    print("bad inputs: %s" % ("every check fails as expected" if good else "not every check fails as expected"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
