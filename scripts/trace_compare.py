#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TRACE_SOURCE = ROOT / "tests/trace/eigg_eq_trace.sv"
SRAM_SOURCE = ROOT / "tests/trace/sram_access.sv"
DIFFERENCES = ROOT / "tests/trace/differences.txt"
RUN_TIMEOUT = 600
CLOCKS = ("clk", "ctrl_clk")


class CheckError(Exception):
    pass


def run_command(command, cwd=None, log=None, timeout=None):
    output = open(log, "w") if log else subprocess.DEVNULL
    try:
        return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None
    finally:
        if log:
            output.close()


def git_has(commit, path):
    return subprocess.run(["git", "-C", str(ROOT), "cat-file", "-e", f"{commit}:{path}"], capture_output=True).returncode == 0


def reference_tree(commit, work):
    """RTL, bench, case files and design description of the release commit, with its eco/rtl.patch where it has one."""
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    paths = ["rtl", "tb", "tests/cases", "design.json"]
    missing = [path for path in paths if not git_has(commit, path)]
    if missing:
        raise CheckError(f"{commit} has no {' '.join(missing)}")
    has_patch = git_has(commit, "eco/rtl.patch")
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit] + paths + (["eco/rtl.patch"] if has_patch else []),
                             capture_output=True)
    if archive.returncode != 0:
        raise CheckError(f"git archive of {commit} failed: {archive.stderr.decode().strip()}")
    if subprocess.run(["tar", "-x", "-C", str(work)], input=archive.stdout).returncode != 0:
        raise CheckError(f"the archive of {commit} does not unpack")
    if has_patch:
        with open(work / "eco/rtl.patch") as patch_text:
            patched = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "--quiet"], cwd=work,
                                     stdin=patch_text)
        if patched.returncode != 0:
            raise CheckError(f"eco/rtl.patch of {commit} does not apply to its rtl/")
    return has_patch


def candidate_tree(rtl, patch, work):
    if not rtl.is_dir():
        raise CheckError(f"no RTL folder {rtl}")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    shutil.copytree(rtl, work / "rtl")
    if patch:
        with open(patch) as patch_text:
            patched = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "--quiet"], cwd=work, stdin=patch_text)
        if patched.returncode != 0:
            raise CheckError(f"{patch} does not apply to the candidate")
    return work / "rtl"


def read_differences(path, names):
    """Run name and reason of each declared difference."""
    if not path.is_file():
        raise CheckError(f"no differences file {path}")
    declared = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 1)
        if len(fields) < 2:
            raise CheckError(f"{path} line {number} gives no reason: {line}")
        name, reason = fields
        if name not in names:
            raise CheckError(f"{path} line {number} names no run of the candidate: {name}")
        if name in declared:
            raise CheckError(f"{path} line {number} declares {name} a second time")
        declared[name] = reason
    return declared


def output_ports(rtl, top):
    text = (rtl / f"{top}.sv").read_text()
    module = re.search(rf"\bmodule\s+{top}\b.*?\);", text, re.S)
    if not module:
        raise CheckError(f"no module {top} in {rtl / (top + '.sv')}")
    header = re.sub(r"//.*", "", module.group(0))
    return re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header)


def traced_ports():
    text = TRACE_SOURCE.read_text()
    header = re.search(r'"ports ([\w ]+)"', text)
    if not header:
        raise CheckError(f"no port list in {TRACE_SOURCE.relative_to(ROOT)}")
    return header.group(1).split()


def run_names(design):
    return [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"]]


def build_bench(tree, rtl, design, extra, work, threads):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v", srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [srams / f"{macro}.v" for macro in design["macros"]]
    sources = [rtl / Path(name).name for name in design["files"]]
    bench = [tree / name for name in design["bench"]["files"]]
    missing = [str(path) for path in sources + bench + models + extra if not path.is_file()]
    if missing:
        raise CheckError(f"missing sources: {' '.join(missing)}")
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"], "-DFUNCTIONAL",
               "--top-module", design["bench"]["top"], "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
               "--Mdir", str(work / "obj"), "-o", "bench"]
    command += [str(path) for path in sources + bench + extra + models]
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")
    if run_command(command, log=work / "build.log") != 0:
        raise CheckError(f"the bench does not build on {rtl} (see {work / 'build.log'})")
    return work / "obj/bench"


def run_bench(bench, tree, plusarg, period, work, traced, counted):
    name = plusarg.split("=", 1)[1]
    command = [str(bench), plusarg, f"+period_ns={period}"]
    if traced:
        command.append(f"+trace={work / (name + '.trace')}")
    if counted:
        command.append(f"+sram_counts={work / (name + '.sram')}")
    status = run_command(command, cwd=tree, log=work / f"{name}.log", timeout=RUN_TIMEOUT)
    return name, status


