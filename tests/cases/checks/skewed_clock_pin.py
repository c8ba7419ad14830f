#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="DEF with a clock tree")
parser.add_argument("--flop", default="u_ahb_regs.hresp$_SDFF_PP0_")
parser.add_argument("--buffers", type=int, default=8)
parser.add_argument("--cell", default="BUFx2_ASAP7_75t_L")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.def_path) as handle:
    text = handle.read()
written = re.sub(r"([\[\]])", r"\\\1", args.flop)

# The flop's clock pin leaves its tree net and takes a chain of buffers from it instead.
pin = re.compile(r"\( " + re.escape(written) + r" CLK \)")
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
statement = next((item for item in nets.group(1).split(";") if pin.search(item)), None)
if statement is None:
    raise SystemExit(f"no net reaches {args.flop}/CLK")
tree_net = statement.split()[1]
place = re.search(r"- " + re.escape(written) + r" \S+ \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text)
if place is None:
    raise SystemExit(f"{args.flop} is not placed")
x, y = place.groups()
names = [f"skew_buffer_{index}" for index in range(args.buffers)]
components = "".join(f"    - {name} {args.cell} + PLACED ( {x} {y} ) N ;\n" for name in names)
chain = [tree_net] + [f"skew_net_{index}" for index in range(args.buffers)]
added = "".join(f"    - {chain[index + 1]} ( {names[index]} Y ) "
                + (f"( {names[index + 1]} A )" if index + 1 < args.buffers else f"( {written} CLK )")
                + " + USE CLOCK ;\n" for index in range(args.buffers))

start = nets.start(1) + nets.group(1).index(statement)
edited = pin.sub(f"( {names[0]} A )", statement, count=1)
text = text[:start] + edited + text[start + len(statement):]
text = re.sub(r"^END COMPONENTS", components + "END COMPONENTS", text, count=1, flags=re.M)
text = re.sub(r"^END NETS", added + "END NETS", text, count=1, flags=re.M)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + args.buffers} ;", text,
              count=1, flags=re.M)
text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + args.buffers} ;", text,
              count=1, flags=re.M)
with open(args.out, "w") as handle:
    handle.write(text)
print(f"{args.flop}/CLK now behind {args.buffers} {args.cell} from {tree_net}")
