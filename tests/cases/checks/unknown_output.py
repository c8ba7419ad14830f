#!/usr/bin/env python3
import argparse

from netlist_edit import instance_span, pin_net, reconnect

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="synthesized netlist")
parser.add_argument("--flop", default="u_ahb_regs.hresp$_SDFF_PP0_", help="flop behind the output")
parser.add_argument("--output", default="hresp", help="output port, the inverse of the flop's QN")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The flop takes its own value back, so it keeps the unknown it starts with through every reset.
with open(args.netlist) as handle:
    netlist = handle.read()
start, end = instance_span(netlist, args.flop)
before = pin_net(netlist[start:end], "D")
netlist = reconnect(netlist, args.flop, "D", args.output)
with open(args.out, "w") as handle:
    handle.write(netlist)
print(f"{args.flop}/D now on {args.output} in place of {before}")