def run_all(bench, tree, plusargs, period, work, jobs, traced, counted):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = pool.map(lambda plusarg: run_bench(bench, tree, plusarg, period, work, traced, counted), plusargs)
        return dict(results)


def verdict(work, tree, name, status):
    log = work / f"{name}.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    found = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, re.M)
    if status is None:
        return False, f"timed out after {RUN_TIMEOUT} s"
    if not found:
        return False, f"no verdict line (exit {status})"

    # older benches read their cases relative to the folder they run in, so the line that names the case file is the
    # only proof that a tree ran its own
    case = re.search(r"^case (\S+): ", text, re.M)
    expected = tree / "tests/cases" / f"{name}.txt"
    if not case or (tree / case.group(1)).resolve() != expected.resolve():
        return False, f"the bench did not read {expected} ({case.group(1) if case else 'no case line'})"
    return status == 0 and found[-1] == "BENCH PASS", found[-1]


def bench_lines(path):
    # the simulator's closing report gives wall times, which differ between any two runs
    return [line for line in path.read_text(errors="replace").splitlines() if not line.startswith("- ")]


def read_trace(path, ports):
    if not path.exists():
        raise CheckError(f"no trace {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise CheckError(f"empty trace {path}")
    if lines[0].split()[1:] != ports:
        raise CheckError(f"{path} does not start with the port list")
    cycles = dict.fromkeys(CLOCKS, 0)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if fields[0] in cycles and len(fields) == len(ports) + 2:
            cycles[fields[0]] += 1
        elif not (fields[0] == "end" and number == len(lines)):
            raise CheckError(f"{path} line {number} does not parse: {line}")
    complete = lines[-1].startswith("end ")
    return lines[1:-1] if complete else lines[1:], cycles, complete


def compare_run(name, reference, candidate, ports):
    """Whether the run is equal, the text of the first difference, and the differing edges per port and clock."""
    reference_lines, reference_cycles, reference_end = read_trace(reference / f"{name}.trace", ports)
    candidate_lines, candidate_cycles, candidate_end = read_trace(candidate / f"{name}.trace", ports)
    if not (reference_end and candidate_end):
        raise CheckError("a trace was not closed at the end of the run")

    first = None
    counts = {}
    for reference_line, candidate_line in zip(reference_lines, candidate_lines):
        if reference_line == candidate_line:
            continue
        reference_fields = reference_line.split()
        candidate_fields = candidate_line.split()
        if reference_fields[:2] != candidate_fields[:2]:
            raise CheckError(f"the traces lose step at {reference_fields[0]} cycle {reference_fields[1]}: the candidate "
                             f"has {candidate_fields[0]} cycle {candidate_fields[1]} there")
        clock = reference_fields[0]
        differing = [(port, a, b) for port, a, b in zip(ports, reference_fields[2:], candidate_fields[2:]) if a != b]
        for port, _, _ in differing:
            counts[(port, clock)] = counts.get((port, clock), 0) + 1
        if first is None:
            values = ", ".join(f"{port} reference {a} candidate {b}" for port, a, b in differing)
            first = f"first difference at {clock} cycle {reference_fields[1]}: {values}"

    counted = ", ".join(f"{reference_cycles[clock]} {clock}" for clock in CLOCKS)
    if reference_cycles != candidate_cycles:
        other = ", ".join(f"{candidate_cycles[clock]} {clock}" for clock in CLOCKS)
        lengths = f"the reference has {counted} cycles and the candidate {other}"
        first = f"{first}; {lengths}" if first else f"equal over the shorter trace, but {lengths}"
    if first is None:
        return True, f"{counted} cycles compared, equal", counts
    return False, first, counts


def shown(path):
    path = path.resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def port_counts(counts, ports):
    parts = []
    for port in ports:
        edges = [f"{counts[(port, clock)]} {clock}" for clock in CLOCKS if (port, clock) in counts]
        if edges:
            parts.append(f"{port} at {' and '.join(edges)}")
    return ", ".join(parts) or "none within the shorter trace"


def main():
    parser = argparse.ArgumentParser(description="Outputs of the top in every cycle of every bench run, "
                                     "candidate RTL against the RTL of a golden release.")
    parser.add_argument("--rtl", default="rtl", help="candidate RTL folder (default rtl)")
    parser.add_argument("--patch", help="patch applied to a copy of the candidate")
    parser.add_argument("--reference", default="1a6f3b5",
                        help="golden release commit (default release 1.3), whose own bench, cases and runs it takes; "
                        "its rtl/ takes its eco/rtl.patch where it has one")
    parser.add_argument("--differences", type=Path, default=DIFFERENCES,
                        help="runs declared to differ from the reference, one a line with its reason "
                        "(default tests/trace/differences.txt)")
    parser.add_argument("--work", required=True, help="build folder of the comparison")
    parser.add_argument("--jobs", type=int, default=4, help="parallel runs and build threads, at most 4")
    args = parser.parse_args()

    jobs = max(1, min(args.jobs, 4))
    design = json.loads((ROOT / "design.json").read_text())
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    work = Path(args.work).resolve()
    reference = work / "reference"
    candidate = work / "candidate"
    plain = work / "plain"
    names = run_names(design)
    failures = []

    try:
        declared = read_differences(args.differences, names)
        patched = reference_tree(args.reference, reference / "tree")
        reference_design = json.loads((reference / "tree/design.json").read_text())
        reference_names = run_names(reference_design)
        reference_rtl = reference / "tree/rtl"
        candidate_rtl = candidate_tree(Path(args.rtl).resolve(), args.patch, candidate)
        ports = traced_ports()
        for label, rtl in (("reference", reference_rtl), ("candidate", candidate_rtl)):
            top_ports = output_ports(rtl, design["top"])
            if sorted(top_ports) != sorted(ports):
                raise CheckError(f"the {label} top has outputs {' '.join(top_ports)}, the trace writes {' '.join(ports)}")
        if plain.exists():
            shutil.rmtree(plain)
        plain.mkdir()
        print(f"reference: rtl/, bench, cases and runs of {args.reference}" + (" with its eco/rtl.patch" if patched else "")
              + f"; candidate: {args.rtl}" + (f" with {args.patch}" if args.patch else "")
              + " and the bench, cases and runs of the working tree"
              + f"; declared differences: {len(declared)} in {shown(args.differences)}")

        reference_bench = build_bench(reference / "tree", reference_rtl, reference_design, [TRACE_SOURCE], reference, jobs)
        candidate_bench = build_bench(ROOT, candidate_rtl, design, [TRACE_SOURCE, SRAM_SOURCE], candidate, jobs)
        plain_bench = build_bench(ROOT, candidate_rtl, design, [], plain, jobs)
    except CheckError as error:
        print(f"FAIL  {error}")
        print("trace compare: FAIL")
        return 1

    reference_status = run_all(reference_bench, reference / "tree", reference_design["bench"]["plusargs"], period,
                               reference, jobs, True, False)
    candidate_status = run_all(candidate_bench, ROOT, design["bench"]["plusargs"], period, candidate, jobs, True, True)
    plain_status = run_all(plain_bench, ROOT, design["bench"]["plusargs"], period, plain, jobs, False, False)

    equal_runs, differing_runs, new_runs = 0, 0, 0
    for name in names:
        problems = []
        trees = [("candidate", candidate, ROOT, candidate_status)]
        if name in reference_names:
            trees.insert(0, ("reference", reference, reference / "tree", reference_status))
        for label, folder, tree, status in trees:
            passed, line = verdict(folder, tree, name, status[name])
            if not passed:
                problems.append(f"{label} bench: {line}")

        # the recording modules must leave the bench's own output as it is without them
        plain_log = plain / f"{name}.log"
        traced_log = candidate / f"{name}.log"
        if plain_status[name] != candidate_status[name] or bench_lines(plain_log) != bench_lines(traced_log):
            problems.append("the bench prints otherwise with the recording modules bound in")

        if name not in reference_names:
            if name in declared:
                problems.append("declared to differ, but the reference has no such run to compare with")
            if problems:
                failures.append(name)
                print(f"FAIL  {name}: a new run; {'; '.join(problems)}")
            else:
                new_runs += 1
                print(f"NEW   {name}: a run of the candidate only, BENCH PASS, not compared")
            continue

        try:
            equal, text, counts = compare_run(name, reference, candidate, ports)
        except CheckError as error:
            failures.append(name)
            print(f"FAIL  {name}: {'; '.join([str(error)] + problems)}")
            continue

        details = []
        if name in declared:
            details.append(f"declared: {declared[name]}")
            text = f"{'declared to differ, but' if equal else 'differs as declared,'} {text}"
        elif not equal:
            details.append("not declared to differ")
        if not equal:
            details.append(f"differing edges: {port_counts(counts, ports)}")

        if problems or equal == (name in declared):
            failures.append(name)
            print(f"FAIL  {name}: {'; '.join([text] + problems)}")
        elif equal:
            equal_runs += 1
            print(f"PASS  {name}: {text}")
        else:
            differing_runs += 1
            print(f"PASS  {name}: {text}")
        for line in details:
            print(f"      {line}")

    dropped = [name for name in reference_names if name not in names]
    for name in dropped:
        failures.append(name)
        print(f"FAIL  {name}: a run of the reference that the candidate no longer has")

    print(f"trace compare: {equal_runs} of {len(names)} runs equal, {differing_runs} differ as declared, "
          f"{new_runs} new, {len(dropped)} dropped, " + ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
