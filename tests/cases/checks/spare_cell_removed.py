#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--cell", required=True, help="spare cell to take out")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.def_path) as handle:
    text = handle.read()

# The component goes, and so does every connection of its pins.
component = re.compile(r"^\s*- %s \S+.*?;\n" % re.escape(args.cell), re.S | re.M)
text, removed = component.subn("", text, count=1)
if not removed:
    raise SystemExit(f"{args.cell} is not a component of {args.def_path}")
count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
text = re.sub(r" \( %s \S+ \)" % re.escape(args.cell), "", text)
with open(args.out, "w") as handle:
    handle.write(text)
print(f"{args.cell} taken out")
