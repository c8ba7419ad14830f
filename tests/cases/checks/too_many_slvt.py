#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--share", type=float, default=30.0, help="SLVT percent of standard cells to reach")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.def_path) as handle:
    text = handle.read()
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
lines = section.group(1).split("\n")
masters = [re.match(r"\s*- \S+ (\S+)", line) for line in lines]
standard = [match.group(1) for match in masters if match and re.search(r"_ASAP7_75t_(L|SL)$", match.group(1))
            and not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP"))]
wanted = int(len(standard) * args.share / 100) + 1 - sum(master.endswith("_SL") for master in standard)

# LVT logic cells take their SLVT twins in order of the DEF until the share is reached. Flops and
# clock gates keep their flavour.
swapped = 0
for index, match in enumerate(masters):
    if swapped >= wanted:
        break
    if match and match.group(1).endswith("_ASAP7_75t_L") and not re.match(r"(TAPCELL|FILLER|DECAP|SDF|DFF|ICG)", match.group(1)):
        lines[index] = lines[index].replace(match.group(1), match.group(1)[:-1] + "SL", 1)
        swapped += 1
text = text[:section.start(1)] + "\n".join(lines) + text[section.end(1):]
with open(args.out, "w") as handle:
    handle.write(text)
print(f"{swapped} LVT cells made SLVT")
