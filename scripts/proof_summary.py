#!/usr/bin/env python3
"""Whether every module that changed since the golden release is proved equal to it from reset by either prover, or
is declared to change on purpose and is proved by neither.

Usage: scripts/proof_summary.py RELEASE_DIR OPEN_RESULTS [--changes FILE]
       scripts/proof_summary.py --may-differ FILE CANDIDATE_RTL
RELEASE_DIR is the folder of the equivalence tool's proofs (results.txt, changed.txt, golden/rtl and candidate/rtl),
OPEN_RESULTS the open prover's table, and FILE the modules whose function changes on purpose, one a line with its
reason. The .sv files of golden/rtl and candidate/rtl are compared first, and the modules of the files that differ must
be those of changed.txt. A declared module must be among them, and neither its own proof by the equivalence tool nor
the units that stand for it may prove it equal, since then the declaration is wrong or the change does nothing.
The block counts as proved where the equivalence tool proved it whole, which fails where a module is declared, and it
may be found different only where a declared module lies within it. Where no module changed, every file of either side
must be in the other and equal byte for byte. Otherwise the block's own top, unless declared, may differ only by added
scan_en connections, which every unit's proof holds at 0, and each changed module that is not declared must be
proved: by the equivalence tool, or by the units that stand for it, each proved by either prover. The slicer stands on
two of them, its proof with the symbol link driven by the respreader's rule and the proof of that rule on the
respreader, and also on the respreader's own proof, since the respreader drives the link in the block.
Exits 0 only when every changed module is proved or declared; a missing table, row or file fails.
--may-differ prints the rows that the tables may hold as DIFFERENT: the declared modules, the units of the open
prover that stand for them, and the block where a declared module lies within it.
"""
import difflib
import pathlib
import re
import sys

TOP = "eigg_eq"

# module: the open prover's units and the equivalence tool's units that together stand for it, and whether the module
# alone, with its inputs free, may differ; only a module whose open unit drives its inputs by a proved rule may
OPEN_COVER = {
    "llr_formatter": (["llr_formatter"], [], False),
    "sequencer": (["sequencer"], [], False),
    "slicer": (["slicer_symbols", "respreader_symbol_rule"], ["respreader"], True),
}

# rule units hold whatever the module does, so a declared change never excuses one that breaks
RULE_UNITS = {"respreader_symbol_rule"}

SCAN_CONNECTION = re.compile(r"^\s*\.scan_en\s*\(scan_en\),?\s*$")
MODULE_LINE = re.compile(r"^module ([a-z_0-9]*)", re.M)


def table(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("unit"):
        raise SystemExit(f"FAIL  {path} has no table head")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 3:
            raise SystemExit(f"FAIL  {path}: a row that does not parse: {line!r}")
        rows[fields[0]] = fields[1]
    return rows


def declared_changes(path):
    """Module and reason of each line of the list of changes on purpose."""
    if not path.is_file():
        raise SystemExit(f"FAIL  {path} is missing")
    declared = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 1)
        if len(fields) < 2:
            raise SystemExit(f"FAIL  {path} line {number} gives no reason: {line!r}")
        if not re.fullmatch(r"[a-z_0-9]+", fields[0]):
            raise SystemExit(f"FAIL  {path} line {number} names no module: {line!r}")
        if fields[0] in declared:
            raise SystemExit(f"FAIL  {path} line {number} declares {fields[0]} a second time")
        declared[fields[0]] = fields[1]
    return declared


