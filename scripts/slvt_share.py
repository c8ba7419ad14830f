#!/usr/bin/env python3
import argparse
import re

from check_common import CheckError, main, need
from check_floorplan import statements

SHARE_LIMIT = 25.0                            # percent of standard cells
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def check(figures, faults):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    with open(need(args.def_path, "DEF")) as handle:
        components = statements(handle.read(), "COMPONENTS")
    if not components:
        raise CheckError(f"{args.def_path} has no components")

    # COUNT
    # Standard cells with a function count: macros, taps, endcaps, fill and decaps do not.
    counted = 0
    slvt = 0
    left_out = {"macros": 0, "taps, fill and decaps": 0}
    for item in components:
        words = item.split()
        if len(words) < 3:
            raise CheckError(f"unparsed component: {item}")
        master = words[2]
        if not STANDARD_CELL.search(master):
            left_out["macros"] += 1
        elif PHYSICAL_ONLY.match(master):
            left_out["taps, fill and decaps"] += 1
        else:
            counted += 1
            slvt += master.endswith("_SL")
    if not counted:
        raise CheckError("no standard cells to count")

    share = 100.0 * slvt / counted
    figures.append(f"standard cells counted: {counted} ({', '.join(f'{value} {key}' for key, value in left_out.items())} "
                   f"left out)")
    figures.append(f"SLVT cells: {slvt}")
    figures.append(f"SLVT share: {share:.1f}% (limit {SHARE_LIMIT:.0f}%)")
    if share > SHARE_LIMIT:
        faults.append(f"{share:.1f}% of the standard cells are SLVT ({slvt} of {counted})")


if __name__ == "__main__":
    main("slvt_share", check)
