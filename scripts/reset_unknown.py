#!/usr/bin/env python3
import argparse
import json
import os
import re

from check_common import CheckError, cell_models, main, need, simulate

CORE_EDGES = 1500
FABRIC_EDGES = 600
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_unknown_tb.sv")
OUTPUT = re.compile(r"RESET output (\S+) clock (\w+) edges (\d+) unknown (\d+) first_unknown (-?\d+)$")
READS = re.compile(r"RESET reads (\d+) unknown (\d+)$")
TRAFFIC = re.compile(r"RESET traffic beats (\d+) vectors (\d+) results (\d+)$")


def judge(design, lines, figures, faults):
    outputs = 0
    reads = None
    for line in lines:
        if not line.startswith("RESET ") or line.startswith("RESET read 0x") or line == "RESET DONE":
            continue
        match = OUTPUT.match(line)
        if match:
            name, clock, edges, unknown, first = match.groups()
            edges, unknown, first = int(edges), int(unknown), int(first)
            wanted = CORE_EDGES if clock == "clk" else FABRIC_EDGES
            outputs += 1
            figures.append(f"{design}: {name} unknown at {unknown} of {edges} {clock} edges after reset")
            if edges != wanted:
                faults.append(f"{design}: {name} was seen at {edges} {clock} edges, not {wanted}")
            if unknown:
                faults.append(f"{design}: {name} is unknown at {unknown} {clock} edges after reset, first at edge {first}")
            continue
        match = READS.match(line)
        if match:
            reads = [int(value) for value in match.groups()]
            figures.append(f"{design}: hrdata unknown in {reads[1]} of {reads[0]} reads after reset")
            if not reads[0] or reads[1]:
                faults.append(f"{design}: hrdata unknown in {reads[1]} of {reads[0]} reads")
            continue
        match = TRAFFIC.match(line)
        if match:
            beats, vectors, results = match.groups()
            figures.append(f"{design}: traffic {beats} fill beats, {vectors} vectors, {results} results")
            continue
        if line.startswith("RESET ERROR"):
            faults.append(f"{design}: {line[len('RESET ERROR '):]}")
            continue
        raise CheckError(f"{design}: unparsed result line: {line}")
    if "RESET DONE" not in lines:
        raise CheckError(f"{design}: the testbench did not finish")
    if outputs != 13 or reads is None:
        raise CheckError(f"{design}: {outputs} of 13 outputs and {'no' if reads is None else 'the'} reads reported")


def check(figures, faults):
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json, which lists the RTL")
    parser.add_argument("--rtl-models", nargs="+", required=True, help="models of the cells and SRAM that the RTL names")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM and clock gate models for the netlist")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    with open(need(args.design, "design description")) as handle:
        rtl = [need(path, "RTL file") for path in json.load(handle)["files"]]
    os.makedirs(args.work, exist_ok=True)
    runs = {
        "rtl": rtl + [need(path, "model") for path in args.rtl_models],
        "netlist": cell_models(args.cells, args.work) + [need(path, "model") for path in args.models]
                   + [need(args.netlist, "netlist")],
    }
    plusargs = [f"+core_edges={CORE_EDGES}", f"+fabric_edges={FABRIC_EDGES}"]
    for design, files in runs.items():
        folder = os.path.join(args.work, design)
        os.makedirs(folder, exist_ok=True)
        lines = simulate(args.simulator, files + [TESTBENCH], "reset_unknown_tb", plusargs, folder,
                         os.path.join(folder, "reset_unknown.log"), args.timeout)
        judge(design, lines, figures, faults)


if __name__ == "__main__":
    main("reset_unknown", check)
