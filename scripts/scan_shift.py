#!/usr/bin/env python3
import argparse
import os
import re

from check_common import CheckError, cell_models, main, need, simulate

CHAIN_COUNT = 8
TRAILER = 64                                  # bits checked behind each chain's first output
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
RESULT = re.compile(r"SCAN chain (\d+) length (\d+) inverted (\d) first_known (-?\d+) checked (\d+) "
                    r"errors (\d+) complement_errors (\d+)$")


def read_chains(path):
    chains = {}
    current = None
    with open(need(path, "chain list")) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 4 and words[1].isdigit() and words[3].isdigit():
                current = int(words[1])
                chains[current] = {"domain": words[2], "count": int(words[3]), "flops": []}
            elif current is not None and len(words) == 1 and line.startswith(" "):
                chains[current]["flops"].append(words[0])
            else:
                raise CheckError(f"{path} line {number} is not a chain or a flop: {line.strip()}")
    return chains


def check(figures, faults):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist written from the stitched database")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM and clock gate models")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    # CHAINS
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"the chain list has chains {sorted(chains)}, the design has 0 to {CHAIN_COUNT - 1}")
    for bit, chain in sorted(chains.items()):
        if chain["count"] != len(chain["flops"]):
            raise CheckError(f"chain {bit} is listed with {chain['count']} flops and names {len(chain['flops'])}")

    # SIMULATION
    # Every SDFH flop has only QN, so each stage inverts and a chain of odd length returns the
    # pattern inverted.
    os.makedirs(args.work, exist_ok=True)
    files = cell_models(args.cells, args.work)
    files += [need(path, "model") for path in args.models]
    files += [need(args.netlist, "netlist"), TESTBENCH]
    plusargs = []
    for bit, chain in sorted(chains.items()):
        plusargs += [f"+length{bit}={chain['count']}", f"+inverted{bit}={chain['count'] % 2}"]
    lines = simulate(args.simulator, files, "scan_shift_tb", plusargs, args.work,
                     os.path.join(args.work, "scan_shift.log"), args.timeout)

    # RESULTS
    results = {}
    for line in lines:
        if line.startswith("SCAN chain"):
            match = RESULT.match(line)
            if not match:
                raise CheckError(f"unparsed result line: {line}")
            values = [int(value) for value in match.groups()]
            results[values[0]] = values[1:]
        elif line.startswith("SCAN ERROR"):
            faults.append(line[len("SCAN ERROR "):])
        elif line.startswith("SCAN MISMATCH"):
            figures.append(line)
        elif line.startswith("SCAN ") and line != "SCAN DONE":
            raise CheckError(f"unparsed result line: {line}")
    if "SCAN DONE" not in lines:
        raise CheckError("the testbench did not finish")

    for bit, chain in sorted(chains.items()):
        if bit not in results:
            faults.append(f"chain {bit}: no result")
            continue
        length, inverted, first_known, checked, errors, complement_errors = results[bit]
        polarity = "inverted" if inverted else "as shifted in"
        figures.append(f"chain {bit} on {chain['domain']}: {length} flops, first bit out after {first_known} "
                       f"shifts, {checked - errors} of {checked} bits right, {polarity}")
        if first_known != length:
            faults.append(f"chain {bit}: the first bit came out after {first_known} shifts, not {length}")
        if checked != TRAILER:
            faults.append(f"chain {bit}: {checked} bits checked, not {TRAILER}")
        elif errors and not complement_errors:
            faults.append(f"chain {bit}: the pattern came out with the opposite inversion")
        elif errors:
            faults.append(f"chain {bit}: {errors} of {checked} bits wrong")


if __name__ == "__main__":
    main("scan_shift", check)
