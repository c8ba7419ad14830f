#!/usr/bin/env python3
import argparse
import os
import signal
import subprocess

from check_common import CheckError, main, need

INSERTION_LIMIT = 350.0                       # ps, every register and macro clock pin
SKEW_LIMIT = 80.0                             # ps
MACRO_CLOCK_PIN = "u_macro/clk"
CLOCKS = ("clk", "hclk")
CORNERS = ("ss", "ff", "tt")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")


def read_sinks(path, corner):
    sinks = {clock: [] for clock in CLOCKS}
    finished = False
    with open(need(path, "arrival list")) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields == ["done"]:
                finished = True
            elif len(fields) == 6 and fields[0] == "sink" and fields[1] in sinks:
                _, clock, pin, arrival, depth, gates = fields
                try:
                    sinks[clock].append((pin, float(arrival), int(depth), int(gates)))
                except ValueError:
                    raise CheckError(f"{corner}: {pin} has no arrival ({arrival})")
            else:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
    if not finished:
        raise CheckError(f"{path} ends early")
    return sinks


def check(figures, faults):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of a stage after the clock tree")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics, else estimated from placement")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    # TIMING RUNS
    # One timer a corner, side by side.
    need(args.def_path, "DEF")
    need(args.sdc, "constraints")
    if args.spef:
        need(args.spef, "parasitics")
    os.makedirs(args.work, exist_ok=True)
    runs = {}
    for corner in CORNERS:
        env = dict(os.environ, DEF=args.def_path, SDC=args.sdc, SPEF=args.spef, CORNER=corner,
                   OUT=os.path.join(args.work, f"clock_{corner}.txt"))
        log = open(os.path.join(args.work, f"clock_{corner}.log"), "w")
        try:
            runs[corner] = (subprocess.Popen(["openroad", "-no_init", "-exit", SCRIPT], stdout=log,
                                             stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, env=env,
                                             start_new_session=True), log)
        except FileNotFoundError:
            raise CheckError("openroad is not installed")
    for corner, (process, log) in runs.items():
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            for other, _ in runs.values():
                if other.poll() is None:
                    os.killpg(other.pid, signal.SIGKILL)
            raise CheckError(f"the timer ran past its {args.timeout} s at {corner}")
        log.close()
        if status:
            raise CheckError(f"the timer exited with {status} at {corner}, see {log.name}")

    # FIGURES
    parasitics = "extracted" if args.spef else "estimated from placement"
    figures.append(f"arrivals: latest rising edge with the constraints' derates, wires {parasitics}")
    untreed = set()
    for corner in CORNERS:
        sinks = read_sinks(os.path.join(args.work, f"clock_{corner}.txt"), corner)
        for clock in CLOCKS:
            pins = sinks[clock]
            if not pins:
                faults.append(f"{clock} reaches no register or macro clock pin")
                continue
            bare = [pin for pin, _, depth, _ in pins if depth == 0]
            missed = [pin for pin, _, depth, _ in pins if depth < 0]
            # A macro's clock passes its own gate and no other, which would drop the macro's edges
            # whenever it is shut.
            for pin, _, depth, gates in pins:
                if corner == CORNERS[0] and pin.endswith(MACRO_CLOCK_PIN) and depth >= 0 and gates != 1:
                    faults.append(f"{clock} at {corner.upper()}: {pin} passes {gates} clock gates, not its own alone")
            latest = max(pins, key=lambda item: item[1])
            earliest = min(pins, key=lambda item: item[1])
            insertion = latest[1]
            skew = latest[1] - earliest[1]
            figures.append(f"{clock} at {corner.upper()}: {len(pins)} clock pins, insertion {insertion:.1f} ps "
                           f"(limit {INSERTION_LIMIT:.0f}), skew {skew:.1f} ps (limit {SKEW_LIMIT:.0f}), "
                           f"latest {latest[0]}, earliest {earliest[0]}")
            if missed:
                faults.append(f"{clock}: {len(missed)} clock pins are not reached through buffers and clock gates, "
                              f"such as {missed[0]}")
            if bare:
                if clock not in untreed:
                    faults.append(f"{clock}: no clock tree is built ({len(bare)} of {len(pins)} clock pins have "
                                  f"no buffer between them and the port)")
                untreed.add(clock)
                continue
            if insertion > INSERTION_LIMIT:
                faults.append(f"{clock} at {corner.upper()}: insertion {insertion:.1f} ps at {latest[0]}")
            if skew > SKEW_LIMIT:
                faults.append(f"{clock} at {corner.upper()}: skew {skew:.1f} ps between {latest[0]} and {earliest[0]}")


if __name__ == "__main__":
    main("clock_tree", check)
