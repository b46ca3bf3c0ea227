#!/usr/bin/env python3

import argparse
import bisect
import fnmatch
import json
import re
import sys
import tomllib

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Failure(Exception):
    pass


# liberty

def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Failure(f"unreadable text at line {line}")
            return
        position = match.end()
        comment, quoted, punctuation, word = match.groups()
        if comment:
            continue
        if quoted is not None:
            yield ("word", quoted[1:-1])
        elif punctuation:
            yield (punctuation, punctuation)
        elif word:
            yield ("word", word)


def parse_group(stream, name, args):
    group = {"name": name, "args": args, "attrs": {}, "groups": []}
    for kind, value in stream:
        if kind == "}":
            return group
        if kind != "word":
            raise Failure(f"unexpected '{value}' in group {name}({', '.join(args)})")
        key = value
        kind, value = next(stream)
        if kind == ":":
            words = []
            for kind, value in stream:
                if kind == ";":
                    break
                if kind == "}":
                    raise Failure(f"attribute {key} of {name} has no ';'")
                words.append(value)
            group["attrs"][key] = " ".join(words)
        elif kind == "(":
            inner = []
            for kind, value in stream:
                if kind == ")":
                    break
                if kind == "word":
                    inner.append(value)
            kind, value = next(stream)
            if kind == "{":
                group["groups"].append(parse_group(stream, key, inner))
            elif kind == ";":
                group["attrs"].setdefault(key, inner)
            else:
                raise Failure(f"unexpected '{value}' after {key}(...) in {name}")
        else:
            raise Failure(f"unexpected '{value}' after {key} in {name}")
    raise Failure(f"group {name}({', '.join(args)}) does not end")


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    stream = tokens(text)
    kind, value = next(stream, (None, None))
    if value != "library":
        raise Failure(f"{path} does not begin with a library group")
    next(stream)
    args = []
    for kind, value in stream:
        if kind == ")":
            break
        args.append(value)
    if next(stream)[0] != "{":
        raise Failure(f"{path}: the library group has no body")
    library = parse_group(stream, "library", args)
    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path} holds {len(cells)} cells, not one")
    return library, cells[0]


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["args"][0]) if group["args"] else None
        if group["args"] and group["args"][0] == "scalar":
            self.variables, self.indexes = [], []
        elif template is None:
            raise Failure(f"table {group['name']} names no known template")
        else:
            self.variables = [template["attrs"][f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template["attrs"]]
            self.indexes = [numbers(group["attrs"].get(f"index_{n}", template["attrs"].get(f"index_{n}", [])))
                            for n in range(1, len(self.variables) + 1)]
        self.values = numbers(group["attrs"].get("values", []))
        size = 1
        for index in self.indexes:
            size *= len(index)
        if not self.values or len(self.values) != size:
            raise Failure(f"table {group['name']} has {len(self.values)} values for {size} points")

    def at(self, point):
        if not self.variables:
            return self.values[0]
        weights = []
        for variable, index in zip(self.variables, self.indexes):
            x = point[variable]
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
            low, high = index[upper - 1], index[upper]
            fraction = (x - low) / (high - low)
            weights.append([(upper - 1, 1.0 - fraction), (upper, fraction)])
        total = 0.0
        columns = len(self.indexes[1]) if len(self.indexes) > 1 else 1
        for row, row_weight in weights[0]:
            for column, column_weight in (weights[1] if len(weights) > 1 else [(0, 1.0)]):
                total += row_weight * column_weight * self.values[row * columns + column]
        return total


def pins_of(cell):
    found = {}
    for group in cell["groups"]:
        if group["name"] == "pin":
            found[group["args"][0]] = group
        elif group["name"] == "bus":
            for member in group["groups"]:
                if member["name"] == "pin":
                    found[member["args"][0]] = member
    return found


def arcs(pin, templates, timing_type):
    found = []
    for timing in pin["groups"]:
        if timing["name"] != "timing" or timing["attrs"].get("timing_type") != timing_type:
            continue
        tables = [Table(group, templates) for group in timing["groups"]
                  if group["name"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
        if not tables:
            raise Failure(f"a {timing_type} arc of {pin['args'][0]} has no table")
        found.append((timing["attrs"].get("related_pin"), tables))
    return found


# budgets

def load_budgets(paths):
    entries = []
    seen = set()
    queue = list(paths)
    while queue:
        path = queue.pop(0)
        if path in seen:
            continue
        seen.add(path)
        try:
            data = tomllib.load(open(path, "rb"))
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{path}: {error}")
        queue += data.get("include", [])
        entries += [(path, entry) for entry in data.get("timing", {}).get("clock", []) if "period_ns" in entry]
        entries += [(path, entry) for entry in data.get("timing", {}).get("port", [])]
    return entries


def in_mode(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def base_name(pin):
    return pin.split("[")[0]


# figures

def corner_figures(path, point_slew):
    library, cell = read_liberty(path)
    templates = {group["args"][0]: group for group in library["groups"] if group["name"].endswith("_template")}
    pins = pins_of(cell)
    figures = {}
    for name, pin in pins.items():
        direction = pin["attrs"].get("direction")
        entry = {"direction": direction}
        point = {"related_pin_transition": point_slew, "constrained_pin_transition": point_slew,
                 "input_net_transition": point_slew}
        if pin["attrs"].get("clock") == "true":
            entry["clock"] = True
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [table.at(point) for _, tables in arcs(pin, templates, kind) for table in tables]
                if values:
                    entry[kind] = min(values) if kind.startswith("min") else max(values)
        else:
            for kind in ("setup_rising", "hold_rising"):
                for related, tables in arcs(pin, templates, kind):
                    worst = max(table.at(point) for table in tables)
                    entry.setdefault(kind, {})[related] = max(worst, entry.get(kind, {}).get(related, worst))
            found = arcs(pin, templates, "rising_edge")
            if found:
                entry["rising_edge"] = found
                # the view lumps the wire inside the block on the pin, and its tables count the total net
                # capacitance from there, so the top loads the driver with this capacitance and its own
                if "capacitance" not in pin["attrs"]:
                    raise Failure(f"output {name} of {path} has no capacitance")
                try:
                    entry["capacitance"] = float(pin["attrs"]["capacitance"])
                except (TypeError, ValueError):
                    raise Failure(f"output {name} of {path} has capacitance '{pin['attrs']['capacitance']}'")
        figures[name] = entry
    return figures, templates


def clock_to_output(name, found, capacitance_pf, load_pf, slew):
    total = capacitance_pf + load_pf
    point = {"input_net_transition": slew, "related_pin_transition": slew, "total_output_net_capacitance": total}
    by_clock = {}
    for related, tables in found:
        for table in tables:
            for variable, index in zip(table.variables, table.indexes):
                # a figure read outside the table would be extrapolated, which the top never does
                if variable == "total_output_net_capacitance" and not index[0] - 1e-6 <= total <= index[-1] + 1e-6:
                    raise Failure(f"the load of {name}, {total:.4f} pF with the pin's own "
                                  f"{capacitance_pf:.4f} pF, lies outside its table ({index[0]} to {index[-1]} pF)")
        values = [table.at(point) for table in tables]
        early, late = by_clock.get(related, (min(values), max(values)))
        by_clock[related] = (min(early, *values), max(late, *values))
    return by_clock


def arrival_of(report, clock, corner):
    figures = report.get("figures", {})
    keys = [key for key in figures if key.startswith(f"clock_arrival_{clock}_func_{corner}") and key.endswith("_ns")]
    if len(keys) != 1:
        raise Failure(f"the sign-off report has {len(keys)} func arrivals of {clock} at the {corner} corner")
    return figures[keys[0]]


def main():
    parser = argparse.ArgumentParser(description="worst port timing of the Liberty views against the port budgets")
    parser.add_argument("slow_lib")
    parser.add_argument("fast_lib")
    parser.add_argument("--budgets", nargs="+", default=["signoff/eigg_eq.toml"])
    parser.add_argument("--arrivals", required=True, help="sign-off report with the clocks' mean arrivals")
    parser.add_argument("--design", default="design.json", help="design description with the clock periods of the grade")
    parser.add_argument("--slew", type=float, default=0.1, help="transition at the clock and data pins, ns")
    parser.add_argument("--held", nargs="*", default=["scan_en", "test_mode"],
                        help="inputs held by case analysis in the func mode, which have no arc")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()

    try:
        return run(args)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1


def run(args):
    entries = load_budgets(args.budgets)
    clocks = {entry["name"]: entry for _, entry in entries if "period_ns" in entry and in_mode(entry, "func")}
    groups = [entry for _, entry in entries
              if "period_ns" not in entry and in_mode(entry, "func") and ("input_ns" in entry or "output_ns" in entry)]
    if not clocks or not groups:
        raise Failure("no func clock or port budget in " + ", ".join(args.budgets))

    # a speed grade clocks the block faster than the longest period of the limits, as the design description gives it
    try:
        design = json.load(open(args.design))
    except OSError as error:
        raise Failure(f"cannot read {args.design}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{args.design}: {error}")
    for clock in design.get("clocks", []):
        name, period = clock.get("port"), clock.get("period_ns")
        if name not in clocks:
            continue
        if period is None or period > clocks[name]["period_ns"]:
            raise Failure(f"{args.design}: clock {name} has no period within the limit of {clocks[name]['period_ns']} ns")
        clocks[name] = dict(clocks[name], period_ns=period)
    try:
        report = json.load(open(args.arrivals))
    except OSError as error:
        raise Failure(f"cannot read {args.arrivals}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{args.arrivals}: {error}")

    rows = []
    problems = []
    seen_pins = None
    for corner, path in (("slow", args.slow_lib), ("fast", args.fast_lib)):
        figures, _ = corner_figures(path, args.slew)
        if seen_pins is not None and set(figures) != seen_pins:
            raise Failure(f"{path} has other pins than the slow view")
        seen_pins = set(figures)

        members = {id(group): [] for group in groups}
        unbudgeted = []
        for name, entry in sorted(figures.items()):
            if entry.get("clock") or base_name(name) in args.held:
                continue
            matching = [group for group in groups if fnmatch.fnmatchcase(base_name(name), group["name"])]
            if len(matching) > 1:
                raise Failure(f"{name} falls under more than one port budget")
            if matching:
                members[id(matching[0])].append(name)
            else:
                unbudgeted.append(name)

        for group in groups:
            pins = members[id(group)]
            if not pins:
                raise Failure(f"the port budget {group['name']} matches no pin of {path}")
            inputs = [pin for pin in pins if figures[pin]["direction"] == "input"]
            outputs = [pin for pin in pins if figures[pin]["direction"] == "output"]
            load_pf = group.get("load_ff", 0.0) / 1000.0
            for pin in inputs:
                for kind in ("setup_rising", "hold_rising"):
                    if kind not in figures[pin]:
                        raise Failure(f"input {pin} has no {kind} arc at the {corner} corner")
            for pin in outputs:
                if "rising_edge" not in figures[pin]:
                    raise Failure(f"output {pin} has no clock-to-output arc at the {corner} corner")
            related = set()
            for pin in inputs:
                related |= set(figures[pin]["setup_rising"]) | set(figures[pin]["hold_rising"])
            outputs_timing = {pin: clock_to_output(pin, figures[pin]["rising_edge"], figures[pin]["capacitance"], load_pf,
                                                    args.slew) for pin in outputs}
            for pin in outputs:
                related |= set(outputs_timing[pin])
            if not related or not related <= set(clocks):
                raise Failure(f"the pins of {group['name']} are timed against {sorted(related)}, not the budget's clocks")

            # a group captured in both domains (the scan inputs) is held to the shorter period, since the
            # crossing between the clocks is bounded by a maximum delay and not by the slower clock's period
            shortest = min(clocks[name]["period_ns"] for name in related)
            for clock_name in sorted(related):
                clock = clocks[clock_name]
                period = shortest
                hold_uncertainty, setup_uncertainty = clock.get("uncertainty_ns", [0.0, 0.0])
                mean = arrival_of(report, clock_name, corner)
                label = group["name"] if len(related) == 1 else f"{group['name']} to {clock_name}"
                timed_inputs = [pin for pin in inputs if clock_name in figures[pin]["setup_rising"]]
                if timed_inputs and "input_ns" in group:
                    earliest, latest = group["input_ns"]
                    setup_pin = max(timed_inputs, key=lambda pin: figures[pin]["setup_rising"][clock_name])
                    hold_pin = max((pin for pin in timed_inputs if clock_name in figures[pin]["hold_rising"]),
                                   key=lambda pin: figures[pin]["hold_rising"][clock_name])
                    setup = figures[setup_pin]["setup_rising"][clock_name]
                    hold = figures[hold_pin]["hold_rising"][clock_name]
                    setup_margin = period - setup_uncertainty - setup - mean - latest
                    hold_margin = mean + earliest - hold - hold_uncertainty
                    rows.append((label, "input", clock_name, corner, len(timed_inputs), latest,
                                 f"setup {setup:.3f} ({setup_pin})", setup_margin,
                                 f"hold {hold:.3f} ({hold_pin})", hold_margin))
                timed_outputs = [pin for pin in outputs if clock_name in outputs_timing[pin]]
                if timed_outputs and "output_ns" in group:
                    earliest, latest = group["output_ns"]
                    late_pin = max(timed_outputs, key=lambda pin: outputs_timing[pin][clock_name][1])
                    early_pin = min(timed_outputs, key=lambda pin: outputs_timing[pin][clock_name][0])
                    late = outputs_timing[late_pin][clock_name][1]
                    early = outputs_timing[early_pin][clock_name][0]
                    setup_margin = period - setup_uncertainty - latest - (late - mean)
                    hold_margin = (early - mean) + earliest - hold_uncertainty
                    rows.append((label, "output", clock_name, corner, len(timed_outputs), latest,
                                 f"max {late:.3f} ({late_pin})", setup_margin,
                                 f"min {early:.3f} ({early_pin})", hold_margin))
        for name in sorted(name for name, entry in figures.items() if entry.get("clock")):
            entry = figures[name]
            if "max_clock_tree_path" not in entry or "min_clock_tree_path" not in entry:
                raise Failure(f"clock {name} has no insertion delay at the {corner} corner")
            print(f"clock {name} at {corner}: insertion {entry['min_clock_tree_path']:.3f} to "
                  f"{entry['max_clock_tree_path']:.3f} ns, sign-off mean arrival {arrival_of(report, name, corner):.3f} ns")
        if unbudgeted:
            print(f"without a port budget at {corner}: {', '.join(unbudgeted)}")

    for row in rows:
        if row[7] < 0 or row[9] < 0:
            problems.append(f"{row[0]} {row[1]}s at {row[3]}: margin {min(row[7], row[9]):.3f} ns")

    if args.rst:
        print_rst(rows)
    else:
        print(f"{'group':8} {'dir':6} {'clock':8} {'corner':6} {'pins':>4} {'budget':>6}  late figure, margin / early figure, margin")
        for row in rows:
            print(f"{row[0]:8} {row[1]:6} {row[2]:8} {row[3]:6} {row[4]:4d} {row[5]:6.2f}  "
                  f"{row[6]}, {row[7]:+.3f} / {row[8]}, {row[9]:+.3f}")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1
    print(f"PASS  {len(rows)} port groups within their budgets at both corners")
    return 0


def print_rst(rows):
    for corner in ("slow", "fast"):
        print(f".. list-table:: {corner.capitalize()} corner")
        print("   :header-rows: 1")
        print("")
        header = ("Ports", "Direction", "Clock", "Budget (ns)", "Setup or latest output (ns)", "Margin (ns)",
                  "Hold or earliest output (ns)", "Margin (ns)")
        lines = [header] + [(f"``{row[0].split(' to ')[0]}``", row[1], f"``{row[2]}``", f"{row[5]:.2f}",
                             row[6].split(" (")[0].split()[-1], f"{row[7]:+.3f}",
                             row[8].split(" (")[0].split()[-1], f"{row[9]:+.3f}")
                            for row in rows if row[3] == corner]
        for cells in lines:
            print(f"   * - {cells[0]}")
            for cell in cells[1:]:
                print(f"     - {cell}")
        print("")


if __name__ == "__main__":
    sys.exit(main())
