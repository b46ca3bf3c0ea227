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
RUN_TIMEOUT = 600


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


def reference_tree(commit, work):
    """rtl/ of the release commit, with its eco/rtl.patch applied where the commit has one."""
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    has_patch = subprocess.run(["git", "-C", str(ROOT), "cat-file", "-e", f"{commit}:eco/rtl.patch"],
                               capture_output=True).returncode == 0
    paths = ["rtl"] + (["eco/rtl.patch"] if has_patch else [])
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit] + paths, capture_output=True)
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
    return work / "rtl", has_patch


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


def build_bench(rtl, design, extra, work, threads):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v", srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [srams / f"{macro}.v" for macro in design["macros"]]
    sources = [rtl / Path(name).name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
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


def run_bench(bench, plusarg, period, work, traced, counted):
    name = plusarg.split("=", 1)[1]
    command = [str(bench), plusarg, f"+period_ns={period}"]
    if traced:
        command.append(f"+trace={work / (name + '.trace')}")
    if counted:
        command.append(f"+sram_counts={work / (name + '.sram')}")
    status = run_command(command, cwd=ROOT, log=work / f"{name}.log", timeout=RUN_TIMEOUT)
    return name, status


def run_all(bench, design, period, work, jobs, traced, counted):
    plusargs = design["bench"]["plusargs"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = pool.map(lambda plusarg: run_bench(bench, plusarg, period, work, traced, counted), plusargs)
        return dict(results)


def verdict(work, name, status):
    log = work / f"{name}.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    found = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, re.M)
    if status is None:
        return False, f"timed out after {RUN_TIMEOUT} s"
    if not found:
        return False, f"no verdict line (exit {status})"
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
    cycles = {"clk": 0, "ctrl_clk": 0}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if fields[0] in cycles and len(fields) == len(ports) + 2:
            cycles[fields[0]] += 1
        elif not (fields[0] == "end" and number == len(lines)):
            raise CheckError(f"{path} line {number} does not parse: {line}")
    complete = lines[-1].startswith("end ")
    return lines[1:-1] if complete else lines[1:], cycles, complete


def compare_run(name, reference, candidate, ports):
    try:
        reference_lines, reference_cycles, reference_end = read_trace(reference / f"{name}.trace", ports)
        candidate_lines, candidate_cycles, candidate_end = read_trace(candidate / f"{name}.trace", ports)
    except CheckError as error:
        return False, str(error)
    for reference_line, candidate_line in zip(reference_lines, candidate_lines):
        if reference_line == candidate_line:
            continue
        reference_fields = reference_line.split()
        candidate_fields = candidate_line.split()
        if reference_fields[:2] != candidate_fields[:2]:
            return False, (f"first difference at {reference_fields[0]} cycle {reference_fields[1]}: the candidate has "
                           f"{candidate_fields[0]} cycle {candidate_fields[1]} there")
        differing = [f"{port} reference {a} candidate {b}"
                     for port, a, b in zip(ports, reference_fields[2:], candidate_fields[2:]) if a != b]
        return False, f"first difference at {reference_fields[0]} cycle {reference_fields[1]}: {', '.join(differing)}"
    counted = ", ".join(f"{reference_cycles[clock]} {clock}" for clock in reference_cycles)
    if reference_cycles != candidate_cycles:
        other = ", ".join(f"{candidate_cycles[clock]} {clock}" for clock in candidate_cycles)
        return False, f"equal over the shorter trace, but the reference has {counted} cycles and the candidate {other}"
    if not (reference_end and candidate_end):
        return False, f"equal over {counted} cycles, but a trace was not closed at the end of the run"
    return True, f"{counted} cycles compared, equal"


def main():
    parser = argparse.ArgumentParser(description="Outputs of the top in every cycle of every bench run, "
                                     "candidate RTL against the RTL of a golden release.")
    parser.add_argument("--rtl", default="rtl", help="candidate RTL folder (default rtl)")
    parser.add_argument("--patch", help="patch applied to a copy of the candidate")
    parser.add_argument("--reference", default="1a6f3b5",
                        help="golden release commit (default release 1.3); its rtl/ takes its eco/rtl.patch where it has one")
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
    names = [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"]]
    failures = []

    try:
        reference_rtl, patched = reference_tree(args.reference, reference)
        candidate_rtl = candidate_tree(Path(args.rtl).resolve(), args.patch, candidate)
        ports = traced_ports()
        for label, rtl in (("reference", reference_rtl), ("candidate", candidate_rtl)):
            top_ports = output_ports(rtl, design["top"])
            if sorted(top_ports) != sorted(ports):
                raise CheckError(f"the {label} top has outputs {' '.join(top_ports)}, the trace writes {' '.join(ports)}")
        if plain.exists():
            shutil.rmtree(plain)
        plain.mkdir()
        print(f"reference: rtl/ of {args.reference}" + (" with its eco/rtl.patch" if patched else "")
              + f"; candidate: {args.rtl}"
              + (f" with {args.patch}" if args.patch else ""))

        reference_bench = build_bench(reference_rtl, design, [TRACE_SOURCE], reference, jobs)
        candidate_bench = build_bench(candidate_rtl, design, [TRACE_SOURCE, SRAM_SOURCE], candidate, jobs)
        plain_bench = build_bench(candidate_rtl, design, [], plain, jobs)
    except CheckError as error:
        print(f"FAIL  {error}")
        print("trace compare: FAIL")
        return 1

    reference_status = run_all(reference_bench, design, period, reference, jobs, True, False)
    candidate_status = run_all(candidate_bench, design, period, candidate, jobs, True, True)
    plain_status = run_all(plain_bench, design, period, plain, jobs, False, False)

    for name in names:
        problems = []
        for label, folder, status in (("reference", reference, reference_status), ("candidate", candidate, candidate_status)):
            passed, line = verdict(folder, name, status[name])
            if not passed:
                problems.append(f"{label} bench: {line}")

        # the recording modules must leave the bench's own output as it is without them
        plain_log = plain / f"{name}.log"
        traced_log = candidate / f"{name}.log"
        if plain_status[name] != candidate_status[name] or bench_lines(plain_log) != bench_lines(traced_log):
            problems.append("the bench prints otherwise with the recording modules bound in")

        equal, text = compare_run(name, reference, candidate, ports)
        if equal and not problems:
            print(f"PASS  {name}: {text}")
        else:
            failures.append(name)
            print(f"FAIL  {name}: {'; '.join([text] + problems)}")

    print(f"trace compare: {len(names) - len(failures)} of {len(names)} runs equal, "
          + ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
