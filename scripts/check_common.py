import os
import re
import shlex
import signal
import subprocess
import sys


class CheckError(Exception):
    pass


def need(path, what):
    if not path or not os.path.exists(path):
        raise CheckError(f"{what} {path} is missing")
    return path


# A tool that runs past its time is ended with everything it started.
def run(command, log_path, timeout, env=None):
    tool = command[0]
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                       env=env, start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{tool} is not installed")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{tool} ran past its {timeout} s, see {log_path}")
    if status:
        raise CheckError(f"{tool} exited with {status}, see {log_path}")


# The simulator's command comes from the make include of the tools, with {files}, {top} and
# {cache} to fill in.
def simulate(template, files, top, plusargs, work, log_path, timeout):
    if not template:
        raise CheckError("no simulator command given")
    list_path = os.path.join(work, f"{top}.f")
    with open(list_path, "w") as listing:
        listing.write("\n".join(files) + "\n")
    command = [word.format(files=list_path, top=top, cache=os.path.join(work, "cache"))
               for word in shlex.split(template)]
    run(command + plusargs, log_path, timeout)
    with open(log_path) as log:
        return log.read().splitlines()


# The kit has Verilog models of its RVT cells only. Copies renamed to the L and SL flavours
# stand in for them, beside a copy of the RVT models themselves. Clock gates are left out of
# the copies, since our own model is used: the tree builder resizes the gates, so our model is
# copied under every gate name of the kit.
OWN_GATE_MODEL = "tb/models/ICGx1_ASAP7_75t_L.v"


def cell_models(kit_dir, work):
    sources = sorted(name for name in os.listdir(need(kit_dir, "cell model folder"))
                     if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    if not sources:
        raise CheckError(f"no RVT cell models in {kit_dir}")
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    paths = []
    gates = set()
    for name in sources + ["empty.v"]:
        with open(need(os.path.join(kit_dir, name), "cell model")) as source:
            text = source.read()
        gates.update(re.findall(r"^module (ICG\w+)_ASAP7_75t_R\b", text, flags=re.M))
        text = re.sub(r"`celldefine\s*\nmodule ICG.*?endmodule\s*\n`endcelldefine\s*\n", "", text, flags=re.S)
        for flavour in ("L", "SL", "R"):
            path = os.path.join(folder, f"{os.path.splitext(name)[0]}_{flavour}.v")
            with open(path, "w") as copy:
                copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            paths.append(path)
    with open(need(OWN_GATE_MODEL, "clock gate model")) as source:
        gate_model = source.read()
    path = os.path.join(folder, "clock_gates.v")
    with open(path, "w") as copy:
        for gate in sorted(gates):
            for flavour in ("L", "SL", "R"):
                name = f"{gate}_ASAP7_75t_{flavour}"
                if name != "ICGx1_ASAP7_75t_L":
                    copy.write(gate_model.replace("ICGx1_ASAP7_75t_L", name) + "\n")
    paths.append(path)
    return paths


def verdict(name, figures, faults):
    for line in figures:
        print(line)
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        more = f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""
        print(f"CHECK FAIL {name}: {faults[0]}{more}")
        return 1
    print(f"CHECK PASS {name}")
    return 0


# A check whose input is missing or unreadable fails with the reason, like a failed figure.
def main(name, body):
    figures = []
    faults = []
    try:
        body(figures, faults)
    except CheckError as error:
        faults.append(str(error))
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        faults.append(f"could not read the input: {type(error).__name__} {error}")
    sys.exit(verdict(name, figures, faults))
