#!/usr/bin/env python3
import argparse
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*)$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
CORNER_LIBRARY = re.compile(r"\{\w+?_(?:ss|ff|tt)/(\w+)\}")


def read_arrivals(path):
    arrivals = {}
    with open(path) as text:
        for line in text:
            words = line.replace("{", "").replace("}", "").split()
            if len(words) != 4:
                raise SystemExit(f"{path}: not a clock, pin and two arrivals: {line.strip()}")
            arrivals[(words[0], words[1])] = (float(words[2]), float(words[3]))
    return arrivals


# The delay lines of a timed file by what they constrain, and its other lines as written. The
# write step puts one port delay on each line.
def read_timed(path):
    delays = {}
    others = []
    with open(path) as text:
        for line in text.read().splitlines():
            if line.startswith("# generated-by") or line.startswith("# libraries"):
                continue
            match = DELAY.match(line)
            if match and REFERENCE.search(line):
                command, value, rest = match.groups()
                reference = REFERENCE.search(rest).group(1)
                key = (command, REFERENCE.sub("", rest))
                delays[key] = (float(value), reference, len(others))
                others.append(None)
            else:
                others.append(CORNER_LIBRARY.sub(r"{*/\1}", line))
    return delays, others


# Inputs count from the register's late arrival for -max and its early one for -min. Outputs are
# required by the capture at that register, early for -max and late for -min.
def resolve(command, value, rest, reference, arrivals, side):
    clock = CLOCK.search(rest)
    if not clock or "-clock_fall" in rest:
        raise SystemExit(f"{command} {rest}: only a rising clock with a reference pin is resolved")
    early, late = arrivals[(clock.group(1), reference)]
    if command == "set_input_delay":
        return value + (late if side == "max" else early)
    return value - (early if side == "max" else late)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--max", nargs=2, required=True, metavar=("SDC", "ARRIVALS"), help="slow corner")
    parser.add_argument("--min", nargs=2, required=True, metavar=("SDC", "ARRIVALS"), help="fast corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slow_delays, slow_lines = read_timed(args.max[0])
    fast_delays, fast_lines = read_timed(args.min[0])
    slow_arrivals = read_arrivals(args.max[1])
    fast_arrivals = read_arrivals(args.min[1])
    if slow_lines != fast_lines or sorted(slow_delays) != sorted(fast_delays):
        sys.exit(f"{args.max[0]} and {args.min[0]} differ in more than their port delays")

    lines = list(slow_lines)
    for (command, rest), (value, reference, index) in slow_delays.items():
        if " -max " in f"{rest} ":
            side, arrivals = "max", slow_arrivals
        elif " -min " in f"{rest} ":
            side, arrivals = "min", fast_arrivals
            value, reference, _ = fast_delays[(command, rest)]
        else:
            sys.exit(f"{command} {rest}: neither -min nor -max")
        lines[index] = f"{command} {resolve(command, value, rest, reference, arrivals, side):.4f} {rest}"

    text = "\n".join(lines) + "\n"
    for banned in ("reference_pin", "source ", "/opt/", "at_mean_arrival", "mean_clock_arrival", "_ss/", "_ff/"):
        if banned in text:
            sys.exit(f"the {args.mode} constraints still hold '{banned}'")

    header = [f"# cheddar_occ, mode {args.mode}, as timed on the routed database.",
              "# Port delays count from the clock pin: each is the budget plus the clock's arrival at the",
              "# register nearest its mean arrival, -max values as at SS and -min values as at FF."]
    for label, arrivals in (("SS", slow_arrivals), ("FF", fast_arrivals)):
        for (clock, pin), (early, late) in sorted(arrivals.items()):
            header.append(f"# {label} {clock}: {pin} at {early:.3f} ps early, {late:.3f} ps late")
    with open(args.out, "w") as out:
        out.write("\n".join(header) + "\n" + text)


if __name__ == "__main__":
    main()
