#!/usr/bin/env python3
"""Functional patch of a routed database: the cones of logic that the new
synthesized netlist changes, as a JSON plan for eco/apply.tcl."""

import argparse
import gzip
import glob
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC|fakeram)")
TIES = {"TIEHIx1_ASAP7_75t_L": "1", "TIELOx1_ASAP7_75t_L": "0"}
BUFFER = re.compile(r"^BUFx")

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(\(\*.*?\*\))"
    r"|(//[^\n]*|/\*.*?\*/)"
    r"|(\S)",
    re.S,
)


def fail(message):
    print(f"FAIL cone_diff: {message}", file=sys.stderr)
    sys.exit(1)


# kit pin directions
def read_directions():
    directions = {}
    lefs = glob.glob(os.path.join(PLATFORM, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(PLATFORM, "lef/fakeram_*.lef"))
    for path in lefs:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not directions:
        fail(f"no LEF found under {PLATFORM}")
    return directions


# netlist reading
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, attribute, comment, symbol = match.groups()
        if attribute or comment:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def read_netlist(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        items = list(tokens(handle.read()))
    modules = {}
    position = 0

    def take():
        nonlocal position
        item = items[position]
        position += 1
        return item

    def peek():
        return items[position]

    def expect(symbol):
        item = take()
        if item != ("sym", symbol):
            fail(f"{path}: expected {symbol!r}, found {item!r}")

    def expression():
        item = take()
        if item == ("sym", "{"):
            parts = [expression()]
            while peek() == ("sym", ","):
                take()
                parts.append(expression())
            expect("}")
            return ("cat", parts)
        if item[0] == "num":
            return ("const", item[1])
        name = item[1]
        if peek() == ("sym", "["):
            take()
            high = int(take()[1])
            if peek() == ("sym", ":"):
                take()
                low = int(take()[1])
                expect("]")
                return ("range", name, high, low)
            expect("]")
            return ("bit", name, high)
        return ("name", name)

    while position < len(items):
        item = take()
        if item != ("id", "module"):
            continue
        module = Module(take()[1])
        modules[module.name] = module
        expect("(")
        while peek() != ("sym", ")"):
            item = take()
            if item[0] == "id":
                module.ports.append(item[1])
        take()
        expect(";")
        while True:
            item = take()
            if item == ("id", "endmodule"):
                break
            if item[1] in ("input", "output", "inout", "wire"):
                kind = item[1]
                width = None
                if peek() == ("sym", "["):
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    width = (high, low)
                while True:
                    name = take()[1]
                    module.widths[name] = width
                    if kind != "wire":
                        module.widths.setdefault(("dir", name), kind)
                        module.widths[("dir", name)] = kind
                    if peek() == ("sym", ","):
                        take()
                        continue
                    expect(";")
                    break
                continue
            if item == ("id", "assign"):
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                module.assigns.append((left, right))
                continue
            if item[0] == "id":
                cell = item[1]
                if peek() == ("sym", "#"):
                    fail(f"{path}: parameterized instance of {cell} is not handled")
                name = take()[1]
                expect("(")
                pins = {}
                while peek() != ("sym", ")"):
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    if peek() == ("sym", ")"):
                        take()
                        pins[pin] = None
                    else:
                        pins[pin] = expression()
                        expect(")")
                    if peek() == ("sym", ","):
                        take()
                take()
                expect(";")
                module.instances.append((cell, name, pins))
                continue
            fail(f"{path}: unexpected {item!r} in module {module.name}")
    return modules


def db_name(local):
    return local.replace("[", "\\[").replace("]", "\\]")


# flattening
class Flat:
    def __init__(self):
        self.parent = []
        self.keys = {}
        self.names = []
        self.cells = {}
        self.modules = {}
        self.ports = {}

    def node(self, key):
        index = self.keys.get(key)
        if index is None:
            index = len(self.parent)
            self.keys[key] = index
            self.parent.append(index)
            self.names.append(key)
        return index

    def find(self, index):
        root = index
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[index] != root:
            self.parent[index], index = root, self.parent[index]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first < second:
                first, second = second, first
            self.parent[first] = second


def flatten(modules, top):
    flat = Flat()
    const = {value: flat.node(("const", value)) for value in "01x"}

    def bits(module, scope, expression):
        kind = expression[0]
        if kind == "cat":
            result = []
            for part in expression[1]:
                result += bits(module, scope, part)
            return result
        if kind == "const":
            text = expression[1]
            if "'" not in text:
                value = int(text)
                return [const[str((value >> k) & 1)] for k in reversed(range(32))]
            size, digits = text.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            size = int(size)
            if any(c in "xXzZ" for c in digits):
                return [const["x"]] * size
            value = int(digits, base)
            return [const[str((value >> k) & 1)] for k in reversed(range(size))]
        name = expression[1]
        if kind == "bit":
            return [flat.node((scope, name, expression[2]))]
        width = module.widths.get(name)
        if kind == "range":
            high, low = expression[2], expression[3]
        elif width is None:
            return [flat.node((scope, name, None))]
        else:
            high, low = width
        step = -1 if high >= low else 1
        return [flat.node((scope, name, k)) for k in range(high, low + step, step)]

    def walk(module_name, scope):
        module = modules[module_name]
        for left, right in module.assigns:
            left_bits, right_bits = bits(module, scope, left), bits(module, scope, right)
            if len(left_bits) != len(right_bits):
                fail(f"assign of unequal widths in {module_name}")
            for a, b in zip(left_bits, right_bits):
                flat.union(a, b)
        for cell, name, pins in module.instances:
            path = scope + db_name(name)
            if cell in modules:
                child = modules[cell]
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    outer = bits(module, scope, expression)
                    inner = bits(child, path + "/", ("name", pin))
                    if len(outer) != len(inner):
                        fail(f"{path}.{pin}: {len(outer)} bits for a port of {len(inner)}")
                    for a, b in zip(outer, inner):
                        flat.union(a, b)
                walk(cell, path + "/")
            else:
                connections = {}
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    pin_bits = bits(module, scope, expression)
                    if len(pin_bits) == 1:
                        connections[pin] = pin_bits[0]
                    else:
                        width = len(pin_bits)
                        for k, bit in enumerate(pin_bits):
                            connections[f"{pin}[{width - 1 - k}]"] = bit
                flat.cells[path] = (cell, connections)
                flat.modules[path] = module_name.lstrip("\\").split("$")[0]

    walk(top, "")
    module = modules[top]
    for port in module.ports:
        direction = module.widths.get(("dir", port))
        for k, bit in enumerate(bits(module, "", ("name", port))):
            width = module.widths.get(port)
            label = port if width is None else f"{port}[{width[0] - k if width[0] >= width[1] else width[0] + k}]"
            flat.ports[label] = (direction, bit)
    return flat


# structure
def pin_direction(directions, cell, pin):
    base = pin.split("[")[0]
    table = directions.get(cell)
    if table is None:
        fail(f"cell {cell} has no LEF")
    if pin in table:
        return table[pin]
    if base in table:
        return table[base]
    fail(f"pin {pin} of {cell} has no direction")


class Design:
    def __init__(self, flat, directions, table):
        self.flat = flat
        self.driver = {}
        self.loads = defaultdict(list)
        self.directions = directions
        for value in "01x":
            self.driver[flat.find(flat.keys[("const", value)])] = ("const", value)
        for name, (cell, connections) in flat.cells.items():
            for pin, bit in connections.items():
                root = flat.find(bit)
                if pin_direction(directions, cell, pin) == "OUTPUT":
                    if root in self.driver:
                        fail(f"net of {name}/{pin} has two drivers")
                    self.driver[root] = ("cell", name, pin)
                else:
                    self.loads[root].append((name, pin))
        for port, (direction, bit) in flat.ports.items():
            root = flat.find(bit)
            if direction == "input":
                self.driver[root] = ("port", port)
            else:
                self.loads[root].append(("port", port))
        self.signatures = {}
        self.table = table

    def intern(self, value):
        index = self.table.get(value)
        if index is None:
            index = len(self.table)
            self.table[value] = index
        return index

    def cell(self, name):
        return self.flat.cells[name]

    def leaf(self, root):
        driver = self.driver.get(root)
        if driver is None:
            return ("undriven", self.flat.names[root])
        if driver[0] in ("const", "port"):
            return driver
        cell, connections = self.cell(driver[1])
        if cell in TIES:
            return ("const", TIES[cell])
        if BOUNDARY.match(cell):
            return ("reg", driver[1], driver[2])
        return None

    def signature(self, bit):
        """Interned structure of the cone that drives this bit."""
        start = self.flat.find(bit)
        stack = [start]
        while stack:
            root = stack[-1]
            if root in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(root)
            if leaf is not None:
                self.signatures[root] = self.intern(leaf)
                stack.pop()
                continue
            name, out_pin = self.driver[root][1], self.driver[root][2]
            cell, connections = self.cell(name)
            inputs = [(pin, self.flat.find(bit)) for pin, bit in connections.items()
                      if pin_direction(self.directions, cell, pin) == "INPUT"]
            missing = [r for _, r in inputs if r not in self.signatures]
            if missing:
                if len(stack) > 200000:
                    fail("combinational loop")
                stack.extend(missing)
                continue
            if BUFFER.match(cell) and len(inputs) == 1:
                self.signatures[root] = self.signatures[inputs[0][1]]
            else:
                function = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
                self.signatures[root] = self.intern(
                    ("gate", function, out_pin, tuple(sorted((pin, self.signatures[r]) for pin, r in inputs))))
            stack.pop()
        return self.signatures[start]

    def endpoints(self):
        result = {}
        for name, (cell, connections) in self.flat.cells.items():
            if not BOUNDARY.match(cell):
                continue
            for pin, bit in connections.items():
                if pin_direction(self.directions, cell, pin) == "INPUT":
                    result[(name, pin)] = bit
        for port, (direction, bit) in self.flat.ports.items():
            if direction == "output":
                result[("port", port)] = bit
        return result


def cone(design, bit, shared=frozenset()):
    """Cells of the cone that drives this bit, and its leaves. The cone also
    stops at nets whose structure is in the shared set."""
    cells, leaves, seen = [], set(), set()
    top = design.flat.find(bit)
    stack = [top]
    while stack:
        root = stack.pop()
        if root in seen:
            continue
        seen.add(root)
        leaf = design.leaf(root)
        if leaf is not None or (root != top and design.signatures.get(root) in shared):
            leaves.add(root)
            continue
        name = design.driver[root][1]
        cells.append(name)
        cell, connections = design.cell(name)
        for pin, sub in connections.items():
            if pin_direction(design.directions, cell, pin) == "INPUT":
                stack.append(design.flat.find(sub))
    return cells, leaves


def liberty_files():
    files = sorted(glob.glob(os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*")))
    files = [path for path in files if "SEQ" not in path]
    if not files:
        fail("no Liberty found for the cell functions")
    return files


def functional_changes(start, new, keys, start_ends, new_ends, folder):
    """Endpoints among keys that Yosys does not prove equal in function."""
    leaf_names = {}
    text = []
    for label, design, ends in (("start", start, start_ends), ("new", new, new_ends)):
        prefix = "s" if label == "start" else "t"
        ports, body, wires = [], [], set()
        seen_cells, seen_leaves = set(), set()
        for index, key in enumerate(keys):
            bit = ends[key]
            cells, leaves = cone(design, bit)
            root = design.flat.find(bit)
            ports.append(f"output e_{index}")
            body.append(f"  assign e_{index} = {prefix}_{root};")
            wires.add(root)
            for leaf_root in leaves - seen_leaves:
                seen_leaves.add(leaf_root)
                leaf = design.leaf(leaf_root)
                if leaf[0] == "const":
                    body.append(f"  assign {prefix}_{leaf_root} = 1'b{leaf[1]};")
                else:
                    name = leaf_names.setdefault(leaf, f"l_{len(leaf_names)}")
                    body.append(f"  assign {prefix}_{leaf_root} = {name};")
                wires.add(leaf_root)
            for name in cells:
                if name in seen_cells:
                    continue
                seen_cells.add(name)
                cell, connections = design.cell(name)
                pins = []
                for pin, sub in connections.items():
                    sub_root = design.flat.find(sub)
                    wires.add(sub_root)
                    pins.append(f".{pin}({prefix}_{sub_root})")
                body.append(f"  {cell} {prefix}c_{len(seen_cells)} ({', '.join(pins)});")
        text.append((label, ports, wires, body))
    inputs = [f"input {name}" for name in leaf_names.values()]
    source = os.path.join(folder, "cones.v")
    with open(source, "w") as handle:
        for label, ports, wires, body in text:
            prefix = "s" if label == "start" else "t"
            handle.write(f"module cones_{label} ({', '.join(inputs + ports)});\n")
            for root in sorted(wires):
                handle.write(f"  wire {prefix}_{root};\n")
            handle.write("\n".join(body) + "\nendmodule\n")
    script = os.path.join(folder, "cones.ys")
    with open(script, "w") as handle:
        for path in liberty_files():
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"read_verilog {source}\n")
        handle.write("hierarchy -check\nflatten\nopt_clean\n")
        handle.write("equiv_make cones_start cones_new equiv\nhierarchy -top equiv\n")
        handle.write("equiv_simple -seq 0\nequiv_status\n")
    log = os.path.join(folder, "cones.log")
    status = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"yosys stopped on the cone comparison ({log})")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if not any("$equiv cells" in line for line in lines):
        fail(f"no equiv_status summary in {log}")
    unproven = set()
    for line in lines:
        if "Unproven $equiv" in line:
            found = re.findall(r"e_(\d+)", line)
            if not found:
                fail(f"unparsed line: {line}")
            unproven.add(int(found[0]))
    return [keys[k] for k in sorted(unproven)]


def read_functions():
    """Output functions of the kit's cells, as Python expressions on ints."""
    functions = {}
    files = sorted(glob.glob(os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*")))
    if not files:
        fail("no Liberty found for the cell functions")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"!\s*([A-Za-z_]\w*)", r"(~\1)", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    if not functions:
        fail("no cell function read")
    return functions


class Simulation:
    """Bit-parallel random simulation, with leaves drawn from their names,
    so that both designs see the same values. A quarter of the patterns
    each draw ones with a probability of 1/2, 1/8, 7/8 and 1/32, so that
    wide decodes are also hit."""

    GROUP = 4096
    PROBABILITIES = (0.5, 0.125, 0.875, 1 / 32)

    def __init__(self, functions, seed):
        self.functions = functions
        self.seed = seed
        self.width = self.GROUP * len(self.PROBABILITIES)
        self.mask = (1 << self.width) - 1
        self.leaves = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        value = self.leaves.get(leaf)
        if value is None:
            generator = random.Random(f"{self.seed}/{leaf}")
            value = 0
            for index, probability in enumerate(self.PROBABILITIES):
                part = 0
                if probability == 0.5:
                    part = generator.getrandbits(self.GROUP)
                else:
                    for bit in range(self.GROUP):
                        if generator.random() < probability:
                            part |= 1 << bit
                value |= part << (index * self.GROUP)
            self.leaves[leaf] = value
        return value

    def values(self, design, bit):
        memo = design.__dict__.setdefault("simulated", {})
        start = design.flat.find(bit)
        stack = [start]
        while stack:
            root = stack[-1]
            if root in memo:
                stack.pop()
                continue
            leaf = design.leaf(root)
            if leaf is not None:
                memo[root] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, out_pin = design.driver[root][1], design.driver[root][2]
            cell, connections = design.cell(name)
            inputs = {pin: design.flat.find(sub) for pin, sub in connections.items()
                      if pin_direction(design.directions, cell, pin) == "INPUT"}
            missing = [sub for sub in inputs.values() if sub not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_L", cell), {}).get(out_pin)
            if function is None:
                fail(f"no function for {cell}/{out_pin}")
            memo[root] = eval(function, {}, {"v": {pin: memo[sub] for pin, sub in inputs.items()}}) & self.mask
            stack.pop()
        return memo[start]


def database_instances(path):
    """Instance names of the routed database, from its Verilog netlist."""
    names = set()
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(", line)
            if match:
                names.add(db_name(match.group(1).lstrip("\\")))
    if not names:
        fail(f"no instance read from {path}")
    return names


class Plan:
    """New cells and connections that give the changed endpoints their new
    cones, reusing the database's nets wherever the start netlist has a net
    of the same structure whose driver is still in the database."""

    def __init__(self, start, new, instances, prefix):
        self.start, self.new = start, new
        self.instances = instances
        self.prefix = prefix
        self.cells = []
        self.registers = {}
        self.refs = {}
        self.reused = 0
        self.by_signature = defaultdict(list)
        for root, signature in start.signatures.items():
            driver = start.driver.get(root)
            if driver and driver[0] == "cell" and driver[1] in instances:
                buffer = bool(BUFFER.match(start.cell(driver[1])[0]))
                self.by_signature[signature].append((buffer, driver[1], driver[2]))
        for candidates in self.by_signature.values():
            candidates.sort()

    def register(self, name):
        if name not in self.registers:
            cell, connections = self.new.cell(name)
            self.registers[name] = {"name": name, "master": cell, "net": f"{self.prefix}q_{len(self.registers)}"}
        return self.registers[name]

    def ref(self, bit):
        """Database reference for the net that drives this bit of the new design."""
        new = self.new
        root = new.flat.find(bit)
        if root in self.refs:
            return self.refs[root]
        stack = [root]
        while stack:
            current = stack[-1]
            if current in self.refs:
                stack.pop()
                continue
            leaf = new.leaf(current)
            if leaf is not None:
                if leaf[0] == "reg":
                    if leaf[1] in self.instances:
                        self.refs[current] = {"inst": leaf[1], "pin": leaf[2]}
                    elif leaf[1] in self.start.flat.cells:
                        fail(f"{leaf[1]} feeds a new cone but is not in the database")
                    else:
                        self.refs[current] = {"net": self.register(leaf[1])["net"]}
                elif leaf[0] == "port":
                    self.refs[current] = {"port": leaf[1]}
                elif leaf[0] == "const":
                    self.refs[current] = {"const": leaf[1]}
                else:
                    fail(f"undriven net in the new cone: {leaf}")
                stack.pop()
                continue
            signature = new.signature(current)
            candidates = self.by_signature.get(signature)
            if candidates:
                _, name, pin = candidates[0]
                self.refs[current] = {"inst": name, "pin": pin}
                self.reused += 1
                stack.pop()
                continue
            name, out_pin = new.driver[current][1], new.driver[current][2]
            cell, connections = new.cell(name)
            inputs = {pin: new.flat.find(sub) for pin, sub in connections.items()
                      if pin_direction(new.directions, cell, pin) == "INPUT"}
            missing = [sub for sub in inputs.values() if sub not in self.refs]
            if missing:
                stack.extend(missing)
                continue
            # synthesis buffers are left out, repair buffers new nets as needed
            if BUFFER.match(cell) and len(inputs) == 1:
                self.refs[current] = self.refs[next(iter(inputs.values()))]
                stack.pop()
                continue
            net = f"{self.prefix}net_{len(self.cells)}"
            pins = {pin: self.refs[sub] for pin, sub in inputs.items()}
            pins[out_pin] = {"net": net}
            self.cells.append({"name": f"{self.prefix}cell_{len(self.cells)}", "master": cell,
                               "source": name, "pins": pins})
            self.refs[current] = {"net": net}
            stack.pop()
        return self.refs[root]


def check_plan(start, new, document, simulation, new_ends):
    """Endpoints whose cone, as the plan builds it from the start netlist's
    nets and its own cells, differs in simulation from the new netlist's."""
    nets = {}
    for register in document["registers"]:
        nets[register["net"]] = simulation.leaf_value(("reg", register["name"], "QN"))

    def value(ref):
        if "net" in ref:
            if ref["net"] not in nets:
                fail(f"plan net {ref['net']} is read before it is driven")
            return nets[ref["net"]]
        if "inst" in ref:
            cell = start.flat.cells.get(ref["inst"])
            if cell is None or ref["pin"] not in cell[1]:
                fail(f"plan reads {ref['inst']}/{ref['pin']}, which the start netlist lacks")
            return simulation.values(start, cell[1][ref["pin"]])
        if "port" in ref:
            return simulation.leaf_value(("port", ref["port"]))
        return simulation.leaf_value(("const", ref["const"]))

    for cell in document["cells"]:
        master = cell["master"]
        inputs = {pin: value(ref) for pin, ref in cell["pins"].items()
                  if pin_direction(start.directions, master, pin) == "INPUT"}
        for pin, ref in cell["pins"].items():
            if pin_direction(start.directions, master, pin) == "OUTPUT":
                function = simulation.functions[re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_L", master)][pin]
                nets[ref["net"]] = eval(function, {}, {"v": inputs}) & simulation.mask
    wrong = []
    for endpoint in document["endpoints"]:
        key = (endpoint["inst"], endpoint["pin"])
        if value(endpoint["net"]) != simulation.values(new, new_ends[key]):
            wrong.append(key)
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="barite_srch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--database-netlist", required=True, help="Verilog netlist of the routed database")
    parser.add_argument("--plan", required=True, help="JSON plan for the database edit")
    parser.add_argument("--check-plan", action="store_true", help="check the given plan instead of writing one")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--changed-modules", required=True, help="RTL modules that the patch changes, by commas")
    arguments = parser.parse_args()

    directions = read_directions()
    # one table, so that equal cones of the two designs get equal numbers
    table = {}
    designs = []
    for path in (arguments.start, arguments.new):
        flat = flatten(read_netlist(path), arguments.top)
        designs.append(Design(flat, directions, table))
    start, new = designs

    start_ends, new_ends = start.endpoints(), new.endpoints()
    added = sorted(set(new_ends) - set(start_ends))
    removed = sorted(set(start_ends) - set(new_ends))
    # signatures are interned per design, so compare them through one table
    changed = []
    for key in sorted(set(start_ends) & set(new_ends)):
        if start.signature(start_ends[key]) != new.signature(new_ends[key]):
            changed.append(key)
    # A cone that meets no cell of a changed module and keeps its leaves
    # implements unchanged RTL, whatever its structure.
    touched = set(arguments.changed_modules.split(","))
    candidates = []
    for key in changed:
        start_cells, start_leaves = cone(start, start_ends[key])
        new_cells, new_leaves = cone(new, new_ends[key])
        if ({start.leaf(r) for r in start_leaves} != {new.leaf(r) for r in new_leaves}
                or any(start.flat.modules[c] in touched for c in start_cells)
                or any(new.flat.modules[c] in touched for c in new_cells)):
            candidates.append(key)
    simulation = Simulation(read_functions(), arguments.seed)
    differing = [key for key in candidates
                 if simulation.values(start, start_ends[key]) != simulation.values(new, new_ends[key])]
    folder = os.path.join(os.path.dirname(os.path.abspath(arguments.report)), "cone_proof")
    os.makedirs(folder, exist_ok=True)
    rest = [key for key in candidates if key not in set(differing)]
    unproven = functional_changes(start, new, rest, start_ends, new_ends, folder) if rest else []
    functional = sorted(set(differing) | set(unproven))
    print(f"endpoints: {len(changed)} changed in structure, {len(candidates)} of them meet changed RTL, "
          f"{len(differing)} differ in simulation ({simulation.width} patterns, seed {arguments.seed}), "
          f"{len(unproven)} more are not proved equal")
    # new cones
    instances = database_instances(arguments.database_netlist)
    # the flow removes registers that nothing reads
    missing = sorted({key[0] for key in start_ends if key[0] != "port" and key[0] not in instances})
    if missing:
        print(f"note: {len(missing)} registers of the start netlist are not in the database: {' '.join(missing)}")
    if arguments.check_plan:
        with open(arguments.plan) as handle:
            document = json.load(handle)
        wrong = check_plan(start, new, document, simulation, new_ends)
        for key in wrong:
            print(f"FAIL plan: {key[0]}/{key[1]} differs from the new netlist")
        print(f"plan check: {len(document['endpoints']) - len(wrong)} of {len(document['endpoints'])} endpoints "
              f"equal the new netlist in {simulation.width} patterns")
        sys.exit(1 if wrong else 0)
    plan = Plan(start, new, instances, arguments.prefix)
    endpoints = []
    clocks = []
    for key in functional + added:
        name, pin = key
        if name == "port":
            fail(f"output port {pin} changes; port edits are not handled")
        cell, connections = new.cell(name)
        if name not in instances:
            plan.register(name)
        if re.match(r"^CLK$|^clk$", pin):
            if name in instances:
                fail(f"the clock of {name} changes; clock edits are not handled")
            like = sorted(other for (other, other_pin), bit in start_ends.items()
                          if other_pin == pin and start.signature(bit) == new.signature(new_ends[key]))
            if not like:
                fail(f"no register of the start netlist shares the clock of {name}")
            clocks.append({"register": name, "like": like})
            continue
        endpoints.append({"inst": name, "pin": pin, "net": plan.ref(new_ends[key])})
    document = {"registers": sorted(plan.registers.values(), key=lambda r: r["name"]),
                "cells": plan.cells, "endpoints": endpoints, "clocks": clocks}
    with open(arguments.plan, "w") as handle:
        json.dump(document, handle, indent=1)
    print(f"plan: {len(plan.registers)} registers and {len(plan.cells)} cells added, "
          f"{len(endpoints)} endpoints reconnected, {plan.reused} nets of the database reused")
    wrong = check_plan(start, new, document, simulation, new_ends)
    print(f"plan check: {len(endpoints) - len(wrong)} of {len(endpoints)} endpoints equal the new netlist "
          f"in {simulation.width} patterns")
    if wrong:
        fail(f"{len(wrong)} endpoints of the plan differ from the new netlist, such as {wrong[0][0]}/{wrong[0][1]}")

    with open(arguments.report, "w") as handle:
        for label, keys in (("added", added), ("removed", removed), ("changed", changed), ("function", functional)):
            handle.write(f"{label} {len(keys)}\n")
            for key in keys:
                handle.write(f"  {key[0]}/{key[1]}\n")
    print(f"endpoints: {len(start_ends)} start, {len(new_ends)} new, {len(added)} added, "
          f"{len(removed)} removed, {len(changed)} changed in structure")


if __name__ == "__main__":
    main()
