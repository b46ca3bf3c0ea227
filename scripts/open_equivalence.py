#!/usr/bin/env python3
"""Proofs from reset of a candidate RTL against a golden RTL with Yosys and ABC, unit by unit.

Usage: scripts/open_equivalence.py GOLDEN_RTL CANDIDATE_RTL OUT [UNIT...] [--changed] [--wall S] [--jobs N] [--engine CMD]
--changed adds the units that stand for each module whose file differs from the golden's file of the same name.
The table of verdicts goes to OUT/results.txt, with its head alone where there is no unit. The table is data for the
proof summary, which weighs an undecided unit against the equivalence tool's table: the script exits 0 when every unit
is proved or undecided, and 1 where one differs, breaks its rule or could not be run, since no other proof clears that.
A rule unit is no comparison: its wrapper raises its outputs where a rule is broken, and the proof is that no output of
either side ever rises.
A unit with its products abstracted has each multiplier of the golden paired with the candidate's multiplier of the same
operands, and both replaced by free values under three rules that the product obeys: it is 0 where an operand is 0, the
candidate's product equals the golden's where their operands are equal, and each equals the golden's product of the
cycle before where its operands are those of the cycle before. A proof of this model holds for any function with these
rules in place of the multipliers, the product among them; a difference found in it may be one that no product can
make, and is reported as undecided.
"""
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import time

HERE = pathlib.Path(__file__).resolve().parent / "open_equivalence"
GATE_CELL = "sg13g2_slgcp_1"

# unit: top module, the wrappers of the project's own that it needs, whether it is a rule unit, whether its products
# are abstracted, and ABC commands that go before the engine
UNITS = {
    # the pipeline registers of the two sides correspond only over several cycles of the symbol rule, which the
    # engine's own correspondence pass, at its conflict limit, did not reach
    "slicer_symbols": ("slicer_symbols", [HERE / "slicer_symbols.sv"], False, True, "scorr -F 6 -C 1000000"),
    "respreader_symbol_rule": ("respreader_symbol_rule", [HERE / "respreader_symbol_rule.sv"], True, False, ""),
    "llr_formatter": ("llr_formatter", [], False, False, ""),
    "sequencer": ("sequencer", [], False, False, ""),
}

# changed module: the units that stand for it, a rule unit among them where its proof rests on a neighbour's rule
MODULE_UNITS = {
    "slicer": ["slicer_symbols", "respreader_symbol_rule"],
    "llr_formatter": ["llr_formatter"],
    "sequencer": ["sequencer"],
}

PRODUCT_PREFIX = "abstract_product"

# inputs held at their value in function on whichever side has them
TIED_INPUTS = {"scan_en": 0, "test_mode": 0}

# flop types that take an enable by the added letter
ENABLE_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
FLOP_TYPES = set(ENABLE_TYPES) | set(ENABLE_TYPES.values()) | {
    "$sdff", "$sdffe", "$sdffce", "$ff", "$dlatch", "$adlatch", "$dlatchsr", "$aldff"}

SIDE_SCRIPT = """\
read_slang --ignore-assertions {defines} --top {top} {sources}
hierarchy -top {top}
proc
flatten
delete ={gate_cell}
opt_clean -purge
rename {top} {side}
write_rtlil {side}.flat.il
"""

# the reset is held for the whole simulation, so its final state is the reset state, written back as the
# initial values; registers without a reset come out undefined and stay free. Every undefined constant of
# the RTL is then an input of its own on each side, so no side is helped by a choice of the optimizer.
PROOF_SCRIPT = """\
read_rtlil gold.il
read_rtlil gate.il
read_verilog harness.v
hierarchy -top proof
proc
flatten
sim -clock clk -resetn rst_n -rstlen 4 -n 2 -w
setundef -anyseq
async2sync
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map proof.aim proof.aig
"""


class InterfaceError(Exception):
    pass


class UnitError(Exception):
    pass


def run(command, folder, log, timeout=None):
    with open(folder / log, "w") as stream:
        return subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT,
                              timeout=timeout).returncode


