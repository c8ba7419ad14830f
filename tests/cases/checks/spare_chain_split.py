#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--cluster", required=True, help="cluster number, such as 00")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Each spare flop of the cluster is moved behind the next plain register of its chain, so that no
# two of them follow each other.
spare = re.compile(rf"^spare_{args.cluster}_dff_")
chains = []
with open(args.chains) as text:
    for line in text:
        if line.split()[:1] == ["chain"]:
            chains.append([line, []])
        elif line.strip():
            chains[-1][1].append(line)
moved = 0
with open(args.out, "w") as out:
    for head, lines in chains:
        kept = [line for line in lines if not spare.match(line.split()[0])]
        loose = [line for line in lines if spare.match(line.split()[0])]
        for number, line in enumerate(loose):
            kept.insert(2 * number + 1, line)
            moved += 1
        out.write(head)
        out.writelines(kept)
if moved < 2:
    raise SystemExit(f"cluster {args.cluster} has fewer than two spare flops in the chains")
print(f"moved {moved} spare flops of cluster {args.cluster} apart")
