#!/usr/bin/env python3
import argparse
import math
import os
import re

from check_common import CheckError, main, need

CORNERS = ("tt", "ss")
CLASSES = (("flop", "flops"), ("tree", "clock tree"), ("hold", "hold buffers"), ("logic", "other logic"))
FLAVOURS = (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"))
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def flavour(master):
    match = FLAVOUR.search(master)
    if not match:
        raise CheckError(f"master {master} has no threshold voltage suffix")
    return match.group(1)


# One file a session: a comment line, a line a cell, a line for each physical-only master, and the
# count of instances last.
def read_cells(path):
    cells = []
    physical = {}
    unlinked = []
    count = None
    database = "database unnamed"
    with open(need(path, "leakage list")) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            fields = line.split("\t")
            if number == 1 and line.startswith("#"):
                database = (line[1:].split() or [database])[0]
                continue
            if count is not None:
                raise CheckError(f"{path}:{number}: line after the last: {line}")
            if fields[0] == "cell" and len(fields) == 5:
                try:
                    leakage = float(fields[4])
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed leakage: {line}")
                if math.isnan(leakage) or math.isinf(leakage) or leakage < 0:
                    raise CheckError(f"{path}:{number}: leakage out of range: {line}")
                if fields[3] not in ("macro", "physical") + tuple(key for key, _ in CLASSES):
                    raise CheckError(f"{path}:{number}: unknown class: {line}")
                cells.append((fields[1], fields[2], fields[3], leakage))
            elif fields[0] == "physical" and len(fields) == 3 and fields[2].isdigit():
                physical[fields[1]] = int(fields[2])
            elif fields[0] == "unlinked" and len(fields) == 3:
                unlinked.append((fields[1], fields[2]))
            elif re.fullmatch(r"done \d+", line):
                count = int(line.split()[1])
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if count is None:
        raise CheckError(f"{path} ends early")
    listed = len(cells) + sum(physical.values()) + len(unlinked)
    if listed != count:
        raise CheckError(f"{path} lists {listed} instances, the database holds {count}")
    return database, cells, physical, unlinked


def table(label, cells, physical):
    sums = {}
    for name, master, group, leakage in cells:
        key = (group, "" if group == "macro" else flavour(master))
        count, total = sums.get(key, (0, 0.0))
        sums[key] = (count + 1, total + leakage)
    for master, count in physical.items():
        key = ("physical", flavour(master))
        sums[key] = (sums.get(key, (0, 0.0))[0] + count, sums.get(key, (0, 0.0))[1])

    lines = [label, f"  {'':<16}" + "".join(f"{title:>18}" for _, title in FLAVOURS) + f"{'all':>18}"]
    lines.append(f"  {'class':<16}" + f"{'cells':>8}{'uW':>10}" * (len(FLAVOURS) + 1))

    def row(title, groups):
        words = []
        all_count = 0
        all_total = 0.0
        for suffix, _ in FLAVOURS:
            count = sum(sums.get((group, suffix), (0, 0.0))[0] for group in groups)
            total = sum(sums.get((group, suffix), (0, 0.0))[1] for group in groups)
            words.append(f"{count:>8}{total * 1e6:>10.3f}")
            all_count += count
            all_total += total
        lines.append(f"  {title:<16}" + "".join(words) + f"{all_count:>8}{all_total * 1e6:>10.3f}")
        return all_total

    for group, title in CLASSES:
        row(title, [group])
    standard = row("standard cells", [group for group, _ in CLASSES])
    row("taps and fill", ["physical"])
    macro_count, macro_total = sums.get(("macro", ""), (0, 0.0))
    lines.append(f"  {'macros':<16}{macro_count:>8}{macro_total * 1e6:>10.3f}")
    return lines, standard, macro_total


def check(figures, faults):
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="folder of the release's leakage lists")
    parser.add_argument("--eco", required=True, help="folder of the ECO's leakage lists")
    args = parser.parse_args()

    # TABLES
    totals = {}
    for side, folder in (("release", args.release), ("ECO", args.eco)):
        for corner in CORNERS:
            path = os.path.join(folder, f"{corner}.txt")
            database, cells, physical, unlinked = read_cells(path)
            for name, master in unlinked[:5]:
                faults.append(f"{side} at {corner.upper()}: {name} ({master}) has no Liberty cell")
            if len(unlinked) > 5:
                faults.append(f"{side} at {corner.upper()}: {len(unlinked)} cells in all have no Liberty cell")
            lines, standard, macros = table(f"{side} at {corner.upper()} ({database}), leakage in uW", cells, physical)
            figures.extend(lines)
            figures.append("")
            if standard <= 0:
                faults.append(f"{side} at {corner.upper()}: the standard cells' leakage sums to zero")
            totals[(side, corner)] = (standard, macros)

    # COMPARISON
    figures.append(f"{'corner':<8}{'cells before':>15}{'cells after':>15}{'after/before':>14}"
                   f"{'macros before':>16}{'macros after':>16}")
    for corner in CORNERS:
        before, macros_before = totals[("release", corner)]
        after, macros_after = totals[("ECO", corner)]
        ratio = f"{after / before:.3f}" if before > 0 else "none"
        figures.append(f"{corner.upper():<8}{before * 1e6:>12.3f} uW{after * 1e6:>12.3f} uW{ratio:>14}"
                       f"{macros_before * 1e6:>13.3f} uW{macros_after * 1e6:>13.3f} uW")


if __name__ == "__main__":
    main("leakage", check)
