#!/usr/bin/env python3
"""SLVT cells as a share of all cells in a netlist or DEF (at most 25%)."""

import argparse
import re
import sys

LIMIT = 0.25

# Kit cell names end in the threshold flavour: _R, _L, _SL or _SRAM
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical-only cells are not logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL  cannot read {path}: {error.strerror}")
        sys.exit(1)
    if re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M):
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            return None
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    if re.search(r"^\s*module\s", text, re.M):
        return re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF files")
    args = parser.parse_args()

    failures = 0
    for path in args.files:
        found = masters(path)
        if found is None:
            print(f"FAIL  {path}: neither a DEF COMPONENTS section nor a Verilog module")
            failures += 1
            continue
        flavours = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
        for master in found:
            match = CELL.search(master)
            if match and not PHYSICAL.match(master):
                flavours[match.group(1)] += 1
        total = sum(flavours.values())
        if total == 0:
            print(f"FAIL  {path}: no kit cells found")
            failures += 1
            continue
        share = flavours["SL"] / total
        verdict = "PASS" if share <= LIMIT else "FAIL"
        failures += verdict == "FAIL"
        counts = ", ".join(f"{name} {flavours[name]}" for name in ("L", "R", "SL", "SRAM"))
        print(f"{verdict}  {path}: SLVT {100 * share:.1f}% of {total} cells ({counts}; at most {100 * LIMIT:.0f}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
