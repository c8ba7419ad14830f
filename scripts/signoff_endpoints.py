"""Endpoint lists, in the form that compare_endpoints.py reads, from a sign-off run's own timing.

Each mode's setup comes from its SS session and hold from its FF session, the worst slack of
every endpoint that the run's timer reported, in ps.
"""
import argparse
import os
import sys

from check_common import CheckError, need

SESSIONS = {"ss": ("SS", "max", ("setup", "output setup")), "ff": ("FF", "min", ("hold", "output hold"))}


def convert(run, mode, corner, out):
    tag, kind, checks = SESSIONS[corner]
    source = need(os.path.join(run, "timing", mode, tag, "sta.tsv"), f"{mode} {tag} timing of the sign-off run")
    slacks = {}
    with open(source) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind or fields[2] not in checks:
                continue
            if len(fields) < 6:
                raise CheckError(f"{source}:{number}: unparsed slack line")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                raise CheckError(f"{source}:{number}: unparsed slack {fields[4]}")
            slacks[fields[5]] = min(slacks.get(fields[5], value), value)
    if not slacks:
        raise CheckError(f"{source} has no {kind} slack")
    with open(out, "w") as listing:
        listing.write(f"# {source} slack_{kind}\n")
        for name in sorted(slacks):
            listing.write(f"endpoint\t{name}\t{slacks[name]:.3f}\n")
        listing.write(f"done {len(slacks)}\n")
    return len(slacks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        for mode in ("func", "shift"):
            for corner in ("ss", "ff"):
                count = convert(args.run, mode, corner, os.path.join(args.out, f"{mode}_{corner}.txt"))
                print(f"{mode} {corner}: {count} endpoints from {args.run}")
    except (CheckError, OSError) as error:
        sys.exit(f"signoff_endpoints: {error}")


if __name__ == "__main__":
    main()
