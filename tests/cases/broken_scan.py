#!/usr/bin/env python3
"""Copy of a netlist with two scan faults: in chain 3 the scan input of the
middle flop moves onto the net of the flop before it, so the chain forks and
skips a flop; in chain 9 the middle flop's scan enable is tied low, which
the netlist trace cannot see and the shift simulation must."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../scripts"))
import gate_netlist  # noqa: E402

FORKED_CHAIN = 3
CAPTURING_CHAIN = 9


def statement_span(text, name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if match is None:
        sys.exit(f"instance {name} not found")
    return match.start(), text.index(";", match.start()) + 1


def pin_text(text, name, pin):
    start, end = statement_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if match is None:
        sys.exit(f"{name} has no pin {pin}")
    return match.group(1)


def reconnect(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _match: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def main():
    source, out = sys.argv[1:3]
    netlist = gate_netlist.Netlist(source)
    netlist.connect(gate_netlist.read_library())
    chains = gate_netlist.Chains(netlist)
    with open(source) as handle:
        text = handle.read()

    flops, _inverters, problem = chains.trace(FORKED_CHAIN)
    if problem or len(flops) < 4:
        sys.exit(f"chain {FORKED_CHAIN} cannot be broken: {problem}")
    middle = len(flops) // 2
    text = reconnect(text, flops[middle], "SI", pin_text(text, flops[middle - 1], "SI"))
    print(f"chain {FORKED_CHAIN}: SI of {flops[middle]} moved onto the scan input net of {flops[middle - 1]}")

    flops, _inverters, problem = chains.trace(CAPTURING_CHAIN)
    if problem or len(flops) < 4:
        sys.exit(f"chain {CAPTURING_CHAIN} cannot be broken: {problem}")
    middle = len(flops) // 2
    text = reconnect(text, flops[middle], "SE", "1'b0")
    print(f"chain {CAPTURING_CHAIN}: SE of {flops[middle]} tied low")

    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
