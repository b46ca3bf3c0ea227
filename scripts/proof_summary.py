#!/usr/bin/env python3
"""Whether every module that changed since the golden release is proved equal to it from reset, by either prover.

Usage: scripts/proof_summary.py RELEASE_DIR OPEN_RESULTS
RELEASE_DIR is the folder of the equivalence tool's proofs (results.txt, changed.txt, golden/rtl and candidate/rtl),
OPEN_RESULTS the open prover's table. The .sv files of golden/rtl and candidate/rtl are compared first, and the
modules of the files that differ must be those of changed.txt. The block counts as proved where the equivalence tool
proved it whole, and fails where it found the block different. Where no module changed, every file of either side
must be in the other and equal byte for byte. Otherwise the block's own top may differ only by added scan_en
connections, which every unit's proof holds at 0, and each changed module must be proved: by the equivalence tool, or
by the units that stand for it, each proved by either prover. The slicer stands on two of them, its proof with the
symbol link driven by the respreader's rule and the proof of that rule on the respreader, and also on the
respreader's own proof, since the respreader drives the link in the block.
Exits 0 only when every changed module is proved; a missing table, row or file fails.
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


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    release_dir, open_results = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    for path in (release_dir / "results.txt", release_dir / "changed.txt", open_results,
                 release_dir / "golden" / "rtl" / f"{TOP}.sv", release_dir / "candidate" / "rtl" / f"{TOP}.sv"):
        if not path.is_file():
            raise SystemExit(f"FAIL  {path} is missing")
    release = table(release_dir / "results.txt")
    opened = table(open_results)
    changed = [line.strip() for line in (release_dir / "changed.txt").read_text().splitlines() if line.strip()]

    golden, candidate = release_dir / "golden" / "rtl", release_dir / "candidate" / "rtl"
    only, differing, modules, common = compare_files(golden, candidate)
    if sorted(modules) != sorted(changed):
        raise SystemExit(f"FAIL  changed.txt lists {' '.join(changed) or 'no module'}, "
                         f"but the files differ in {' '.join(modules) or 'no module'}")
    for name in differing:
        if not MODULE_LINE.search((candidate / name).read_text()):
            raise SystemExit(f"FAIL  {name} differs from the golden's and holds no module")

    if TOP not in release:
        raise SystemExit(f"FAIL  {release_dir / 'results.txt'} has no row for the block, {TOP}")

    if release[TOP] == "DIFFERENT":
        print(f"FAIL  {TOP}: DIFFERENT by the equivalence tool, with the block's own inputs")
        return 1

    # with no module changed the files themselves decide, whatever the block's proof gave
    if not changed:
        print(f"{TOP}: the equivalence tool's proof of the block gave {release[TOP]}")
        if only:
            print("\n".join(f"FAIL  {text}" for text in only))
            print(f"{len(only)} files on one side only")
            return 1
        print(f"PASS  0 modules differ from the golden's rtl/; every file equal byte for byte ({common} files)")
        return 0

    lines, failures = [], 0
    if release[TOP] == "proved":
        print(f"PASS  {TOP}: the block is proved whole by the equivalence tool")
        return 0
    lines.append(f"{TOP}: not proved whole ({release[TOP]}), so each changed module counts")
    if TOP in changed:
        if top_only_scan(golden, candidate):
            lines.append(f"PASS  {TOP}: its own text differs only by added scan_en connections, held at 0 in every proof")
        else:
            lines.append(f"FAIL  {TOP}: its own text differs by more than added scan_en connections")
            failures += 1
    for module in changed:
        if module == TOP:
            continue
        if release.get(module) == "proved":
            lines.append(f"PASS  {module}: proved by the equivalence tool")
            continue
        cover = OPEN_COVER.get(module)
        if cover is None:
            lines.append(f"FAIL  {module}: {release.get(module, 'no row')} by the equivalence tool, and no open unit stands for it")
            failures += 1
            continue
        open_units, release_units, different_alone = cover
        if release.get(module) == "DIFFERENT" and not different_alone:
            lines.append(f"FAIL  {module}: DIFFERENT by the equivalence tool, with its inputs free as in the block")
            failures += 1
            continue
        missing = [f"{unit} ({opened.get(unit, 'no row')}, open prover)" for unit in open_units
                   if opened.get(unit) != "proved" and release.get(unit) != "proved"]
        missing += [f"{unit} ({release.get(unit, 'no row')}, equivalence tool)" for unit in release_units
                    if release.get(unit) != "proved"]
        if missing:
            lines.append(f"FAIL  {module}: not proved, wanting {', '.join(missing)}")
            failures += 1
        else:
            lines.append(f"PASS  {module}: {release.get(module, 'no row')} by the equivalence tool alone, proved by the open prover's "
                         f"{' and '.join(open_units)}" + (f" with the equivalence tool's {' and '.join(release_units)}"
                                                           if release_units else ""))
    print("\n".join(lines))
    if failures:
        print(f"{failures} changed modules or tops not proved")
        return 1
    print(f"every module that differs from the golden's rtl/ is proved ({len(changed)} files changed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
