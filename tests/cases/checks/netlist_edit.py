import re


def bare(name):
    return name.replace("\\", "")


# The span of one instance statement in a netlist, found by its name with escapes removed.
def instance_span(text, name):
    for written in ("\\" + bare(name) + " ", bare(name) + " "):
        match = re.search(r"(?m)^\s*\S+\s+" + re.escape(written) + r"\s*\(", text)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    raise SystemExit(f"no instance {bare(name)} in the netlist")


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", statement)
    if not match:
        raise SystemExit(f"no pin {pin} in {statement[:80]}")
    return match.group(1)


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start:end])
    return text[:start] + statement + text[end:]
