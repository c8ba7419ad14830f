import argparse
import re
import sys

# RUNS AND TOUCHED NETS OF A METAL-ONLY CHANGE
# The sessions of scripts/patch_reach.tcl on the base and the changed layout become two tables:
# each run of the patch with its length, load and delays against the plan's prediction, and each
# touched net of the base with its worst slack before and after.


def predicted_ps(length):
    # Plan, "Reach and distance": a run of L um on an x1 driver.
    return 0.87 * length + 0.0028 * length * length + 3.0


def read_session(path):
    runs = []
    nets = {}
    reports = {}
    done = False
    with open(path) as text:
        lines = text.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split("\t")
        if words[0] == "run":
            runs.append({"net": words[1], "driver": words[2], "load": words[3], "distance": float(words[4]),
                         "wire": float(words[5]), "slack": words[6]})
        elif words[0] == "net":
            nets[words[1]] = words[2]
        elif line.startswith("report begin "):
            pin = line.split(" ", 2)[2]
            body = []
            index += 1
            while lines[index] != "report end":
                body.append(lines[index])
                index += 1
            reports.setdefault(pin, body)
        elif line.startswith("done "):
            done = int(line.split()[1]) == len(nets)
        index += 1
    if not done:
        sys.exit(f"{path}: the session did not finish")
    return runs, nets, reports


def run_figures(run, body):
    wire_cap = None
    for line in body:
        match = re.match(r"\s*Wire capacitance: ([0-9.]+)", line)
        if match:
            wire_cap = float(match.group(1))
    driver = run["driver"].replace("\\", "")
    load = run["load"].replace("\\", "")
    driver_delay = wire_delay = None
    for line in body:
        match = re.match(r"\s*(?:([0-9.]+)\s+)?([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)", line)
        if not match:
            continue
        pin = match.group(5).replace("\\", "")
        if pin == driver:
            driver_delay = float(match.group(3))
        elif pin == load and driver_delay is not None:
            wire_delay = float(match.group(3))
    if wire_cap is None or driver_delay is None or wire_delay is None:
        sys.exit(f"run {run['driver']} to {run['load']}: the report lacks the net's capacitance or the path's pins")
    return wire_cap, driver_delay, wire_delay


def slack_text(value):
    if value in ("INF", "absent"):
        return value
    return f"{float(value):.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-ss", required=True)
    parser.add_argument("--before-ff", required=True)
    parser.add_argument("--after-ss", required=True)
    parser.add_argument("--after-ff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    runs, after_setup, reports = read_session(args.after_ss)
    hold_runs, after_hold, _ = read_session(args.after_ff)
    _, before_setup, _ = read_session(args.before_ss)
    _, before_hold, _ = read_session(args.before_ff)
    if not runs:
        sys.exit(f"{args.after_ss}: no run of the patch")
    hold_of = {(run["driver"], run["load"]): run["slack"] for run in hold_runs}

    out = []
    out.append("Runs of the patch at SS, in sign-off's extraction: Manhattan distance and routed wire in um,")
    out.append("wire capacitance in fF, the driver's delay at its load and the wire's delay to the load in ps,")
    out.append("the plan's prediction for the run, and the worst setup (SS) and hold (FF) slack through the load.")
    out.append("")
    out.append(f"{'driver':44} {'load':36} {'L':>6} {'wire':>6} {'cap':>6} {'driver':>7} {'wire':>6} "
               f"{'plan':>6} {'setup':>8} {'hold':>8}")
    for run in runs:
        wire_cap, driver_delay, wire_delay = run_figures(run, reports[run["load"]])
        hold = hold_of.get((run["driver"], run["load"]), "none")
        out.append(f"{run['driver']:44} {run['load']:36} {run['distance']:6.1f} {run['wire']:6.1f} {wire_cap:6.2f} "
                   f"{driver_delay:7.1f} {wire_delay:6.1f} {predicted_ps(run['distance']):6.1f} "
                   f"{slack_text(run['slack']):>8} {slack_text(hold):>8}")
    out.append("")
    out.append("Worst slack through the pins of each touched net, in ps: setup at SS and hold at FF, before the")
    out.append("change (the base) and after it. Nets that the change created are absent before it.")
    out.append("")
    out.append(f"{'net':44} {'setup before':>12} {'setup after':>12} {'hold before':>12} {'hold after':>12}")
    worst = {}
    for net in sorted(after_setup):
        row = [before_setup.get(net, "absent"), after_setup[net], before_hold.get(net, "absent"), after_hold.get(net, "absent")]
        out.append(f"{net:44} " + " ".join(f"{slack_text(value):>12}" for value in row))
        for column, value in zip(("setup before", "setup after", "hold before", "hold after"), row):
            if value not in ("INF", "absent"):
                worst[column] = min(worst.get(column, float("inf")), float(value))
    out.append("")
    out.append("worst: " + ", ".join(f"{column} {value:.1f} ps" for column, value in worst.items()))
    with open(args.out, "w") as text:
        text.write("\n".join(out) + "\n")
    print("\n".join(out[-1:]))


if __name__ == "__main__":
    main()
