#!/usr/bin/env python3
"""Power by cause from sign-off power runs' per-instance figures, as an RST table."""
import argparse
import csv
import json
import os
import re
import sys

from check_common import CheckError, need

CAUSES = ("macros' stated power", "macro clock pins", "macro leakage and other pins", "registers",
          "clock tree", "other logic", "total")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")


def load(run, macro_mw):
    report = json.load(open(need(os.path.join(run, "report.json"), "sign-off report")))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise CheckError(f"{run}: the report has no power_mw")
    table = need(os.path.join(run, "power", "instances.tsv"), "per-instance power")
    sums = dict.fromkeys(CAUSES, 0.0)
    units = {}
    macros = 0
    with open(table) as text:
        for number, row in enumerate(csv.DictReader(text, delimiter="\t"), 2):
            try:
                internal = float(row["internal_w"]) * 1e3
                total = float(row["total_w"]) * 1e3
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{table}:{number}: unparsed row")
            cell, name = row["cell"], row["instance"]
            if cell.startswith("fakeram"):
                macros += 1
                sums["macro clock pins"] += internal
                sums["macro leakage and other pins"] += total - internal
            elif name.startswith(("clock_", "clkbuf", "clkload")) or cell.startswith("ICG"):
                sums["clock tree"] += total
            elif REGISTER.match(cell):
                sums["registers"] += total
                unit = name.split(".")[0]
                units[unit] = units.get(unit, 0.0) + total
            else:
                sums["other logic"] += total
    sums["macros' stated power"] = macros * macro_mw
    sums["total"] = sum(value for cause, value in sums.items() if cause != "total")
    if abs(sums["total"] - figures["power_mw"]) > 0.01:
        raise CheckError(f"{run}: causes add up to {sums['total']:.3f} mW, sign-off gives {figures['power_mw']:.3f}")
    return sums, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off run folder of the earlier layout")
    parser.add_argument("--after", required=True, help="sign-off run folder of the new layout")
    parser.add_argument("--macro-mw", type=float, required=True, help="stated power added to each macro")
    args = parser.parse_args()
    try:
        before, _ = load(args.before, args.macro_mw)
        after, units = load(args.after, args.macro_mw)
    except CheckError as error:
        print(f"power by cause: {error}", file=sys.stderr)
        sys.exit(1)
    rule = "=" * 30 + "  " + "=" * 8 + "  " + "=" * 8 + "  " + "=" * 8
    print(rule)
    print(f"{'cause':30s}  {'before':>8s}  {'after':>8s}  {'change':>8s}")
    print(rule)
    for cause in CAUSES:
        print(f"{cause:30s}  {before[cause]:8.2f}  {after[cause]:8.2f}  {after[cause] - before[cause]:+8.2f}")
    print(rule)
    print()
    print("registers by unit, after (mW): " + ", ".join(
        f"{unit} {value:.2f}" for unit, value in sorted(units.items(), key=lambda item: -item[1]) if value >= 0.01))


if __name__ == "__main__":
    main()
