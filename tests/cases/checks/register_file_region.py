#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="placed DEF without a region")
parser.add_argument("--outside", type=int, default=1, help="register file instances left outside the region")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = read_def(args.def_path)
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                        if re.match(r"asap7sc7p5t_28_(L|SL)_1x", name)])
with open(args.def_path) as handle:
    text = handle.read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# REGION
# A fence east of the SAD lanes' cells, at twice the register file's cell area, 1.5 wide for
# each unit of height.
members = sorted(name for name in design["components"] if name.startswith("u_cand_rf."))
lanes = [design["components"][name][1] for name in design["components"] if re.match(r"u_lane_(bi|ea|la)\.", name)]
lane_x = sorted(location[0] for location in lanes)
lane_y = sorted(location[1] for location in lanes)
area = 2 * sum(sizes[design["components"][name][0]][0] * sizes[design["components"][name][0]][1] for name in members)
height = round((area / 1.5) ** 0.5 / 0.27) * 0.27
width = round(area / height / 0.054) * 0.054
x0 = round((lane_x[len(lane_x) * 19 // 20] + 2.0) / 0.054) * 0.054
y0 = round((lane_y[len(lane_y) // 2] - height / 2) / 0.27) * 0.27
box = [round(value * scale) for value in (x0, y0, x0 + width, y0 + height)]

# MEMBERS
# Each instance moves into the region, row by row. Overlaps do not matter to the check. The first
# ones left outside move to the south-west corner of the core.
rows = {}
cursor_x, cursor_y = x0, y0
for index, name in enumerate(members):
    cell_width = sizes[design["components"][name][0]][0]
    if index < args.outside:
        rows[name] = (round(10.0 * scale), round(10.0 * scale))
        continue
    if cursor_x + cell_width > x0 + width:
        cursor_x, cursor_y = x0, cursor_y + 0.27
    rows[name] = (round(cursor_x * scale), round(min(cursor_y, y0 + height - 0.27) * scale))
    cursor_x += cell_width


def move(match):
    name = match.group(1).replace("\\", "")
    if name not in rows:
        return match.group(0)
    x, y = rows[name]
    return f"- {match.group(1)} {match.group(2)} + PLACED ( {x} {y} ) N"


text = re.sub(r"- (u_cand_rf\.\S+) (\S+) \+ PLACED \( -?\d+ -?\d+ \) \S+", move, text)
escaped = [re.sub(r"([\[\]])", r"\\\1", name) for name in members]
text = re.sub(r"^COMPONENTS ", f"REGIONS 1 ;\n    - register_file ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) "
              f"+ TYPE FENCE ;\nEND REGIONS\nCOMPONENTS ", text, count=1, flags=re.M)
text = re.sub(r"^END DESIGN", f"GROUPS 1 ;\n    - register_file {' '.join(escaped)} + REGION register_file ;\n"
              f"END GROUPS\nEND DESIGN", text, count=1, flags=re.M)
with open(args.out, "w") as handle:
    handle.write(text)
print(f"region {width:.2f} x {height:.2f} um at ({x0:.2f}, {y0:.2f}), {len(members)} members, {args.outside} outside")
