#!/usr/bin/env python3
import argparse

from netlist_edit import bare, instance_span, pin_net, reconnect

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist of the stitched database")
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=100, help="flop of the chain whose scan input skips one")
parser.add_argument("--out", required=True)
args = parser.parse_args()

order = []
current = None
with open(args.chains) as text:
    for line in text:
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
        elif words and current == args.chain:
            order.append(words[0])

# The flop takes its scan input from two stages back, so the chain is one flop short.
with open(args.netlist) as handle:
    netlist = handle.read()
start, end = instance_span(netlist, order[args.position - 2])
skipped = pin_net(netlist[start:end], "QN")
netlist = reconnect(netlist, order[args.position], "SI", skipped)
with open(args.out, "w") as handle:
    handle.write(netlist)
print(f"chain {args.chain}: {bare(order[args.position])}/SI now on {skipped}, the QN of {bare(order[args.position - 2])}")
