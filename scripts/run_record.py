#!/usr/bin/env python3
"""Usage: run_record.py SIGNOFF_FOLDER CLOCK_LOG_SLOW CLOCK_LOG_FAST ELECTROMIGRATION_REPORT

Writes the figures section of a run record in reStructuredText from the reports of a
sign-off run, the routed clock reports and the current-density report. Every figure
must be found: a missing file, section or line stops it with exit status 1."""

import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def need(match, what):
    if not match:
        raise Missing(what)
    return match


# timing paths
def read_paths(path):
    text = Path(path).read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = need(re.match(r"Startpoint: (\S+)", block), f"startpoint in {path}").group(1)
        end = need(re.search(r"^Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block, re.M), f"endpoint of {start} in {path}")
        group = need(re.search(r"^Path Group: (.+)$", block, re.M), f"path group of {start} in {path}").group(1)
        slack = need(re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M), f"slack of {start} in {path}")
        arrival = need(re.search(r"^\s+(-?[\d.]+)\s+data arrival time", block, re.M), f"arrival of {start} in {path}")
        halves = block.split("data arrival time", 1)
        steps = re.findall(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+) [v^] (\S+) \((\S+)\)", halves[0], re.M)
        launch = None
        port = False
        data = []
        for delay, time, pin, cell in steps:
            if launch is None and (pin == start or pin.startswith(start + "/")):
                launch = float(time)
                port = pin == start
            elif launch is not None:
                data.append((float(delay), pin, cell))
        capture = None
        for delay, time, pin, cell in re.findall(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+) [v^] (\S+) \((\S+)\)", halves[1], re.M):
            if pin.startswith(end.group(1) + "/"):
                capture = float(time)
        library = re.search(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+library (setup|hold|recovery|removal) time", halves[1], re.M)
        paths.append({
            "start": start, "end": end.group(1), "check": end.group(2), "group": group,
            "slack": float(slack.group(1)), "arrival": float(arrival.group(1)),
            "launch": launch, "port": port, "capture": capture, "cells": len(data),
            "largest": max(data) if data else None,
            "library": float(library.group(1)) if library else None,
        })
    if not paths:
        raise Missing(f"no path in {path}")
    return paths


def explain(path):
    lines = [f"``{path['start']}`` to ``{path['end']}``, slack {path['slack']:+.3f} ns ({path['group']})"]
    detail = []
    if path["launch"] is not None:
        detail.append(f"{'input at the port' if path['port'] else 'launch clock'} {path['launch']:.3f} ns")
    detail.append(f"data arrival {path['arrival']:.3f} ns over {path['cells']} stages")
    if path["largest"]:
        delay, pin, cell = path["largest"]
        detail.append(f"largest stage {pin} ({cell}) {delay:.3f} ns")
    if path["capture"] is not None:
        detail.append(f"capture clock {path['capture']:.3f} ns")
    if path["library"] is not None:
        detail.append(f"library time {path['library']:+.3f} ns")
    return lines[0], ", ".join(detail)


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append("   * - " + str(row[0]))
        out.extend("     - " + str(cell) for cell in row[1:])
    return out + [""]


def main(argv):
    if len(argv) != 5:
        print(__doc__)
        return 1
    folder, clock_slow, clock_fast, electromigration = map(Path, argv[1:])
    report = json.loads((folder / "report.json").read_text())
    checks = report["checks"]
    out = []

    # worst setup paths
    setup = [p for p in read_paths(folder / "timing/func/slow_1p08V_125C/setup.rpt") if p["group"] != "asynchronous"]
    setup.sort(key=lambda p: p["slack"])
    out += ["Worst setup paths, func mode, slow corner", "~" * 41, ""]
    for index, path in enumerate(setup[:5], 1):
        title, detail = explain(path)
        out += [f"{index}. {title}", f"   {detail}.", ""]

    # worst hold path of each mode and corner
    out += ["Worst hold path of each mode and corner", "~" * 39, ""]
    for mode in ("func", "shift"):
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            hold = [p for p in read_paths(folder / f"timing/{mode}/{corner}/hold.rpt") if p["group"] != "asynchronous"]
            worst = min(hold, key=lambda p: p["slack"])
            title, detail = explain(worst)
            out += [f"* {mode}, {corner.split('_')[0]}: {title}", f"  {detail}.", ""]

    # static drop and current density
    rows = []
    for item in checks["ir"]["items"]:
        match = need(re.match(r"drop/(\w+)$", item["name"]), f"ir item {item['name']}")
        figure = need(re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item["text"]), f"ir text {item['text']}")
        rows.append([match.group(1), f"{float(figure.group(1)):.3f}%", f"{figure.group(3)} mV", f"{figure.group(2)}%", f"``{figure.group(4)}``"])
    if len(rows) != 2:
        raise Missing("static drop of both rails")
    out += ["Static IR drop and current density", "~" * 34, ""]
    out += table(["Rail", "Drop", "Drop", "Limit", "Worst instance"], rows)
    segments = re.findall(r"^(?:PASS|FAIL)  (\w+) (\w+): ([\d.e+-]+) mA against ([\d.e+-]+) mA \(([\d.]+)%\) at (.+)$",
                          Path(electromigration).read_text(), re.M)
    for net in ("VDD", "VSS"):
        worst = max((s for s in segments if s[0] == net), key=lambda s: float(s[4]), default=None)
        worst = need(worst, f"current density of {net}")
        out += [f"* Worst current density of {net}: {worst[4]}% of the limit on {worst[1]}"
                f" ({worst[2]} mA against {worst[3]} mA at {worst[5]})."]
    out += [""]

    # clocks
    rows = []
    for corner, log in (("slow", clock_slow), ("fast", clock_fast)):
        text = Path(log).read_text()
        for clock in ("clk", "ctrl_clk"):
            skew = need(re.search(rf"^(?:PASS|FAIL)  {clock} at {corner}: skew ([\d.]+) ns over (\d+) registers", text, re.M), f"skew of {clock} at {corner}")
            insertion = need(re.search(rf"^(?:PASS|FAIL)  {clock} at {corner}: insertion delay ([\d.]+) to ([\d.]+) ns, mean ([\d.]+) ns", text, re.M), f"insertion of {clock} at {corner}")
            rows.append([clock, corner, f"{insertion.group(1)} to {insertion.group(2)} ns", f"{insertion.group(3)} ns", f"{skew.group(1)} ns", skew.group(2)])
    out += ["Clock trees", "~" * 11, ""]
    out += table(["Clock", "Corner", "Insertion delay", "Mean", "Skew", "Registers"], rows)

    # memory reads with their clock lead
    logs = {"slow": Path(clock_slow).read_text(), "fast": Path(clock_fast).read_text()}
    memories = sorted(set(re.findall(r"^memory (\S+) at slow:", logs["slow"], re.M)))
    if not memories:
        raise Missing("memory read paths in the slow clock report")
    rows = []
    for memory in memories:
        row = [f"``{memory.split('.')[0]}``"]
        for corner in ("slow", "fast"):
            lead = need(re.search(rf"^(?:PASS|FAIL)  clk at {corner}: {re.escape(memory)}/A_CLK ([\d.]+) ns, (-?[\d.]+) ns ahead", logs[corner], re.M),
                        f"clock lead of {memory} at {corner}")
            row.append(f"{float(lead.group(2)):.3f} ns")
        paths = {}
        for corner in ("slow", "fast"):
            paths[corner] = need(re.search(rf"^memory {re.escape(memory)} at {corner}: read setup slack (-?[\d.]+) ns to \S+, input setup slack (-?[\d.]+) ns, input hold slack (-?[\d.]+) ns", logs[corner], re.M),
                                 f"paths of {memory} at {corner}")
        row += [f"{float(paths['slow'].group(1)):+.3f} ns", f"{float(paths['slow'].group(2)):+.3f} ns", f"{float(paths['fast'].group(3)):+.3f} ns"]
        rows.append(row)
    out += ["Memory reads and clock lead", "~" * 27, ""]
    out += table(["Memory", "Lead, slow", "Lead, fast", "Read setup, slow", "Input setup, slow", "Input hold, fast"], rows)

    # physical checks as counts
    counts = []
    drc = report["figures"].get("drc_violations")
    if drc is None:
        raise Missing("drc_violations figure")
    counts.append(["DRC markers", int(drc), checks["drc"]["status"]])
    antenna = need(re.match(r"(\d+) nets break", next(i["text"] for i in checks["antenna"]["items"] if i["name"] == "nets")), "antenna count")
    counts.append(["Antenna violations (nets)", antenna.group(1), checks["antenna"]["status"]])
    for name in ("opens", "shorts"):
        item = next((i for i in checks["lvs"]["items"] if i["name"] == name), None)
        counts.append([f"LVS {name}", need(re.match(r"(\d+)", item["text"] if item else ""), f"lvs {name}").group(1), checks["lvs"]["status"]])
    out += ["Physical checks", "~" * 15, ""]
    out += table(["Check", "Count", "Status"], counts)
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (Missing, OSError, KeyError, StopIteration, ValueError) as error:
        print(f"run_record: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
