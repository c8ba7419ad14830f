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


MACRO = re.compile(r"^set \"::so::activity\((u_[\w.]+)\.u_macro\.ce_in\)\" \{(\S+) (\S+)\}$")
CLOCK = re.compile(r"^SIGNOFF clock clk (\S+) (\d+)$")
RESULTS = re.compile(r"^(\d+) results checked, 0 errors$")


def workload(run):
    """Length, blocks and each macro's share of cycles with an access, from the workload's activity."""
    log = need(os.path.join(run, "activity", "run.log"), "workload log")
    period = cycles = blocks = None
    for line in open(log):
        line = line.strip()
        if match := CLOCK.match(line):
            period, cycles = float(match[1]), int(match[2])
        elif match := RESULTS.match(line):
            blocks = int(match[1])
    if period is None or blocks is None:
        raise CheckError(f"{log}: no clock count or no count of checked results")
    shares = {}
    for line in open(need(os.path.join(run, "activity", "activity.tcl"), "workload activity")):
        if match := MACRO.match(line.strip()):
            shares[match[1]] = float(match[3])
    if len(shares) != 10:
        raise CheckError(f"{run}: found the access enable of {len(shares)} macros, not 10")
    return period * cycles, blocks, shares


def drop(run):
    report = json.load(open(os.path.join(run, "report.json")))
    items = {item["name"]: item["text"] for item in report["checks"].get("ir", {}).get("items", [])}
    found = []
    for rail in ("VDD", "VSS"):
        match = re.match(r"^([\d.]+) %", items.get(f"drop/{rail}", ""))
        if not match:
            raise CheckError(f"{run}: the report has no static drop on {rail}")
        found.append(float(match[1]))
    return found


def change_table(args):
    before, _ = load(args.before, args.macro_mw)
    after, units = load(args.after, args.macro_mw)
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


def workload_table(runs):
    columns = []
    for label, run, macro_mw in runs:
        sums, _ = load(run, float(macro_mw))
        length, blocks, shares = workload(run)
        columns.append((label, sums, length, blocks, shares, drop(run)))
    width = max(12, *(len(column[0]) for column in columns))
    rule = "=" * 34 + "".join("  " + "=" * width for _ in columns)
    print(rule)
    print(f"{'mW, or as stated':34s}" + "".join(f"  {column[0]:>{width}s}" for column in columns))
    print(rule)
    for cause in CAUSES:
        print(f"{cause:34s}" + "".join(f"  {column[1][cause]:{width}.2f}" for column in columns))
    rows = [
        ("workload, ns", lambda c: f"{c[2]:.0f}"),
        ("blocks", lambda c: f"{c[3]}"),
        ("energy a block, nJ", lambda c: f"{c[1]['total'] * c[2] / c[3] * 1e-3:.3f}"),
        ("row store high macro, % cycles", lambda c: f"{100 * c[4]['u_row_store.u_high']:.2f}"),
        ("row store low macro, % cycles", lambda c: f"{100 * c[4]['u_row_store.u_low']:.2f}"),
        ("ten macros' mean, % cycles", lambda c: f"{100 * sum(c[4].values()) / len(c[4]):.2f}"),
        ("static drop VDD / VSS, %", lambda c: f"{c[5][0]:.2f} / {c[5][1]:.2f}"),
    ]
    for name, value in rows:
        print(f"{name:34s}" + "".join(f"  {value(column):>{width}s}" for column in columns))
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", help="sign-off run folder of the earlier layout")
    parser.add_argument("--after", help="sign-off run folder of the new layout")
    parser.add_argument("--macro-mw", type=float, help="stated power added to each macro")
    parser.add_argument("--run", nargs=3, action="append", metavar=("LABEL", "FOLDER", "MACRO_MW"),
                        help="a column of the workload table: label, sign-off run folder, stated macro power")
    args = parser.parse_args()
    try:
        if args.run:
            workload_table(args.run)
        elif args.before and args.after and args.macro_mw:
            change_table(args)
        else:
            raise CheckError("give --before, --after and --macro-mw, or one --run for each column")
    except CheckError as error:
        print(f"power by cause: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