def module_bodies(rtl):
    bodies = {}
    for path in sorted(rtl.glob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            bodies[match.group(1)] = match.group(2)
    return bodies


def within(rtl, top):
    """The modules instantiated below top, top among them."""
    bodies = module_bodies(rtl)
    found, pending = {top}, [top]
    while pending:
        body = bodies.get(pending.pop(), "")
        for name in bodies:
            if name not in found and re.search(rf"^\s*{name}\s*(#|\w+\s*\()", body, re.M):
                found.add(name)
                pending.append(name)
    return found


def may_differ(declared, rtl):
    rows = set(declared)
    for module in declared:
        rows.update(unit for unit in OPEN_COVER.get(module, ([], [], False))[0] if unit not in RULE_UNITS)
    if rows and set(declared) & within(rtl, TOP):
        rows.add(TOP)
    return sorted(rows)


def compare_files(golden, candidate):
    """The .sv files of only one side, the files that differ, and the modules of those that differ."""
    golden_files = {path.name for path in golden.glob("*.sv")}
    candidate_files = {path.name for path in candidate.glob("*.sv")}
    only = [f"{name}: in the golden's rtl/, not the candidate's" for name in sorted(golden_files - candidate_files)]
    only += [f"{name}: in the candidate's rtl/, not the golden's" for name in sorted(candidate_files - golden_files)]
    differing = [name for name in sorted(golden_files & candidate_files)
                 if (golden / name).read_bytes() != (candidate / name).read_bytes()]
    modules = [module for name in differing for module in MODULE_LINE.findall((candidate / name).read_text())]
    return only, differing, modules, len(golden_files & candidate_files)


def top_only_scan(golden, candidate):
    """True where the candidate's top differs from the golden's only by added scan_en connections."""
    old = (golden / f"{TOP}.sv").read_text().splitlines()
    new = (candidate / f"{TOP}.sv").read_text().splitlines()
    for tag, old_start, old_end, new_start, new_end in difflib.SequenceMatcher(None, old, new, autojunk=False).get_opcodes():
        if tag == "equal":
            continue
        if tag != "insert" or not all(SCAN_CONNECTION.match(line) for line in new[new_start:new_end]):
            return False
    return True


def print_states(candidate, states, block):
    modules = sorted({module for path in candidate.glob("*.sv") for module in MODULE_LINE.findall(path.read_text())})
    print(f"{'module':<24} {'state':<20} detail")
    for module in modules:
        state, detail = states.get(module, ("unchanged", "equal to the golden's file"))
        if module == TOP and module not in states:
            detail = f"its own file equal to the golden's, the block {block} by the equivalence tool"
        print(f"{module:<24} {state:<20} {detail}")


def judge_declared(module, reason, release, opened):
    """A line on a declared module, and why it fails: a proof of equality by either prover or a proof not run."""
    verdicts = [f"{release.get(module, 'no row')} by the equivalence tool"]
    problems = []
    if release.get(module) in (None, "proved", "failed"):
        problems.append(f"{release.get(module, 'no row')} by the equivalence tool")
    cover = OPEN_COVER.get(module)
    if cover:
        open_units, release_units, _ = cover
        for unit in open_units:
            verdicts.append(f"{unit} {opened.get(unit, 'no row')} by the open prover")
            if opened.get(unit) in (None, "failed"):
                problems.append(f"{unit} {opened.get(unit, 'no row')} by the open prover")
        if release.get(module) != "proved" \
                and all(opened.get(unit) == "proved" or release.get(unit) == "proved" for unit in open_units) \
                and all(release.get(unit) == "proved" for unit in release_units):
            problems.append(f"proved equal by the open prover's {' and '.join(open_units)}")
    if problems:
        return f"FAIL  {module}: declared to change ({reason}), but {', '.join(problems)}", ", ".join(problems)
    return f"PASS  {module}: changed on purpose ({reason}), {', '.join(verdicts)}", None


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 3 and arguments[0] == "--may-differ":
        print("\n".join(may_differ(declared_changes(pathlib.Path(arguments[1])), pathlib.Path(arguments[2]))))
        return 0
    changes = None
    if len(arguments) == 4 and arguments[2] == "--changes":
        changes = pathlib.Path(arguments[3])
        arguments = arguments[:2]
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    release_dir, open_results = pathlib.Path(arguments[0]), pathlib.Path(arguments[1])
    for path in (release_dir / "results.txt", release_dir / "changed.txt", open_results,
                 release_dir / "golden" / "rtl" / f"{TOP}.sv", release_dir / "candidate" / "rtl" / f"{TOP}.sv"):
        if not path.is_file():
            raise SystemExit(f"FAIL  {path} is missing")
    release = table(release_dir / "results.txt")
    opened = table(open_results)
    changed = [line.strip() for line in (release_dir / "changed.txt").read_text().splitlines() if line.strip()]
    declared = declared_changes(changes) if changes else {}

    golden, candidate = release_dir / "golden" / "rtl", release_dir / "candidate" / "rtl"
    only, differing, modules, common = compare_files(golden, candidate)
    if sorted(modules) != sorted(changed):
        raise SystemExit(f"FAIL  changed.txt lists {' '.join(changed) or 'no module'}, "
                         f"but the files differ in {' '.join(modules) or 'no module'}")
    for name in differing:
        if not MODULE_LINE.search((candidate / name).read_text()):
            raise SystemExit(f"FAIL  {name} differs from the golden's and holds no module")
    unchanged = [module for module in declared if module not in changed]
    if unchanged:
        raise SystemExit(f"FAIL  declared to change, but equal to the golden's file or in no file: {' '.join(unchanged)}")

    if TOP not in release:
        raise SystemExit(f"FAIL  {release_dir / 'results.txt'} has no row for the block, {TOP}")

    inside = sorted(set(declared) & within(candidate, TOP))
    if release[TOP] == "DIFFERENT" and not inside:
        print(f"FAIL  {TOP}: DIFFERENT by the equivalence tool, with the block's own inputs")
        return 1
    if release[TOP] == "proved" and declared:
        print(f"FAIL  {TOP}: proved whole by the equivalence tool, so the declared changes of "
              f"{' '.join(sorted(declared))} leave its function as it was")
        return 1

    # with no module changed the files themselves decide, whatever the block's proof gave
    if not changed:
        print(f"{TOP}: the equivalence tool's proof of the block gave {release[TOP]}")
        if only:
            print("\n".join(f"FAIL  {text}" for text in only))
            print(f"{len(only)} files on one side only")
            return 1
        print(f"PASS  0 modules differ from the golden's rtl/; every file equal byte for byte ({common} files)")
        print_states(candidate, {}, release[TOP])
        return 0

    if release[TOP] == "proved":
        print(f"PASS  {TOP}: the block is proved whole by the equivalence tool")
        print_states(candidate, {module: ("proved", "within the block's proof") for module in changed}, release[TOP])
        return 0

    lines, failures, states = [], 0, {}
    if release[TOP] == "DIFFERENT":
        lines.append(f"{TOP}: DIFFERENT by the equivalence tool, as declared changes of {' '.join(inside)} lie within it, "
                     "so each changed module counts")
    else:
        lines.append(f"{TOP}: not proved whole ({release[TOP]}), so each changed module counts")
    for module in changed:
        if module in declared:
            line, problem = judge_declared(module, declared[module], release, opened)
            lines.append(line)
            failures += bool(problem)
            states[module] = ("not as declared", problem) if problem \
                else ("changed on purpose", f"{declared[module]} ({release[module]} by the equivalence tool)")
            continue
        if module == TOP:
            if top_only_scan(golden, candidate):
                lines.append(f"PASS  {TOP}: its own text differs only by added scan_en connections, held at 0 in every proof")
                states[module] = ("proved", "only scan_en connections added")
            else:
                lines.append(f"FAIL  {TOP}: its own text differs by more than added scan_en connections")
                states[module] = ("not proved", "its own text differs by more than scan_en connections")
                failures += 1
            continue
        if release.get(module) == "proved":
            lines.append(f"PASS  {module}: proved by the equivalence tool")
            states[module] = ("proved", "by the equivalence tool")
            continue
        cover = OPEN_COVER.get(module)
        if cover is None:
            lines.append(f"FAIL  {module}: {release.get(module, 'no row')} by the equivalence tool, and no open unit stands for it")
            states[module] = ("not proved", f"{release.get(module, 'no row')} by the equivalence tool")
            failures += 1
            continue
        open_units, release_units, different_alone = cover
        if release.get(module) == "DIFFERENT" and not different_alone:
            lines.append(f"FAIL  {module}: DIFFERENT by the equivalence tool, with its inputs free as in the block")
            states[module] = ("not proved", "DIFFERENT by the equivalence tool")
            failures += 1
            continue
        missing = [f"{unit} ({opened.get(unit, 'no row')}, open prover)" for unit in open_units
                   if opened.get(unit) != "proved" and release.get(unit) != "proved"]
        missing += [f"{unit} ({release.get(unit, 'no row')}, equivalence tool)" for unit in release_units
                    if release.get(unit) != "proved"]
        if missing:
            lines.append(f"FAIL  {module}: not proved, wanting {', '.join(missing)}")
            states[module] = ("not proved", f"wanting {', '.join(missing)}")
            failures += 1
        else:
            lines.append(f"PASS  {module}: {release.get(module, 'no row')} by the equivalence tool alone, proved by the open prover's "
                         f"{' and '.join(open_units)}" + (f" with the equivalence tool's {' and '.join(release_units)}"
                                                           if release_units else ""))
            states[module] = ("proved", f"by the open prover's {' and '.join(open_units)}")
    print("\n".join(lines))
    print_states(candidate, states, release[TOP])
    if failures:
        print(f"{failures} changed modules or tops not proved or not as declared")
        return 1
    print(f"every module that differs from the golden's rtl/ is proved or changed on purpose ({len(changed)} files "
          f"changed, {len(declared)} modules declared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
