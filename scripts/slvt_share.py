#!/usr/bin/env python3
"""SLVT share of a routed netlist: the cells whose master ends in _SL, against all standard cells
of the ASAP7 library (masters ending in _SL, _L or _R), over one or more Verilog netlists written
by the flow. Fill, tap and macro instances are not standard logic and are left out; a netlist with
no standard cell fails. Prints one verdict line against the limit (percent, default 32)."""
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(", re.M)
SKIP = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    text = open(path).read()
    counts = {"SL": 0, "L": 0, "R": 0}
    for master, flavour in CELL.findall(text):
        if master.startswith(SKIP):
            continue
        counts[flavour] += 1
    return counts


def main():
    args = sys.argv[1:]
    limit = 32.0
    if args[:1] == ["--limit"]:
        limit = float(args[1])
        args = args[2:]
    if not args:
        print("SLVT SHARE FAIL: no netlist given")
        return 1
    failed = False
    for path in args:
        counts = count(path)
        total = sum(counts.values())
        if total == 0:
            print(f"SLVT SHARE FAIL: {path}: no standard cell found")
            failed = True
            continue
        share = 100.0 * counts["SL"] / total
        verdict = "PASS" if share <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"SLVT SHARE {verdict}: {path}: {counts['SL']} of {total} cells SLVT, {share:.1f}% "
              f"(at most {limit:.0f}%); LVT {counts['L']}, RVT {counts['R']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
