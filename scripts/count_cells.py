#!/usr/bin/env python3
"""Cell counts of a flat gate netlist: total, logic, by unit and by threshold flavour."""
import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = collections.Counter()
    units = collections.Counter()
    macros = 0
    buffers_ties = 0
    slvt = 0
    flops = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in NOT_CELLS:
                continue
            cell, name = match.groups()
            if cell.startswith("fakeram"):
                macros += 1
                continue
            cells[cell] += 1
            units[unit_of(name)] += 1
            if re.match(r"(BUF|HB|TIE)", cell):
                buffers_ties += 1
            if cell.endswith("_SL"):
                slvt += 1
            if re.match(r"(DFF|SDF)", cell):
                flops += 1

    total = sum(cells.values())
    print(f"cells {total}")
    print(f"logic_cells {total - buffers_ties}")
    print(f"registers {flops}")
    print(f"macros {macros}")
    print(f"slvt_cells {slvt}")
    print(f"slvt_share_pct {100.0 * slvt / total:.1f}")
    print()
    print("unit cells")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit} {count}")


if __name__ == "__main__":
    main()
