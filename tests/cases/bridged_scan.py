#!/usr/bin/env python3
"""Copy of a netlist with a bridge between two chains: the first flop of
chain 4 loads the OR of its own scan input and that of chain 5, as a short
that pulls high would. Its scan input pin stays on its net and its scan
enable is tied low, with the OR on its data pin, so the pin-by-pin trace
still finds every chain whole. With chain 5's scan input low the flop loads
its own data, so only a shift with ones on both chains can see the bridge."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../scripts"))
import gate_netlist  # noqa: E402
from broken_scan import pin_text, reconnect, statement_span  # noqa: E402

BRIDGED_CHAIN = 4
NEIGHBOUR_CHAIN = 5


def first_flop(chains, index):
    flops, _inverters, problem = chains.trace(index)
    if problem or not flops:
        sys.exit(f"chain {index} cannot be bridged: {problem}")
    return flops[0]


def main():
    source, out = sys.argv[1:3]
    netlist = gate_netlist.Netlist(source)
    netlist.connect(gate_netlist.read_library())
    chains = gate_netlist.Chains(netlist)
    with open(source) as handle:
        text = handle.read()

    victim = first_flop(chains, BRIDGED_CHAIN)
    neighbour = first_flop(chains, NEIGHBOUR_CHAIN)
    own_input = pin_text(text, victim, "SI").strip()
    other_input = pin_text(text, neighbour, "SI").strip()
    flavour = gate_netlist.SUFFIX.search(netlist.insts[victim][0]).group(0)
    bridge = f"scan_bridge_{BRIDGED_CHAIN}"

    text = reconnect(text, victim, "SE", "1'b0")
    text = reconnect(text, victim, "D", bridge)

    # new net and cell ahead of the flop's statement, so the net is declared before use
    start, _end = statement_span(text, victim)
    start = text.rindex(";", 0, start) + 1
    cell = (f"\n wire {bridge};\n OR2x2{flavour} {bridge}_or (.A({own_input} ), .B({other_input} ), "
            f".Y({bridge}));")
    text = text[:start] + cell + text[start:]
    print(f"chain {BRIDGED_CHAIN}: {victim} loads the OR of the scan inputs of chains "
          f"{BRIDGED_CHAIN} and {NEIGHBOUR_CHAIN}, its SE tied low")

    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
