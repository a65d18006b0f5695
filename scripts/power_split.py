#!/usr/bin/env python3
"""Split of a sign-off run's workload power by group, unit and clock gate.

The database is read through OpenROAD's Python, so the script starts itself
again under openroad -python when the odb module is missing."""
import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys
import tomllib

try:
    import odb
except ImportError:
    if os.environ.get("POWER_SPLIT_UNDER_OPENROAD"):
        sys.exit("FAIL power_split: the odb module of openroad -python can't be imported")
    os.environ["POWER_SPLIT_UNDER_OPENROAD"] = "1"
    try:
        os.execvp("openroad", ["openroad", "-no_splash", "-no_init", "-exit", "-python",
                               os.path.abspath(__file__), *sys.argv[1:]])
    except OSError as error:
        sys.exit(f"FAIL power_split: openroad can't be started ({error})")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_MW = 0.05

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOW_NAME = re.compile(r"^(hold|wire|rebuffer|split|clkbuf|clkload|clone|max_cap|max_length|load_slew|"
                       r"input|output|place|repair|eco|fanout|buffer|delay|ANTENNA|PHY)")
CONTROLLERS = ("u_core_occ", "u_cap_occ", "u_cfg_cmux")
LANE = re.compile(r"^(u_corr\d)/g_lane\[(\d+)\]\.u_lane/(.*)$")

UNITS = ["u_corr0", "u_corr1", "u_replay0", "u_replay1", "u_pcs0", "u_pcs1", "u_snap", "u_front",
         "u_fifo", "u_sched", "u_regs", "u_result", "clock controllers", "reset synchronizers",
         "top level", "clock tree", "unassigned"]
LANE_PARTS = ["ring registers", "ring load muxes", "accumulator registers", "lane logic",
              "dump chain", "word gates", "word clock trees"]
GROUPS = ["clock network", "register clock pins", "register data", "combinational", "macros", "leakage"]


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def fail(message):
    print(f"FAIL power_split: {message}")
    sys.exit(1)


def master_kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if PHYSICAL.match(name):
        return "physical"
    if REGISTER.match(name):
        return "register"
    if GATE.match(name):
        return "gate"
    if BUFFER.match(name):
        return "buffer"
    if INVERTER.match(name):
        return "inverter"
    return "logic"


class Design:
    def __init__(self, path):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            fail(f"{relative(path)} holds no block")
        block = chip.getBlock()

        self.kind = {}
        self.master = {}
        self.pins = collections.defaultdict(dict)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.clock_pins = {}
        for inst in block.getInsts():
            name = inst.getName().replace("\\", "")
            master = inst.getMaster()
            self.kind[name] = master_kind(master)
            self.master[name] = master.getName()
            for iterm in inst.getITerms():
                net = iterm.getNet()
                mterm = iterm.getMTerm()
                if net is None or mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = mterm.getName()
                net_name = net.getName()
                self.pins[name][pin] = net_name
                if mterm.getIoType() == "OUTPUT":
                    self.outputs[name].append(pin)
                    self.driver[net_name] = (name, pin)
                else:
                    self.inputs[name].append(pin)
                    self.loads[net_name].append((name, pin))
                    if mterm.getSigType() == "CLOCK" or pin in ("CLK", "clk"):
                        self.clock_pins.setdefault(name, pin)
        self.ports = {}
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is not None and bterm.getSigType() not in ("POWER", "GROUND"):
                self.ports[bterm.getName()] = (bterm.getIoType(), net.getName())
                if bterm.getIoType() == "INPUT":
                    self.driver[net.getName()] = ("", bterm.getName())
                else:
                    self.loads[net.getName()].append(("", bterm.getName()))
        if not self.kind:
            fail(f"{relative(path)} holds no instance")

    def output_net(self, name):
        outputs = self.outputs.get(name, [])
        return self.pins[name][outputs[0]] if outputs else None


