#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="DEF with a clock tree")
parser.add_argument("--gate", default="u_window_f1.u_even.u_gate.u_icg", help="a macro's clock gate")
parser.add_argument("--under", default="u_cand_rf.g_entry\\[0\\].u_gate.u_icg", help="the gate to hang it below")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.def_path) as handle:
    text = handle.read()
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
statements = nets.group(1).split(";")

# The macro's gate leaves its tree net and takes its clock from another gate's output.
clock_pin = re.compile(r"\( " + re.escape(args.gate.replace("[", "\\[").replace("]", "\\]")) + r" CLK \)")
gated_pin = re.compile(r"\( " + re.escape(args.under) + r" GCLK \)")
source = next((index for index, item in enumerate(statements) if clock_pin.search(item)), None)
target = next((index for index, item in enumerate(statements) if gated_pin.search(item)), None)
if source is None or target is None:
    raise SystemExit(f"no net reaches {args.gate}/CLK or {args.under}/GCLK")
moved = clock_pin.search(statements[source]).group(0)
statements[source] = clock_pin.sub("", statements[source], count=1)
statements[target] = re.sub(r"(\) )(\+ USE|\s*$)", r"\1" + moved.replace("\\", "\\\\") + r" \2", statements[target], count=1)
if moved not in statements[target]:
    raise SystemExit(f"could not add {args.gate}/CLK to the net of {args.under}/GCLK")
text = text[:nets.start(1)] + ";".join(statements) + text[nets.end(1):]
with open(args.out, "w") as handle:
    handle.write(text)
