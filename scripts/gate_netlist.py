#!/usr/bin/env python3
"""Gate-level netlist tools for simulation: cell models of the netlist's
threshold-voltage flavours, and the scan chains traced pin by pin."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ROOTS = {
    "u_core_occ/u_root_or": "core",
    "u_cap_occ/u_root_or": "cap",
    "u_cfg_cmux/u_root_or": "cfg",
}
CHAINS = 16

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(\(\*.*?\*\))"
    r"|(//[^\n]*|/\*.*?\*/)"
    r"|(\S)",
    re.S,
)


def stdcell_files():
    files = sorted(glob.glob(os.path.join(STDCELL_DIR, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(STDCELL_DIR, "empty.v"))
    return [path for path in files if os.path.isfile(path)]


def read_library():
    """Ports and their directions of every cell of the kit's models."""
    library = {}
    for path in stdcell_files():
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.group(1), match.group(3) or "", match.group(4)
            order = [port.strip() for port in ports.split(",") if port.strip()]
            direction = {}
            for decl in re.finditer(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for port in decl.group(2).split(","):
                    direction[port.strip()] = decl.group(1)
            library[name] = (order, direction)
    if not library:
        sys.exit(f"no cell models under {STDCELL_DIR}")
    return library


def kit_model(master):
    return SUFFIX.sub("_ASAP7_75t_R", master)


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"netlist {path} is missing or empty")
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        self.insts = {}
        self.alias = {}
        self.parse(text)
        if not self.insts:
            sys.exit(f"netlist {path} holds no cell")

    def tokens(self, text):
        for match in TOKEN.finditer(text):
            escaped, ident, number, _attribute, _comment, other = match.groups()
            if escaped is not None:
                yield "id", escaped
            elif ident is not None:
                yield "id", ident
            elif number is not None:
                yield "num", number
            elif other is not None:
                yield "sym", other

    def parse(self, text):
        statement = []
        for token in self.tokens(text):
            if token == ("sym", ";"):
                self.statement(statement)
                statement = []
            elif token[1] in ("module", "endmodule") and not statement:
                continue
            else:
                statement.append(token)

    @staticmethod
    def net_at(items, index):
        """A net reference from items[index]: name, name[bit] or a constant."""
        kind, value = items[index]
        if kind == "num":
            return value, index + 1
        if index + 1 < len(items) and items[index + 1] == ("sym", "["):
            return f"{value}[{items[index + 2][1]}]", index + 4
        return value, index + 1

    def statement(self, items):
        if not items:
            return
        head = items[0][1]
        if head in ("input", "output", "inout"):
            names = [value for kind, value in items[1:] if kind == "id"]
            bounds = [value for kind, value in items[1:] if kind == "num"]
            for name in names:
                if len(bounds) == 2:
                    high, low = int(bounds[0]), int(bounds[1])
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = head
                else:
                    self.ports[name] = head
            return
        if head == "wire":
            return
        if head == "assign":
            left, index = self.net_at(items, 1)
            right, _ = self.net_at(items, index + 1)
            self.alias[left] = right
            return
        if items[0][0] != "id" or items[1][0] != "id" or items[2] != ("sym", "("):
            return
        master, name = head, items[1][1]
        pins = {}
        index = 3
        while index < len(items):
            if items[index] == ("sym", ".") and index + 2 < len(items):
                pin = items[index + 1][1]
                index += 3
                if items[index] == ("sym", ")"):
                    index += 1
                    continue
                if items[index] == ("sym", "{"):
                    depth = 0
                    while index < len(items):
                        if items[index] == ("sym", "{"):
                            depth += 1
                        elif items[index] == ("sym", "}"):
                            depth -= 1
                            if depth == 0:
                                break
                        index += 1
                    index += 1
                    continue
                net, index = self.net_at(items, index)
                pins[pin] = net
            else:
                index += 1
        self.insts[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def connect(self, library):
        """Loads and drivers of every net, with directions from the models."""
        self.loads = defaultdict(list)
        self.driver = {}
        self.outputs = defaultdict(list)
        self.port_of = defaultdict(list)
        for port in self.ports:
            self.port_of[self.resolve(port)].append(port)
        unknown = set()
        for name, (master, pins) in self.insts.items():
            model = library.get(kit_model(master))
            if model is None:
                unknown.add(master)
                continue
            direction = model[1]
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if direction.get(pin) == "output":
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
        return unknown


# cell models

# The kit's models are its RVT cells. A flop's model is renamed with this
# suffix, so that a wrapper with a delayed output can take the cell's own
# name in either flavour: the final database holds RVT flops too.
KIT_FLOP = "__kit"


def is_flop_master(master):
    return master.startswith(("DFF", "SDF"))


def write_models(netlist, library, out, flop_delay):
    masters = sorted({master for master, _pins in netlist.insts.values()})
    renamed = {kit_model(master) for master in masters
               if SUFFIX.search(master) and is_flop_master(master) and kit_model(master) in library}
    lines = []
    for path in stdcell_files():
        with open(path) as handle:
            text = handle.read()
        defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        if defined & renamed:
            text = re.sub(r"^(\s*module\s+)(\w+)",
                          lambda match: match.group(1) + match.group(2)
                          + (KIT_FLOP if match.group(2) in renamed else ""),
                          text, flags=re.M)
            lines += [f"// {os.path.basename(path)}, flop models renamed with {KIT_FLOP}", text]
        else:
            lines.append(f'`include "{path}"')
    lines += ["", "`timescale 1ns/1ps", ""]
    missing = []
    for master in masters:
        if not SUFFIX.search(master):
            continue
        model = kit_model(master)
        if model not in library:
            missing.append(master)
            continue
        # Flops give their outputs a short delay, so that a zero-delay clock
        # tree of any depth has settled before a flop output changes.
        delayed = is_flop_master(master)
        if master == model and not delayed:
            continue
        order, direction = library[model]
        instance_model = model + KIT_FLOP if delayed else model
        lines.append(f"module {master} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {direction.get(port, 'input')} {port};")
        connections = []
        for port in order:
            if delayed and direction.get(port) == "output":
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #{flop_delay} {port} = {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {instance_model} u_cell ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        sys.exit("no model for " + ", ".join(missing))
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell models: {len(masters)} masters, {len(netlist.insts)} cells")


# scan chains

def is_buffer(master):
    return re.match(r"(BUF|HB\d|INV|CKINV)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


class Chains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.insts = netlist.insts
        self.domain_cache = {}

    def scan_targets(self, net, inverted=0, depth=0):
        """Scan inputs and scan_out pins behind a net through buffers and inverters."""
        found = []
        for port in self.netlist.port_of.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        if depth > 64:
            return found
        for inst, pin in self.netlist.loads.get(net, []):
            master = self.insts[inst][0]
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", inst, inverted))
            elif is_buffer(master):
                out = self.insts[inst][1].get("Y")
                if out is not None:
                    found += self.scan_targets(out, inverted ^ is_inverter(master), depth + 1)
        return found

    def flops_fed(self, net, depth):
        """Flops whose D a net reaches through buffers and at most depth cells of logic."""
        found = []
        for inst, pin in self.netlist.loads.get(net, []):
            master = self.insts[inst][0]
            if is_flop(master):
                if pin == "D":
                    found.append(inst)
            elif is_buffer(master) or (depth > 0 and not master.startswith(("ICG", "fakeram"))):
                for out in self.netlist.outputs.get(inst, []):
                    found += self.flops_fed(out, depth - (not is_buffer(master)))
        return found

    def domain(self, inst):
        """The clock root above a flop, through the tree's buffers and clock gates."""
        if inst in self.domain_cache:
            return self.domain_cache[inst]
        net = self.insts[inst][1].get("CLK")
        inverted = 0
        domain = None
        for _step in range(256):
            driver = self.netlist.driver.get(net)
            if driver is None:
                domain = f"port {net}"
                break
            name = driver[0]
            master, pins = self.insts[name]
            if master.startswith("ICG"):
                net = pins.get("CLK")
            elif is_buffer(master):
                inverted ^= is_inverter(master)
                net = pins.get("A")
            else:
                domain = ROOTS.get(name, f"{name}/{driver[1]}")
                break
        if domain is None:
            domain = "loop"
        if inverted:
            domain += " inverted"
        self.domain_cache[inst] = domain
        return domain

    def trace(self, index):
        """One chain from scan_in[index]: its flops and the inverters on the way."""
        net = self.netlist.resolve(f"scan_in[{index}]")
        if f"scan_in[{index}]" not in self.netlist.ports:
            return None, 0, f"no port scan_in[{index}]"
        flops = []
        seen = set()
        inverters = 0
        while True:
            targets = self.scan_targets(net)
            if not targets:
                last = flops[-1] if flops else f"scan_in[{index}]"
                return flops, inverters, f"broken after {last}: net {net} reaches no scan input"
            if len(targets) > 1:
                names = ", ".join(name for _kind, name, _inv in targets[:4])
                return flops, inverters, f"forks at net {net} into {names}"
            kind, name, inverted = targets[0]
            inverters += inverted
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return flops, inverters, f"ends at {name}"
                return flops, inverters, None
            if name in seen:
                return flops, inverters, f"loops back to {name}"
            seen.add(name)
            flops.append(name)
            net = self.insts[name][1].get("QN")
            if net is None:
                return flops, inverters, f"{name} has no QN net"


def write_chains(netlist, out):
    chains = Chains(netlist)
    scan_flops = [name for name, (master, _pins) in netlist.insts.items() if is_scan_flop(master)]
    failures = 0
    lengths = []
    inverts = []
    domains = []
    on_chain = defaultdict(int)
    chain_count = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if chain_count != CHAINS:
        print(f"FAIL netlist has {chain_count} scan inputs, expected {CHAINS}")
        failures += 1

    # Synchronizer first stages go by the name of their register in srch_sync.
    # Each is followed in its chain by its second stage, the flop of its own
    # domain that it feeds, and no chain ends on one.
    first_stages = [name for name, (master, _pins) in netlist.insts.items()
                    if is_scan_flop(master) and "/sync_stage1" in name]
    second_stages = {}
    for name in first_stages:
        fed = chains.flops_fed(netlist.insts[name][1]["QN"], 2)
        second_stages[name] = {flop for flop in fed if chains.domain(flop) == chains.domain(name)}

    for index in range(CHAINS):
        flops, inverters, problem = chains.trace(index)
        flops = flops or []
        for flop in flops:
            on_chain[flop] += 1
        chain_domains = sorted({chains.domain(flop) for flop in flops})
        domain = "+".join(chain_domains) if chain_domains else "none"
        notes = []
        if problem:
            notes.append(problem)
        if len(chain_domains) > 1:
            counts = ", ".join(f"{name} {sum(1 for flop in flops if chains.domain(flop) == name)}" for name in chain_domains)
            notes.append(f"crosses clock domains ({counts})")
        if flops and flops[-1] in second_stages:
            notes.append(f"ends on synchronizer first stage {flops[-1]}")
        for position, flop in enumerate(flops[:-1]):
            if flop in second_stages and flops[position + 1] not in second_stages[flop]:
                notes.append(f"synchronizer first stage {flop} is followed by {flops[position + 1]}")
                break
        if notes:
            failures += 1
            print(f"FAIL chain {index:2d} {domain:5s} length {len(flops):5d}: " + "; ".join(notes))
        else:
            print(f"chain {index:2d} {domain:5s} length {len(flops):5d} inverters {inverters}")
        lengths.append(0 if problem else len(flops))
        inverts.append((len(flops) + inverters) % 2)
        domains.append(domain)

    # flops left off every chain, or on more than one
    off = [flop for flop in scan_flops if on_chain[flop] == 0]
    twice = [flop for flop in scan_flops if on_chain[flop] > 1]
    print(f"scan flops: {len(scan_flops)}, {len(scan_flops) - len(off)} on chains, {len(off)} on none")
    if off:
        failures += 1
        print(f"FAIL {len(off)} scan flops on no chain, e.g. " + ", ".join(off[:5]))
    if twice:
        failures += 1
        print(f"FAIL {len(twice)} scan flops on two chains, e.g. " + ", ".join(twice[:5]))
    if not scan_flops:
        failures += 1
        print("FAIL no scan flop in the netlist")

    print(f"synchronizer first stages: {len(first_stages)}")

    # balance by domain
    by_domain = defaultdict(list)
    for domain, length in zip(domains, lengths):
        if length:
            by_domain[domain].append(length)
    for domain, values in sorted(by_domain.items()):
        print(f"domain {domain:5s} {len(values):2d} chains, {sum(values):6d} flops, "
              f"length {min(values)} to {max(values)}")
    traced = [length for length in lengths if length]
    if traced:
        print(f"longest chain {max(traced)}, shortest {min(traced)}, "
              f"mean {sum(traced) / len(traced):.1f}")

    with open(out, "w") as handle:
        handle.write(f"localparam int CHAINS = {CHAINS};\n\n")
        handle.write("function automatic int chain_length(int k);\n  case (k)\n")
        for index, length in enumerate(lengths):
            handle.write(f"    {index}: return {length};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n\n")
        handle.write("function automatic bit chain_invert(int k);\n  case (k)\n")
        for index, invert in enumerate(inverts):
            handle.write(f"    {index}: return {invert};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n")
    return failures


def write_verilog(database, out):
    """A placed or routed database written out as Verilog, without fill and tap cells."""
    if not os.path.isfile(database) or os.path.getsize(database) == 0:
        sys.exit(f"database {database} is missing or empty")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "netlist_from_db.tcl")
    environment = dict(os.environ, NETLIST_DB=database, NETLIST_OUT=out)
    with open(out + ".log", "w") as log:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(out):
        sys.exit(f"openroad could not write {out}, see {out}.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["verilog", "models", "chains"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--flop-delay", default="0.05")
    args = parser.parse_args()

    # the Verilog to simulate: the netlist itself, or one written from a database
    if args.command == "verilog":
        if args.netlist.endswith(".odb"):
            write_verilog(args.netlist, args.out)
            print(args.out)
        elif os.path.isfile(args.netlist) and os.path.getsize(args.netlist) > 0:
            print(args.netlist)
        else:
            sys.exit(f"netlist {args.netlist} is missing or empty")
        return 0

    library = read_library()
    netlist = Netlist(args.netlist)
    if args.command == "models":
        write_models(netlist, library, args.out, args.flop_delay)
        return 0
    unknown = netlist.connect(library)
    for master in sorted(unknown):
        if not master.startswith("fakeram"):
            print(f"FAIL no model for {master}")
            return 1
    failures = write_chains(netlist, args.out)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