def read_power(path):
    power = {}
    try:
        with open(path) as handle:
            rows = csv.reader(handle, delimiter="\t")
            header = next(rows)
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{relative(path)}: unexpected header {header}")
            for row in rows:
                power[row[0]] = (row[1], float(row[2]), float(row[3]), float(row[4]))
    except OSError as error:
        fail(f"{relative(path)}: {error.strerror}")
    except (ValueError, IndexError, StopIteration) as error:
        fail(f"{relative(path)}: {error}")
    if not power:
        fail(f"{relative(path)}: no instance")
    return power


def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = entry.match(line)
                if match:
                    key = match.group(1).replace("\\", "")
                    activity[key] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        fail(f"{relative(path)}: {error.strerror}")
    except ValueError as error:
        fail(f"{relative(path)}: {error}")
    if not activity:
        fail(f"{relative(path)}: no activity line")
    return activity


def pin_rate(activity, inst, pin):
    key = f"{inst.replace('/', '.')}.{pin}"
    if key not in activity:
        fail(f"no activity for pin {inst}/{pin}")
    return activity[key]


def clock_network(design):
    """Nets reached from the clock ports, stopping at registers and macros."""
    # a clock mux passes its select too, so only ports named as clocks start the search
    starts = [port for port, (direction, _) in design.ports.items() if direction == "INPUT" and port.endswith("clk")]
    nets, cells, logic = set(), set(), set()
    todo = [design.ports[port][1] for port in starts]
    while todo:
        net = todo.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        for inst, pin in design.loads[net]:
            kind = design.kind.get(inst)
            if kind in (None, "register", "macro", "physical"):
                continue
            if kind == "gate" and pin != "CLK":
                continue
            cells.add(inst)
            if kind == "logic":
                logic.add(inst)
            for output in design.outputs[inst]:
                todo.append(design.pins[inst][output])
    return sorted(starts), nets, cells, logic


def gate_of_register(design, clock_cells, inst):
    """First clock gate or clock-tree logic cell upstream of a register clock pin."""
    net = design.pins[inst][design.clock_pins[inst]]
    while True:
        source, _ = design.driver.get(net, ("", ""))
        if not source or source not in clock_cells:
            return None
        if design.kind[source] in ("buffer", "inverter"):
            net = design.pins[source][design.inputs[source][0]]
            continue
        return source


