#!/usr/bin/env python3
"""Usage: compare_port_timing.py REFERENCE.rst CANDIDATE.rst

Compares two port timing tables written by port_timing.py --rst, row by row,
and prints every margin that moved with the change and the smallest margin of
each. The tables must hold the same corners and port groups: a row of one that
the other lacks, an unparsed table or a missing file fails with exit status 1."""

import re
import sys


def read_tables(path):
    text = open(path).read()
    rows = {}
    corner = None
    for block in re.split(r"\n(?=\.\. list-table:: )", text):
        title = re.match(r"\.\. list-table:: (.+) corner\n", block)
        if not title:
            continue
        corner = title.group(1).lower()
        entries = re.findall(r"\n   \* - (.*)\n     - (.*)\n     - (.*)\n     - (.*)\n     - (.*)\n     - (.*)\n"
                             r"     - (.*)\n     - (.*)", block)
        for ports, direction, clock, budget, late, late_margin, early, early_margin in entries[1:]:
            key = (corner, ports, direction, clock)
            if key in rows:
                raise ValueError("%s: row %s twice" % (path, key))
            rows[key] = (float(late_margin), float(early_margin))
    if not rows:
        raise ValueError("%s: no table of port timing" % path)
    return rows


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    try:
        reference = read_tables(sys.argv[1])
        candidate = read_tables(sys.argv[2])
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        return 1
    missing = sorted(set(reference) ^ set(candidate))
    if missing:
        print("FAIL  %d rows in one table only, such as %s" % (len(missing), missing[0]))
        return 1
    moved = 0
    for key in sorted(reference):
        before, after = reference[key], candidate[key]
        for kind, old, new in (("late", before[0], after[0]), ("early", before[1], after[1])):
            if abs(new - old) >= 0.0005:
                moved += 1
                print("moved  %s %s %s %s, %s margin: %+.3f to %+.3f ns (%+.3f)" % (*key, kind, old, new, new - old))
    for name, rows in (("reference", reference), ("candidate", candidate)):
        key, kind, value = min(((key, kind, margin) for key, margins in rows.items()
                                for kind, margin in zip(("late", "early"), margins)), key=lambda item: item[2])
        print("smallest margin of the %s: %+.3f ns, %s %s %s (%s), %s" % (name, value, key[1], key[2], key[3], key[0], kind))
    print("PASS  %d rows compared, %d margins moved" % (len(reference), moved))
    return 0


if __name__ == "__main__":
    sys.exit(main())