def split_cells(text):
    """Module text as a list of chunks: plain lines, and whole cells as lists of lines."""
    chunks, cell = [], None
    for line in text.splitlines():
        if line.startswith("  cell "):
            cell = [line]
        elif cell is not None:
            cell.append(line)
            if line == "  end":
                chunks.append(cell)
                cell = None
        else:
            chunks.append(line)
    return chunks


def port_of(cell, port):
    for line in cell:
        match = re.match(rf"    connect \\{port} (.+)$", line)
        if match:
            return match.group(1)
    return None


def gates_to_enables(text):
    """Each clock gate cell becomes an enable (GATE | SCE) on the registers that its output clocks."""
    chunks = split_cells(text)
    gates = {}
    for chunk in chunks:
        if isinstance(chunk, list) and chunk[0].split()[1] == "\\" + GATE_CELL:
            name = chunk[0].split()[2]
            gates[port_of(chunk, "GCLK")] = (name, port_of(chunk, "GATE"), port_of(chunk, "SCE"), port_of(chunk, "CLK"))
    for _, _, _, clock in gates.values():
        if clock in gates:
            raise UnitError(f"a clock gate is clocked by another one ({clock})")

    out, added, converted = [], [], 0
    for chunk in chunks:
        if not isinstance(chunk, list):
            out.append(chunk)
            continue
        kind = chunk[0].split()[1]
        if kind == "\\" + GATE_CELL:
            continue
        clock = port_of(chunk, "CLK")
        if clock in gates:
            if kind not in ENABLE_TYPES:
                raise UnitError(f"a gated clock drives a {kind} cell, which the proof cannot take")
            name, _, _, root = gates[clock]
            chunk = [line.replace(f"connect \\CLK {clock}", f"connect \\CLK {root}") for line in chunk]
            chunk[0] = chunk[0].replace(kind, ENABLE_TYPES[kind], 1)
            chunk[1:1] = ["    parameter \\EN_POLARITY 1'1"]
            chunk[-1:-1] = [f"    connect \\EN {name}.open"]
            converted += 1
        out.append(chunk)
    wires = [f"  wire {name}.open" for name, _, _, _ in gates.values()]
    for name, gate, scan, _ in gates.values():
        added += [f"  cell $or {name}.open_or",
                  "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                  "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {gate}", f"    connect \\B {scan}", f"    connect \\Y {name}.open", "  end"]

    lines = []
    for chunk in out:
        lines += chunk if isinstance(chunk, list) else [chunk]
    modules = [index for index, line in enumerate(lines) if line.startswith("module ")]
    if len(modules) != 1:
        raise UnitError(f"{len(modules)} modules after flattening")
    end = lines.index("end", modules[0])
    lines[end:end] = added
    lines[modules[0] + 1:modules[0] + 1] = wires
    result = "\n".join(lines) + "\n"

    for clock in gates:
        if re.search(rf"connect \S+ {re.escape(clock)}$", result, re.M) or \
                re.search(rf"^  connect {re.escape(clock)} ", result, re.M):
            raise UnitError(f"the gated clock {clock} reaches more than register clocks")
    return result, len(gates), converted


def single_clock(text):
    clocks = {port_of(chunk, "CLK") for chunk in split_cells(text)
              if isinstance(chunk, list) and chunk[0].split()[1] in FLOP_TYPES}
    if clocks - {"\\clk"}:
        raise UnitError(f"registers on clocks other than clk: {' '.join(sorted(clocks - {chr(92) + 'clk'}))}")
    if any(isinstance(chunk, list) and chunk[0].split()[1] in {"$dlatch", "$adlatch", "$dlatchsr"}
           for chunk in split_cells(text)):
        raise UnitError("a latch outside the clock gates")


def multipliers(text):
    """The $mul cells of a flat module: name, parameters and the text of their A, B and Y connections."""
    found = []
    for chunk in split_cells(text):
        if isinstance(chunk, list) and chunk[0].split()[1] == "$mul":
            parameters = tuple(sorted(line.strip() for line in chunk if line.startswith("    parameter ")))
            widths = {}
            for line in chunk:
                match = re.match(r"    parameter \\([ABY])_WIDTH (\d+)$", line)
                if match:
                    widths[match.group(1)] = int(match.group(2))
            if sorted(widths) != ["A", "B", "Y"]:
                raise UnitError(f"the multiplier {chunk[0].split()[2]} gives no width of each pin")
            found.append({"name": chunk[0].split()[2], "parameters": parameters, "widths": widths,
                          "A": port_of(chunk, "A"), "B": port_of(chunk, "B"), "Y": port_of(chunk, "Y")})
    return found


def pair_multipliers(gold_text, gate_text):
    """Pairs of golden and candidate multipliers with the same operands and parameters, every one of them paired."""
    gold, gate = multipliers(gold_text), multipliers(gate_text)
    pairs = []
    for cell in gold:
        partners = [other for other in gate if (other["A"], other["B"], other["parameters"]) ==
                    (cell["A"], cell["B"], cell["parameters"])]
        if len(partners) != 1:
            raise UnitError(f"the golden multiplier {cell['name']} has {len(partners)} partners of the same operands")
        pairs.append((cell, partners[0]))
    if len(gate) != len(gold) or len({other["name"] for _, other in pairs}) != len(gate):
        raise UnitError(f"{len(gold)} golden and {len(gate)} candidate multipliers do not pair one to one")
    return pairs


def abstract_products(text, cells):
    """Each multiplier given becomes ports, numbered in the order given: its operands as outputs, its product as an input."""
    names = {cell["name"]: index for index, cell in enumerate(cells)}
    next_port = 1 + max(int(number) for number in re.findall(r"^\s*wire .*?(?:input|output|inout) (\d+) ", text, re.M))
    lines, wires, connects, removed = [], [], [], 0
    for chunk in split_cells(text):
        if isinstance(chunk, list) and chunk[0].split()[1] == "$mul" and chunk[0].split()[2] in names:
            index = names[chunk[0].split()[2]]
            cell = cells[index]
            for pin, direction in (("A", "output"), ("B", "output"), ("Y", "input")):
                port = f"\\{PRODUCT_PREFIX}{index}_{pin.lower()}"
                wires.append(f"  wire width {cell['widths'][pin]} {direction} {next_port} {port}")
                next_port += 1
                connects.append(f"  connect {port} {cell[pin]}" if pin != "Y" else f"  connect {cell[pin]} {port}")
            removed += 1
        else:
            lines += chunk if isinstance(chunk, list) else [chunk]
    if removed != len(cells):
        raise UnitError(f"{removed} of {len(cells)} multipliers replaced")
    modules = [index for index, line in enumerate(lines) if line.startswith("module ")]
    if len(modules) != 1:
        raise UnitError(f"{len(modules)} modules after flattening")
    end = lines.index("end", modules[0])
    lines[end:end] = connects
    lines[modules[0] + 1:modules[0] + 1] = wires
    return "\n".join(lines) + "\n"


def ports(text):
    found = {}
    for line in text.splitlines():
        match = re.match(r"\s*wire (?:width (\d+) )?(?:upto )?(?:signed )?(?:offset \d+ )?"
                         r"(input|output|inout) \d+ \\(\S+)$", line)
        if match:
            found[match.group(3)] = (match.group(2), int(match.group(1) or 1))
    return found


def harness(gold, gate, rule=False, products=0):
    """Both sides on shared inputs, with the tied inputs at their value in function and every output compared,
    or for a rule unit every output of both sides taken together; abstracted products get their three rules here."""
    problems = []
    product_ports = {f"{PRODUCT_PREFIX}{index}_{pin}" for index in range(products) for pin in "aby"}
    gold = dict(gold)
    gate = dict(gate)
    product_widths = []
    for index in range(products):
        widths = []
        for pin, direction in (("a", "output"), ("b", "output"), ("y", "input")):
            name = f"{PRODUCT_PREFIX}{index}_{pin}"
            if gold.get(name, (None,))[0] != direction or gold.get(name) != gate.get(name):
                problems.append(f"the product port {name} differs between the sides")
            widths.append(gold.get(name, (None, 1))[1])
        product_widths.append(widths)
    for name in product_ports:
        gold.pop(name, None)
        gate.pop(name, None)
    for name in list(gold) + list(gate):
        if name.startswith(PRODUCT_PREFIX):
            problems.append(f"{name} is a port of no paired product")
    for name, (direction, width) in gold.items():
        if name in TIED_INPUTS:
            continue
        if name not in gate:
            problems.append(f"the candidate lacks {direction} {name}")
        elif gate[name] != (direction, width):
            problems.append(f"{name} is {gate[name]} in the candidate and {(direction, width)} in the golden")
    for name, (direction, width) in list(gold.items()) + list(gate.items()):
        if name in TIED_INPUTS and (direction, width) != ("input", 1):
            problems.append(f"{name} is not a one-bit input")
        elif name not in gold and name not in TIED_INPUTS:
            problems.append(f"a new {direction} {name} of the candidate with no value in function")
    for name in ("clk", "rst_n"):
        if gold.get(name) != ("input", 1):
            problems.append(f"no input {name}")
    # ports that one side lacks or gives another width make the sides different whatever their logic
    interface = [problem for problem in problems if "lacks" in problem or "no value in function" in problem
                 or " in the candidate and " in problem]
    if problems and len(interface) == len(problems):
        raise InterfaceError("the interfaces differ, " + ", ".join(problems))
    if problems:
        raise UnitError(", ".join(problems))

    inputs = [(name, width) for name, (direction, width) in gold.items()
              if direction == "input" and name not in TIED_INPUTS]
    outputs = [(name, width) for name, (direction, width) in gold.items() if direction == "output"]
    lines = ["module proof ("]
    lines += [f"  input [{width - 1}:0] {name}," for name, width in inputs]
    for index, (_, _, y_width) in enumerate(product_widths):
        lines += [f"  input [{y_width - 1}:0] free_gold_product{index},", f"  input [{y_width - 1}:0] free_gate_product{index},"]
    lines += ["  output different", ");", ""]
    lines += [f"  wire [{width - 1}:0] gold_{name}, gate_{name};" for name, width in outputs]
    lines.append("")

    # each product: 0 where an operand is 0; else the golden's is free unless its operands are those of the cycle before,
    # when it is the product of the cycle before, and the candidate's is the golden's for the same operands, else that
    # of the cycle before, else free
    for index, (a_width, b_width, y_width) in enumerate(product_widths):
        p = f"product{index}"
        lines += [f"  wire [{a_width - 1}:0] gold_{p}_a, gate_{p}_a;", f"  wire [{b_width - 1}:0] gold_{p}_b, gate_{p}_b;",
                  f"  wire [{y_width - 1}:0] gold_{p}_y, gate_{p}_y;",
                  f"  reg [{a_width - 1}:0] last_{p}_a;", f"  reg [{b_width - 1}:0] last_{p}_b;",
                  f"  reg [{y_width - 1}:0] last_{p}_y;", f"  reg seen_{p};",
                  f"  assign gold_{p}_y = gold_{p}_a == 0 || gold_{p}_b == 0 ? 0"
                  f" : seen_{p} && gold_{p}_a == last_{p}_a && gold_{p}_b == last_{p}_b ? last_{p}_y : free_gold_{p};",
                  f"  assign gate_{p}_y = gate_{p}_a == 0 || gate_{p}_b == 0 ? 0"
                  f" : gate_{p}_a == gold_{p}_a && gate_{p}_b == gold_{p}_b ? gold_{p}_y"
                  f" : seen_{p} && gate_{p}_a == last_{p}_a && gate_{p}_b == last_{p}_b ? last_{p}_y : free_gate_{p};",
                  "  always @(posedge clk or negedge rst_n)",
                  "    if (!rst_n) begin",
                  f"      seen_{p} <= 1'b0;", f"      last_{p}_a <= 0;", f"      last_{p}_b <= 0;", f"      last_{p}_y <= 0;",
                  "    end else begin",
                  f"      seen_{p} <= 1'b1;", f"      last_{p}_a <= gold_{p}_a;", f"      last_{p}_b <= gold_{p}_b;",
                  f"      last_{p}_y <= gold_{p}_y;",
                  "    end", ""]
    for side, side_ports in (("gold", gold), ("gate", gate)):
        connections = [f".{name}({name})" for name, _ in inputs]
        connections += [f".{name}(1'b{value})" for name, value in TIED_INPUTS.items() if name in side_ports]
        connections += [f".{name}({side}_{name})" for name, _ in outputs]
        connections += [f".{PRODUCT_PREFIX}{index}_{pin}({side}_product{index}_{pin})"
                        for index in range(products) for pin in "aby"]
        lines.append(f"  {side} {side}_side (")
        lines.append(",\n".join(f"    {connection}" for connection in connections))
        lines += ["  );", ""]
    gold_outputs = ", ".join(f"gold_{name}" for name, _ in outputs)
    gate_outputs = ", ".join(f"gate_{name}" for name, _ in outputs)
    if rule:
        lines += [f"  assign different = |{{{gold_outputs}, {gate_outputs}}};", "", "endmodule", ""]
    else:
        lines += [f"  assign different = {{{gold_outputs}}} != {{{gate_outputs}}};", "", "endmodule", ""]
    tied = sorted(name for name in TIED_INPUTS if name in gate)
    return "\n".join(lines), tied


def abc_verdict(log):
    """proved, DIFFERENT or undecided from the prover's own lines; None where none of them is there."""
    # a miter that a pass before the engine left without registers goes to a combinational check, which answers
    # SATISFIABLE or UNSATISFIABLE alone on a line
    combinational = re.search(r"^The network has no latches\. Running CEC\.$", log, re.M)
    if re.search(r"was asserted in frame|Networks are NOT EQUIVALENT|Networks are not equivalent|Property DISPROVED", log) \
            or (combinational and re.search(r"^SATISFIABLE\b", log, re.M)):
        return "DIFFERENT"
    if re.search(r"^Property proved\.|^Networks are equivalent\.", log, re.M) \
            or (combinational and re.search(r"^UNSATISFIABLE\b", log, re.M)):
        return "proved"
    if re.search(r"UNDECIDED|[Tt]imeout|Reached .*limit|[Rr]esource limit", log):
        return "undecided"
    return None


def difference_inputs(folder):
    """The counterexample's values of the unit's inputs per cycle, in hex, from ABC's trace and the AIGER map."""
    names = {}
    for line in (folder / "proof.aim").read_text().splitlines():
        kind, index, bit, name = line.split(maxsplit=3)
        if kind == "input" and not name.startswith("$"):
            names[int(index)] = (name.lstrip("\\"), int(bit))
    values = {}
    for line in (folder / "difference.cex").read_text().splitlines():
        match = re.match(r"pi(\d+)@(\d+)=([01])$", line)
        if match and int(match.group(1)) in names:
            name, bit = names[int(match.group(1))]
            cycle = values.setdefault(int(match.group(2)), {})
            cycle[name] = cycle.get(name, 0) | int(match.group(3)) << bit
    lines = []
    for cycle in sorted(values):
        lines.append(f"cycle {cycle}: " + " ".join(f"{name}={value:x}" for name, value in sorted(values[cycle].items())))
    (folder / "difference.txt").write_text("\n".join(lines) + "\n")


def prove(unit, golden, candidate, out, wall, engine):
    start = time.time()
    folder = out / unit
    folder.mkdir(parents=True, exist_ok=True)

    def verdict(word, detail):
        line = f"{unit:<24} {word:<10} {round(time.time() - start):6}  {detail}"
        (folder / "verdict.txt").write_text(line + "\n")
        return line

    top, wrappers, rule, abstract, prepare = UNITS[unit]
    notes = []
    try:
        texts = {}
        for side, rtl, defines in (("gold", golden, ""), ("gate", candidate, "-D SCAN_EN")):
            sources = sorted(str(path) for path in rtl.glob("*.sv") if not path.name.startswith("sram_"))
            sources += [str(path) for path in [HERE / f"{GATE_CELL}.sv"] + wrappers]
            script = SIDE_SCRIPT.format(gate_cell=GATE_CELL, defines=defines, top=top, sources=" ".join(sources), side=side)
            (folder / f"{side}.ys").write_text(script)
            if run(["yosys", "-q", f"{side}.ys"], folder, f"{side}.log") != 0:
                raise UnitError(f"yosys did not read the {side} side, see {side}.log")
            text, gates, converted = gates_to_enables((folder / f"{side}.flat.il").read_text())
            single_clock(text)
            texts[side] = text
            notes.append(f"{side} {gates} gates on {converted} register cells")
        products = 0
        if abstract:
            pairs = pair_multipliers(texts["gold"], texts["gate"])
            texts["gold"] = abstract_products(texts["gold"], [gold for gold, _ in pairs])
            texts["gate"] = abstract_products(texts["gate"], [gate for _, gate in pairs])
            products = len(pairs)
            notes.append(f"{products} products abstracted")
        sides = {}
        for side, text in texts.items():
            (folder / f"{side}.il").write_text(text)
            sides[side] = ports(text)
        text, tied = harness(sides["gold"], sides["gate"], rule, products)
        (folder / "harness.v").write_text(text)
        (folder / "proof.ys").write_text(PROOF_SCRIPT)
        if run(["yosys", "proof.ys"], folder, "model.log") != 0:
            raise UnitError("yosys did not build the model, see model.log")
    except InterfaceError as problem:
        return verdict("DIFFERENT", str(problem))
    except UnitError as problem:
        return verdict("failed", str(problem))
    notes[0:0] = [f"{name} tied to 0" for name in tied]

    command = f"read_aiger proof.aig; strash; {prepare + '; ' if prepare else ''}{engine}; write_cex -n difference.cex"
    (folder / "abc.cmd").write_text(command + "\n")
    left = max(wall - round(time.time() - start), 1)
    try:
        code = run(["timeout", "--kill-after=30", str(left), "yosys-abc", "-c", command], folder, "abc.log",
                   timeout=left + 60)
    except subprocess.TimeoutExpired:
        code = 124
    found = abc_verdict((folder / "abc.log").read_text())
    detail = ", ".join(notes + ([prepare] if prepare else []) + [engine])
    if code in (124, 137):
        return verdict("undecided", f"{detail}, stopped at the wall of {wall} s")
    if code != 0 or found is None:
        return verdict("failed", f"{detail}, yosys-abc exit {code} with no verdict line, see abc.log")
    if found == "DIFFERENT" and abstract:
        return verdict("undecided", f"{detail}, a difference of the abstract model, which no product may make")
    if found == "DIFFERENT":
        if not (folder / "difference.cex").exists():
            return verdict("failed", f"{detail}, a difference without its counterexample, see abc.log")
        difference_inputs(folder)
        return verdict("BROKEN" if rule else found, f"{detail}, inputs per cycle in difference.txt")
    return verdict(found, detail)


def changed_modules(golden, candidate):
    """Modules of the candidate's files that differ from the golden's file of the same name."""
    modules = []
    for path in sorted(candidate.glob("*.sv")):
        other = golden / path.name
        if other.is_file() and other.read_bytes() != path.read_bytes():
            modules += re.findall(r"^module ([a-z_0-9]+)", path.read_text(), re.M)
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("golden", type=pathlib.Path)
    parser.add_argument("candidate", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("units", nargs="*")
    parser.add_argument("--changed", action="store_true")
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--engine", default="pdr")
    arguments = parser.parse_args()
    golden, candidate = arguments.golden.resolve(), arguments.candidate.resolve()

    unknown = sorted(set(arguments.units) - set(UNITS))
    if unknown:
        parser.error(f"unknown units {' '.join(unknown)}; the units are {' '.join(sorted(UNITS))}")
    for folder in (golden, candidate):
        if not sorted(folder.glob("*.sv")):
            parser.error(f"no .sv file in {folder}")
    units = list(arguments.units)
    if arguments.changed:
        changed = changed_modules(golden, candidate)
        print(f"modules that differ from the golden: {' '.join(changed) or 'none'}")
        for module in changed:
            for unit in MODULE_UNITS.get(module, []):
                if unit not in units:
                    units.append(unit)
        without = [module for module in changed if module not in MODULE_UNITS]
        if without:
            print(f"no open unit stands for {' '.join(without)}")
    print(f"units: {' '.join(units) or 'none'}")

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        lines = list(pool.map(lambda unit: prove(unit, golden, candidate, out, arguments.wall, arguments.engine), units))
    table = [f"{'unit':<24} {'verdict':<10} {'seconds':>6}  detail"] + lines
    (out / "results.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))
    refused = [line.split()[0] for line in lines if line.split()[1] not in ("proved", "undecided")]
    if refused:
        print(f"{' '.join(refused)}: a difference, a broken rule or a failed run, which no other proof clears")
        return 1
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