def gate_group(name):
    match = re.match(r"^(u_corr\d)/g_lane\[\d+\]\.u_lane/g_word\[\d+\]\.u_ref_gate/", name)
    if match:
        return f"{match.group(1)} lane word gates"
    match = re.match(r"^(u_\w+?)/u_(\w+)_gate/", name)
    if match:
        return f"{match.group(1)} {match.group(2)} gate"
    match = re.match(r"^(u_\w+?)/", name)
    return f"{match.group(1)} {name.split('/')[-1]}" if match else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/barite_srch.limits.toml"))
    args = parser.parse_args()

    for path in (args.odb, args.limits):
        if not os.path.isfile(path):
            fail(f"{relative(path)} is missing")
    power_path = os.path.join(args.signoff, "power/instances.tsv")
    activity_path = os.path.join(args.signoff, "activity/activity.tcl")
    report_path = os.path.join(args.signoff, "report.json")
    power = read_power(power_path)
    activity = read_activity(activity_path)
    try:
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
        power_mw = float(figures["power_mw"])
        with open(args.limits, "rb") as handle:
            stated = tomllib.load(handle)["power"]["macro_mw"]
    except OSError as error:
        fail(f"{relative(error.filename)}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        fail(f"report.json or limits can't be read: {error}")
    design = Design(args.odb)
    print(f"database {relative(args.odb)}, {len(design.kind)} instances")
    print(f"power    {relative(power_path)}, {len(power)} instances, activity {relative(activity_path)}")

    missing = set(design.kind) ^ set(power)
    if missing:
        fail(f"{len(missing)} instances differ between the database and instances.tsv, first {sorted(missing)[0]}")

    # clock network
    clock_ports, clock_nets, clock_cells, clock_logic = clock_network(design)
    print(f"clock ports {' '.join(clock_ports)}; {len(clock_cells)} cells drive clock nets, "
          f"logic among them: {' '.join(sorted(design.master[c].split('_ASAP7')[0] + ' ' + c for c in clock_logic))}")
    registers = [name for name, kind in design.kind.items() if kind == "register"]
    gates = [name for name, kind in design.kind.items() if kind == "gate"]

    # register clock pin energy, from registers whose other pins never toggle
    samples = collections.defaultdict(list)
    for name in registers:
        clock = design.clock_pins[name]
        rate = pin_rate(activity, name, clock)[0]
        others = [pin_rate(activity, name, pin)[0] for pin in design.pins[name] if pin != clock]
        if rate > 0 and not any(others):
            samples[design.master[name]].append(power[name][1] / rate)
    energy = {master: statistics.median(values) for master, values in samples.items()}
    if not energy:
        fail("no idle register to take the clock pin energy from")
    fallback = max(energy.items(), key=lambda item: len(samples[item[0]]))[1]
    for master in sorted(samples):
        values = sorted(samples[master])
        print(f"clock pin energy {master.split('_ASAP7')[0]}: {energy[master] * 1e15:.2f} fJ per transition, "
              f"median of {len(values)} idle registers (10-90% {values[len(values) // 10] * 1e15:.2f}"
              f"-{values[len(values) * 9 // 10] * 1e15:.2f})")
    clock_pin_w = {}
    for name in registers:
        rate = pin_rate(activity, name, design.clock_pins[name])[0]
        clock_pin_w[name] = min(power[name][1], energy.get(design.master[name], fallback) * rate)

    # group of every instance
    stated_w = {}
    for name, kind in design.kind.items():
        if kind == "macro":
            if design.master[name] not in stated:
                fail(f"no stated power for macro {design.master[name]}")
            stated_w[name] = float(stated[design.master[name]]) * 1e-3

    def groups_of(name):
        _, internal, switching, leakage = power[name]
        kind = design.kind[name]
        split = dict.fromkeys(GROUPS, 0.0)
        split["leakage"] = leakage
        if kind == "macro":
            split["macros"] = internal + switching + stated_w[name]
        elif kind == "register":
            split["register clock pins"] = clock_pin_w[name]
            split["register data"] = internal + switching - clock_pin_w[name]
        elif name in clock_cells:
            split["clock network"] = internal + switching
        else:
            split["combinational"] = internal + switching
        return split

    # unit and part of every instance
    gated_by = {}
    for name in registers:
        gate = gate_of_register(design, clock_cells, name)
        if gate and design.kind[gate] == "gate" and not gate.startswith(CONTROLLERS):
            gated_by[name] = gate
    owner_gate = {}
    for gate in gates:
        if gate.startswith(CONTROLLERS):
            continue
        todo = [design.output_net(gate)]
        while todo:
            net = todo.pop()
            for inst, _ in design.loads.get(net, []):
                if inst in clock_cells and design.kind[inst] in ("buffer", "inverter") and inst not in owner_gate:
                    owner_gate[inst] = gate
                    todo.append(design.output_net(inst))

    register_part = {}
    for name in registers:
        match = LANE.match(name)
        if not match:
            continue
        local = match.group(3)
        if re.match(r"g_word\[\d+\]\.chips", local):
            register_part[name] = "ring registers"
        elif re.match(r"(low|high|carry)_", local):
            register_part[name] = "accumulator registers"
        elif re.match(r"dump_", local):
            register_part[name] = "dump chain"
        else:
            register_part[name] = "lane logic"

    reach_memo = {}

    def reach(net, depth=0):
        """Parts of the lane registers that a net reaches through logic."""
        if net in reach_memo:
            return reach_memo[net]
        reach_memo[net] = frozenset()
        found = set()
        for inst, pin in design.loads.get(net, []):
            if inst in register_part:
                found.add(register_part[inst])
            elif design.kind.get(inst) in ("logic", "buffer", "inverter") and inst not in clock_cells and depth < 40:
                found |= reach(design.output_net(inst), depth + 1)
            else:
                found.add("other")
        reach_memo[net] = frozenset(found)
        return reach_memo[net]

    def named_unit(name):
        first = name.split("/")[0]
        if not first.startswith("u_") or "/" not in name:
            return None
        if FLOW_NAME.match(name.split("/")[-1]):
            return None
        if first in CONTROLLERS:
            return "clock controllers"
        if re.match(r"u_\w+_rst$", first):
            return "reset synchronizers"
        return first

    placed = {}

    def place(name, depth=0):
        if name in placed:
            return placed[name]
        kind = design.kind[name]
        unit = named_unit(name)
        if name in clock_cells:
            gate = owner_gate.get(name)
            if kind == "gate" or kind == "logic":
                result = (unit or "clock tree", "gates" if kind == "gate" else "gate logic")
                if unit and LANE.match(name):
                    result = (unit, "word gates")
            elif gate and LANE.match(gate):
                result = (named_unit(gate), "word clock trees")
            elif gate:
                result = (named_unit(gate), "gated clock trees")
            else:
                result = ("clock tree", "")
            placed[name] = result
            return result
        if unit:
            lane = LANE.match(name)
            if kind == "macro":
                part = "macros"
            elif kind == "physical":
                part = "physical"
            elif lane and name in register_part:
                part = register_part[name]
            elif lane and "u_ref_gate/" in name:
                part = "word gates"
            elif lane:
                parts = reach(design.output_net(name)) if design.outputs[name] else frozenset()
                part = {frozenset({"ring registers"}): "ring load muxes",
                        frozenset({"dump chain"}): "dump chain"}.get(parts, "lane logic")
            elif kind == "register":
                part = "registers"
            else:
                part = "logic"
            placed[name] = (unit, part)
            return placed[name]
        if kind == "physical":
            placed[name] = ("top level", "physical")
            return placed[name]

        # flow cells and top-level glue take the unit of what they drive
        placed[name] = ("unassigned", "")
        votes = collections.Counter()
        net = design.output_net(name)
        for load, _ in design.loads.get(net, []) if net else []:
            if not load:
                continue
            target = place(load, depth + 1)
            if target[0] != "unassigned":
                votes[target] += 1
        if votes:
            unit, part = votes.most_common(1)[0][0]
            placed[name] = (unit, "logic" if part == "macros" else part)
        elif "/" not in name and not FLOW_NAME.match(name) and design.outputs[name]:
            placed[name] = ("top level", "logic")
        elif design.inputs[name] and depth < 20:
            # buffers in front of an output port take the unit of their source
            source, _ = design.driver.get(design.pins[name][design.inputs[name][0]], ("", ""))
            if source and not source in clock_cells:
                unit, part = place(source, depth + 1)
                if unit != "unassigned":
                    placed[name] = (unit, "output buffers")
        return placed[name]

    sys.setrecursionlimit(100000)
    table = collections.defaultdict(lambda: dict.fromkeys(GROUPS, 0.0))
    cells = collections.Counter()
    flow_cells = collections.Counter()
    for name in design.kind:
        unit, part = place(name)
        split = groups_of(name)
        for key in (unit, (unit, part)):
            for group, value in split.items():
                table[key][group] += value
        if design.kind[name] != "physical":
            cells[unit] += 1
            cells[(unit, part)] += 1
            if not named_unit(name):
                flow_cells[unit] += 1

    # groups
    totals = dict.fromkeys(GROUPS, 0.0)
    for unit in UNITS:
        for group in GROUPS:
            totals[group] += table[unit][group]
    total_mw = sum(totals.values()) * 1e3
    liberty_mw = sum(p[1] + p[2] + p[3] for p in power.values()) * 1e3
    stated_mw = sum(stated_w.values()) * 1e3
    print()
    print("groups (mW, workload at TT)")
    for group in GROUPS:
        print(f"  {group:22s} {totals[group] * 1e3:7.2f}")
    print(f"  {'total':22s} {total_mw:7.2f}  (instances.tsv {liberty_mw:.2f} + stated macro power {stated_mw:.2f}; "
          f"report.json power_mw {power_mw:.2f})")
    report_groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0}
    for name in design.kind:
        _, internal, switching, leakage = power[name]
        kind = design.kind[name]
        key = ("macro" if kind == "macro" else "clock" if name in clock_cells else
               "sequential" if kind == "register" else "combinational")
        report_groups[key] += internal + switching + leakage + stated_w.get(name, 0.0)
    print("  as the report groups them (leakage inside): " +
          ", ".join(f"{key} {value * 1e3:.2f}" for key, value in report_groups.items()))

    # units
    print()
    print("units (mW): cells, flow cells among them, then " + ", ".join(GROUPS) + ", total")
    for unit in UNITS:
        values = table[unit]
        print(f"  {unit:20s} {cells[unit]:6d} {flow_cells[unit]:6d} " +
              " ".join(f"{values[g] * 1e3:7.2f}" for g in GROUPS) + f" {sum(values.values()) * 1e3:7.2f}")
        parts = sorted({key[1] for key in table if isinstance(key, tuple) and key[0] == unit and key[1]},
                       key=lambda part: (LANE_PARTS.index(part) if part in LANE_PARTS else 99, part))
        if len(parts) > 1 or unit.startswith("u_corr"):
            for part in parts:
                values = table[(unit, part)]
                print(f"    {part:18s} {cells[(unit, part)]:6d} {'':6s} " +
                      " ".join(f"{values[g] * 1e3:7.2f}" for g in GROUPS) + f" {sum(values.values()) * 1e3:7.2f}")
    unassigned = [name for name in design.kind if placed[name][0] == "unassigned"]
    print(f"  unassigned cells: {collections.Counter(design.master[n].split('_ASAP7')[0] for n in unassigned).most_common(8)}")
    print(f"  first unassigned: {sorted(unassigned)[:5]}")

    # clock gates
    print()
    behind = collections.defaultdict(list)
    for name, gate in gated_by.items():
        behind[gate].append(name)
    print(f"registers behind a clock gate: {len(gated_by)} of {len(registers)} "
          f"({100.0 * len(gated_by) / len(registers):.1f}%), not counting the controllers' gates")
    tree_w = collections.Counter()
    for inst, gate in owner_gate.items():
        tree_w[gate] += power[inst][1] + power[inst][2]
    rows = collections.defaultdict(list)
    for gate in gates:
        clock_rate = pin_rate(activity, gate, "CLK")[0]
        gated_rate = pin_rate(activity, gate, "GCLK")[0]
        enable_duty = pin_rate(activity, gate, "ENA")[1]
        share = gated_rate / clock_rate if clock_rate else 0.0
        group = gate_group(gate) if not gate.startswith(CONTROLLERS) else f"{gate.split('/')[0]} (controller)"
        rows[group].append((share, enable_duty, len(behind.get(gate, [])),
                            sum(clock_pin_w[r] for r in behind.get(gate, [])), tree_w[gate],
                            power[gate][1] + power[gate][2]))
    print("gate group: gates, registers behind, open share % mean min max, ENA duty % mean, "
          "register clock pins mW, gated tree mW, gates mW")
    for group in sorted(rows):
        values = rows[group]
        shares = [v[0] * 100 for v in values]
        print(f"  {group:28s} {len(values):4d} {sum(v[2] for v in values):6d} "
              f"{statistics.mean(shares):6.1f} {min(shares):6.1f} {max(shares):6.1f} "
              f"{statistics.mean(v[1] * 100 for v in values):6.1f} "
              f"{sum(v[3] for v in values) * 1e3:7.3f} {sum(v[4] for v in values) * 1e3:7.3f} "
              f"{sum(v[5] for v in values) * 1e3:7.3f}")

    # registers that hold through a feedback mux
    def through_buffers_back(net):
        while True:
            source, _ = design.driver.get(net, ("", ""))
            if source and design.kind.get(source) == "buffer":
                net = design.pins[source][design.inputs[source][0]]
                continue
            return source

    def own_outputs(name):
        nets = {design.pins[name][pin] for pin in design.outputs[name]}
        for net in list(nets):
            for inst, _ in design.loads.get(net, []):
                if design.kind.get(inst) in ("buffer", "inverter"):
                    nets.add(design.output_net(inst))
        return nets

    held = collections.defaultdict(list)
    levels = collections.Counter()
    held_cells = collections.Counter()
    for name in registers:
        if "D" not in design.pins[name]:
            continue
        source = through_buffers_back(design.pins[name]["D"])
        if not source or design.kind.get(source) != "logic":
            continue
        if not re.match(r"^(AO\d|OA\d|AOI|OAI|MUX)", design.master[source]):
            continue
        inputs = {design.pins[source][pin] for pin in design.inputs[source]}
        own = own_outputs(name)
        found = bool(inputs & own)
        if found:
            levels["direct"] += 1
        else:
            # the hold term of an AO21 or OA21 is often a separate AND or OR of Q and the enable
            for net in inputs:
                term, _ = design.driver.get(net, ("", ""))
                if (term and design.kind.get(term) == "logic" and re.match(r"^(AND|OR|NAND|NOR)\d", design.master[term])
                        and {design.pins[term][pin] for pin in design.inputs[term]} & own):
                    found = True
                    levels["through an AND or OR"] += 1
                    break
        if found:
            unit = placed[name][0]
            if unit.startswith("u_corr") and placed[name][1] in LANE_PARTS:
                unit = f"{unit} lanes"
            held[unit].append(name)
            held_cells[design.master[source].split("_ASAP7")[0]] += 1
    count = sum(len(v) for v in held.values())
    # counters and accumulators feed Q back through AO and OA cells too, so synthesis names tell them apart
    enable = {n for n in registers if re.search(r"\$_S?DFF\w*E_", n)}
    found = {n for names in held.values() for n in names}
    print()
    print(f"registers held through a feedback mux: {count} of {len(registers)}, {len(found & enable)} of them "
          f"named as enable registers by synthesis (of {len(enable)} so named), {len(found - enable)} counters "
          f"and adders; feedback cells {dict(held_cells.most_common(6))}, {dict(levels)}")
    print("unit: feedback registers, enable-named among them, behind a clock gate, clock pin mW of all, of enable-named")
    for unit in sorted(held, key=lambda u: -len(held[u])):
        names = held[unit]
        print(f"  {unit:22s} {len(names):6d} {sum(1 for n in names if n in enable):6d} "
              f"{sum(1 for n in names if n in gated_by):6d} {sum(clock_pin_w[n] for n in names) * 1e3:7.3f} "
              f"{sum(clock_pin_w[n] for n in names if n in enable) * 1e3:7.3f}")
    print(f"  {'total':22s} {count:6d} {len(found & enable):6d} {sum(1 for n in found if n in gated_by):6d} "
          f"{sum(clock_pin_w[n] for n in found) * 1e3:7.3f} {sum(clock_pin_w[n] for n in found & enable) * 1e3:7.3f}")
    print()
    if abs(total_mw - power_mw) > TOLERANCE_MW:
        fail(f"groups add up to {total_mw:.3f} mW, report.json power_mw is {power_mw:.3f} mW")
    print(f"power_split: groups add up to {total_mw:.2f} mW, power_mw {power_mw:.2f} mW, within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()
