#!/usr/bin/env python3
import argparse
import math
import os
import re

from check_common import CheckError, main, need

MODES = ("func", "shift")
CHECKS = (("setup", "ss", "setup_guard"), ("hold", "ff", "hold_guard"))
TOLERANCE = 0.05                              # ps, the rounding of the timer's figures
SHOWN = 5                                     # endpoints listed nearest their targets


def read_guards(path):
    guards = {}
    with open(need(path, "ECO settings")) as text:
        for line in text:
            match = re.match(r"\s*set\s+(setup_guard|hold_guard)\s+(-?[0-9.]+)", line)
            if match:
                guards[match.group(1)] = float(match.group(2))
    for name in ("setup_guard", "hold_guard"):
        if name not in guards:
            raise CheckError(f"{path} does not set {name}")
    return guards


# One file a session: a comment line, one line an endpoint and a last line with the timer's count.
def read_slacks(path):
    slacks = {}
    count = None
    with open(need(path, "endpoint list")) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            fields = line.split("\t")
            if number == 1 and line.startswith("#"):
                continue
            if count is not None:
                raise CheckError(f"{path}:{number}: line after the last: {line}")
            if len(fields) == 3 and fields[0] == "endpoint":
                name, value = fields[1], fields[2]
                if name in slacks:
                    raise CheckError(f"{path}:{number}: endpoint {name} listed twice")
                if value in ("INF", "-INF"):
                    slacks[name] = math.inf if value == "INF" else -math.inf
                else:
                    try:
                        slacks[name] = float(value)
                    except ValueError:
                        raise CheckError(f"{path}:{number}: unparsed slack: {line}")
                    if math.isnan(slacks[name]):
                        raise CheckError(f"{path}:{number}: unparsed slack: {line}")
                continue
            match = re.fullmatch(r"done (\d+)", line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            count = int(match.group(1))
    if count is None:
        raise CheckError(f"{path} ends early")
    if count != len(slacks) or not slacks:
        raise CheckError(f"{path} lists {len(slacks)} endpoints, the timer counted {count}")
    return slacks


def below_guard(slacks, guard):
    return sum(max(0.0, guard - slack) for slack in slacks.values())


def ps(value):
    return "unconstrained" if math.isinf(value) else f"{value:+.2f} ps"


def compare(label, release, eco, guard, figures, faults):
    missing = sorted(set(release) - set(eco))
    added = sorted(set(eco) - set(release))
    for name in missing[:SHOWN]:
        faults.append(f"{label}: endpoint {name} is missing from the ECO")
    for name in added[:SHOWN]:
        faults.append(f"{label}: endpoint {name} is missing from the release")
    if len(missing) + len(added) > 2 * SHOWN:
        faults.append(f"{label}: {len(missing)} endpoints missing from the ECO, {len(added)} from the release")

    # ENDPOINT BY ENDPOINT
    # The target keeps the release slack where it lies under the guard, and the guard elsewhere.
    common = sorted(set(release) & set(eco))
    rows = []
    fell = 0
    largest_fall = 0.0
    largest_fall_at = ""
    for name in common:
        before = release[name]
        after = eco[name]
        target = min(before, guard)
        rows.append((after - target, after, name, before, target))
        if after < before - TOLERANCE:
            fell += 1
            if not math.isinf(before) and before - after > largest_fall:
                largest_fall = before - after
                largest_fall_at = name
    rows.sort()
    short = [row for row in rows if row[0] < -TOLERANCE]
    for margin, after, name, before, target in short[:2 * SHOWN]:
        faults.append(f"{label}: {name} has {ps(after)} against a target of {ps(target)} (release {ps(before)})")
    if len(short) > 2 * SHOWN:
        faults.append(f"{label}: {len(short)} endpoints in all fall short of their targets")

    worst_before = min(release.values())
    worst_after = min(eco.values())
    fall_text = f", largest fall {largest_fall:.2f} ps at {largest_fall_at}" if largest_fall_at else ""
    figures.append(f"{label}: {len(common)} endpoints, worst {ps(worst_before)} before and {ps(worst_after)} after, "
                   f"{fell} fell{fall_text}")

    # SLACK BELOW THE GUARD
    sum_before = below_guard(release, guard)
    sum_after = below_guard(eco, guard)
    figures.append(f"{label}: slack below the {guard:g} ps guard summed {sum_before:.2f} ps before, "
                   f"{sum_after:.2f} ps after")
    if sum_after > sum_before + TOLERANCE:
        faults.append(f"{label}: slack below the guard grew from {sum_before:.2f} ps to {sum_after:.2f} ps")

    for margin, after, name, before, target in rows[:SHOWN]:
        figures.append(f"  {name}: {ps(after)} against {ps(target)} (release {ps(before)})")


def check(figures, faults):
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="folder of the release's endpoint lists")
    parser.add_argument("--eco", required=True, help="folder of the ECO's endpoint lists")
    parser.add_argument("--settings", required=True, help="Tcl file with setup_guard and hold_guard")
    args = parser.parse_args()

    guards = read_guards(args.settings)
    figures.append(f"guards: setup {guards['setup_guard']:g} ps at SS, hold {guards['hold_guard']:g} ps at FF, "
                   f"tolerance {TOLERANCE} ps")
    for mode in MODES:
        for check_name, corner, guard in CHECKS:
            name = f"{mode}_{corner}.txt"
            release = read_slacks(os.path.join(args.release, name))
            eco = read_slacks(os.path.join(args.eco, name))
            compare(f"{mode} {check_name} at {corner.upper()}", release, eco, guards[guard], figures, faults)


if __name__ == "__main__":
    main("compare_endpoints", check)
