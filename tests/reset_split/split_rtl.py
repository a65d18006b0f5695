import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "logic", "wire", "reg", "int", "integer",
    "real", "signed", "unsigned", "bit", "parameter", "localparam", "assign", "always", "always_ff",
    "always_comb", "always_latch", "initial", "begin", "end", "if", "else", "case", "casez",
    "casex", "endcase", "default", "for", "genvar", "posedge", "negedge", "or", "and", "function",
    "endfunction", "automatic", "return", "typedef", "struct", "packed", "enum", "assert",
    "unique", "priority", "string", "void",
}

TOKEN = re.compile(r"""
    (?P<ws>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d*'[01xXzZ]|\d+(\.\d+)?)
  | (?P<ident>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<op>===|!==|<<<|>>>|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|::|\+\+|--|[-+*/%&|^~!?:;,.#@()\[\]{}<>='])
""", re.S | re.X)


class SplitError(Exception):
    pass


def tokenize(text, name):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise SplitError(f"{name}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind == "comment":
            tokens.append(("ws", " "))
        else:
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


class Scope:
    def __init__(self, parent, label):
        self.parent = parent
        self.label = label
        self.signals = {}
        self.delays = []
        self.genvar = None

    def genvars(self):
        names = set()
        scope = self
        while scope:
            if scope.genvar:
                names.add(scope.genvar)
            scope = scope.parent
        return names

    def find(self, name):
        scope = self
        while scope:
            if name in scope.signals:
                return scope
            scope = scope.parent
        return None


class Item:
    def __init__(self, kind, start, end, scope):
        self.kind = kind
        self.start = start
        self.end = end
        self.scope = scope


class Module:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.tokens = tokenize(self.text, path.name)
        self.code = [i for i, token in enumerate(self.tokens) if token[0] != "ws"]
        self.ports = {}
        self.items = []
        self.root = Scope(None, None)
        self.scopes = [self.root]
        self.names = set()
        self.parse()

    def text_at(self, k):
        return self.tokens[self.code[k]][1] if k < len(self.code) else ""

    def kind_at(self, k):
        return self.tokens[self.code[k]][0] if k < len(self.code) else ""

    def fail(self, k, message):
        index = self.code[min(k, len(self.code) - 1)]
        line = "".join(text for _, text in self.tokens[:index]).count("\n") + 1
        raise SplitError(f"{self.path.name}:{line}: {message}")

    def expect(self, k, text):
        if self.text_at(k) != text:
            self.fail(k, f"expected '{text}', found '{self.text_at(k)}'")
        return k + 1

    def skip_group(self, k):
        opening = self.text_at(k)
        closing = {"(": ")", "[": "]", "{": "}"}[opening]
        depth = 0
        while k < len(self.code):
            if self.text_at(k) == opening:
                depth += 1
            elif self.text_at(k) == closing:
                depth -= 1
                if depth == 0:
                    return k + 1
            k += 1
        self.fail(k, f"unclosed '{opening}'")

    def until(self, k, text):
        depth = 0
        while k < len(self.code):
            token = self.text_at(k)
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == text and depth == 0:
                return k
            k += 1
        self.fail(k, f"no '{text}' found")

    # declarations

    def declaration(self, k, scope, port=None):
        start = k
        signed = False
        if self.text_at(k) in ("logic", "wire", "reg", "bit"):
            k += 1
        elif self.kind_at(k) == "ident" and self.text_at(k) not in KEYWORDS:
            if self.text_at(k + 1) == "::":
                k += 2
            k += 1
        else:
            return None
        if self.text_at(k) == "signed":
            signed = True
            k += 1
        packed_start = k
        while self.text_at(k) == "[":
            k = self.skip_group(k)
        packed = self.span_text(packed_start, k)
        kind = self.text_at(start)
        names = []
        while True:
            if self.kind_at(k) != "ident":
                self.fail(k, "expected a signal name")
            name = self.text_at(k)
            k += 1
            unpacked = k
            while self.text_at(k) == "[":
                k = self.skip_group(k)
            scope.signals[name] = {
                "type": kind if kind in ("logic", "wire", "reg", "bit") else None,
                "signed": signed,
                "packed": packed,
                "unpacked": k > unpacked,
                "port": port,
            }
            names.append(name)
            if self.text_at(k) == "=":
                k = self.until(k, ",") if port else self.until(k, ";")
            if port is not None:
                return k, names
            if self.text_at(k) == ",":
                k += 1
                continue
            return self.expect(k, ";"), names

    def span_text(self, start, end):
        if start >= end:
            return ""
        return "".join(text for _, text in self.tokens[self.code[start]:self.code[end - 1] + 1])

    # module structure

    def parse(self):
        k = self.expect(0, "module")
        self.name = self.text_at(k)
        k += 1
        if self.text_at(k) == "#":
            k = self.skip_group(k + 1)
        k = self.expect(k, "(")
        while self.text_at(k) != ")":
            direction = self.text_at(k)
            if direction not in ("input", "output", "inout"):
                self.fail(k, "expected a port direction")
            k, names = self.declaration(k + 1, self.root, port=direction)
            for name in names:
                self.ports[name] = direction
            if self.text_at(k) == ",":
                k += 1
        k = self.expect(k + 1, ";")
        self.body_start = k
        k = self.items_until(k, self.root, "endmodule")
        self.body_end = k

    def items_until(self, k, scope, closing):
        while self.text_at(k) != closing:
            if k >= len(self.code):
                self.fail(k, f"no '{closing}'")
            k = self.item(k, scope)
        return k

    def item(self, k, scope):
        token = self.text_at(k)
        start = k
        if token in ("localparam", "parameter", "typedef"):
            k = self.until(k, ";") + 1
            if token == "typedef":
                self.names.add(self.text_at(k - 2))
            self.items.append(Item("other", start, k, scope))
            return k
        if token == "function":
            while self.text_at(k) != "endfunction":
                k += 1
            self.items.append(Item("other", start, k + 1, scope))
            return k + 1
        if token == "assign":
            k = self.until(k, ";") + 1
            self.items.append(Item("assign", start, k, scope))
            return k
        if token in ("always_ff", "always_comb", "always", "always_latch", "initial"):
            k += 1
            if self.text_at(k) == "@":
                k = self.skip_group(k + 1)
            body = k
            k = self.statement(k, [])
            item = Item(token, start, k, scope)
            item.body = body
            self.items.append(item)
            return k
        if token == "for":
            if self.text_at(k + 2) != "genvar":
                self.fail(k, "a generate loop without its own genvar")
            genvar = self.text_at(k + 3)
            k = self.skip_group(k + 1)
            k = self.expect(k, "begin")
            k = self.expect(k, ":")
            child = Scope(scope, self.text_at(k))
            child.genvar = genvar
            self.scopes.append(child)
            item = Item("generate", start, None, scope)
            item.child = child
            item.head_end = k + 1
            self.items.append(item)
            k = self.items_until(k + 1, child, "end")
            item.close = k
            item.end = k + 1
            return k + 1
        if token in ("logic", "wire", "reg", "bit") or token in self.names:
            k, _ = self.declaration(k, scope)
            self.items.append(Item("declaration", start, k, scope))
            return k
        if token in ("int", "integer", "genvar", "real"):
            k = self.until(k, ";") + 1
            self.items.append(Item("other", start, k, scope))
            return k
        if self.kind_at(k) == "ident" and token not in KEYWORDS:
            module = token
            k += 1
            if self.text_at(k) == "#":
                k = self.skip_group(k + 1)
            instance = self.text_at(k)
            k += 1
            if self.text_at(k) != "(":
                # a declaration of a user type
                k, _ = self.declaration(start, scope)
                self.items.append(Item("declaration", start, k, scope))
                return k
            connections = []
            k += 1
            while self.text_at(k) != ")":
                if self.text_at(k) != ".":
                    self.fail(k, "only named connections are handled")
                port = self.text_at(k + 1)
                close = self.skip_group(k + 2)
                connections.append((port, k + 3, close - 1))
                k = close
                if self.text_at(k) == ",":
                    k += 1
            k = self.expect(k + 1, ";")
            item = Item("instance", start, k, scope)
            item.module = module
            item.instance = instance
            item.connections = connections
            self.items.append(item)
            return k
        self.fail(k, f"cannot handle '{token}' here")

    # statements: returns the end, and appends the start, end and operator of each assignment

    def statement(self, k, assignments):
        token = self.text_at(k)
        if token == "begin":
            k += 1
            if self.text_at(k) == ":":
                k += 2
            while self.text_at(k) != "end":
                k = self.statement(k, assignments)
            k += 1
            if self.text_at(k) == ":":
                k += 2
            return k
        if token == "if":
            k = self.statement(self.skip_group(k + 1), assignments)
            if self.text_at(k) == "else":
                k = self.statement(k + 1, assignments)
            return k
        if token in ("unique", "priority"):
            return self.statement(k + 1, assignments)
        if token in ("case", "casez", "casex"):
            k = self.skip_group(k + 1)
            while self.text_at(k) != "endcase":
                if self.text_at(k) == "default":
                    k += 1
                    if self.text_at(k) == ":":
                        k += 1
                else:
                    k = self.until(k, ":") + 1
                k = self.statement(k, assignments)
            return k + 1
        if token == "for":
            return self.statement(self.skip_group(k + 1), assignments)
        if token == "forever":
            return self.statement(k + 1, assignments)
        if token == ";":
            return k + 1
        if self.kind_at(k) == "ident" and self.text_at(k + 1) == ":" and self.text_at(k + 2) == "assert":
            return self.until(k, ";") + 1
        if token == "assert" or token.startswith("$"):
            return self.until(k, ";") + 1
        end = self.until(k, ";")
        operator = None
        depth = 0
        for j in range(k, end):
            text = self.text_at(j)
            if text in "([{":
                depth += 1
            elif text in ")]}":
                depth -= 1
            elif depth == 0 and text in ("<=", "="):
                operator = j
                break
        if operator is None:
            self.fail(k, "unrecognised statement")
        assignments.append((k, end + 1, operator, self.text_at(operator)))
        return end + 1

    # names read and written

    def idents(self, start, end):
        found = []
        for j in range(start, end):
            if self.kind_at(j) == "ident" and self.text_at(j - 1) not in (".", "::") and self.text_at(j + 1) != "::":
                found.append(j)
        return found

    def outside_brackets(self, start, end):
        found = []
        depth = 0
        for j in range(start, end):
            if self.text_at(j) == "[":
                depth += 1
            elif self.text_at(j) == "]":
                depth -= 1
            elif depth == 0 and self.kind_at(j) == "ident":
                found.append(j)
        return found

    def targets(self, start, operator):
        names = []
        depth = 0
        for j in range(start, operator):
            text = self.text_at(j)
            if text == "[":
                depth += 1
            elif text == "]":
                depth -= 1
            elif depth == 0 and self.kind_at(j) == "ident":
                names.append(self.text_at(j))
        return names


def resolve(scope, name):
    found = scope.find(name)
    return (id(found), name) if found else None


class Design:
    def __init__(self, modules, cells):
        self.modules = {module.name: module for module in modules}
        self.cells = cells
        self.seed_inputs = {name: set() for name in self.modules}
        self.derived = {}
        self.plain_used = set()

    # a leaf module whose instance reads no reset needs no copies, as a clock gate tied out of reset
    def plain(self, module, item):
        child = self.modules.get(item.module)
        if child is None:
            return False
        if any(i.kind == "instance" and i.module not in self.cells for i in child.items):
            return False
        if any(name.endswith("rst_n") and not info["port"] for name, info in child.root.signals.items()):
            return False
        derived = self.derived[module.name]
        for port, start, end in item.connections:
            if child.ports.get(port) == "input":
                if any(resolve(item.scope, module.text_at(j)) in derived for j in module.idents(start, end)):
                    return False
        return True

    def cone(self, module):
        derived = set()
        for scope in module.scopes:
            for name, info in scope.signals.items():
                if name.endswith("rst_n") or name in self.seed_inputs[module.name] and scope is module.root:
                    derived.add((id(scope), name))
        edges = []
        for item in module.items:
            if item.kind == "assign":
                operator = module.until(item.start, "=")
                written = module.targets(item.start + 1, operator)
                read = module.idents(operator + 1, item.end)
                edges.append((item.scope, written, [module.text_at(j) for j in read]))
            elif item.kind == "always_comb":
                assignments = []
                module.statement(item.body, assignments)
                written = set()
                for start, _, operator, _ in assignments:
                    written.update(module.targets(start, operator))
                read = [module.text_at(j) for j in module.idents(item.body, item.end)]
                edges.append((item.scope, sorted(written), read))
            elif item.kind == "instance" and item.module in self.cells:
                continue
        changed = True
        while changed:
            changed = False
            for scope, written, read in edges:
                if any(resolve(scope, name) in derived for name in read):
                    for name in written:
                        key = resolve(scope, name)
                        if key and key not in derived:
                            derived.add(key)
                            changed = True
        return derived

    def propagate(self):
        changed = True
        while changed:
            changed = False
            for module in self.modules.values():
                self.derived[module.name] = self.cone(module)
            for module in self.modules.values():
                derived = self.derived[module.name]
                for item in module.items:
                    if item.kind != "instance" or item.module not in self.modules:
                        continue
                    child = self.modules[item.module]
                    for port, start, end in item.connections:
                        direction = child.ports.get(port)
                        if direction is None:
                            module.fail(start, f"{item.module} has no port {port}")
                        names = [module.text_at(j) for j in module.idents(start, end)]
                        if direction == "input":
                            if any(resolve(item.scope, name) in derived for name in names):
                                if port not in self.seed_inputs[child.name]:
                                    self.seed_inputs[child.name].add(port)
                                    changed = True
                        elif (id(child.root), port) in self.derived[child.name]:
                            for name in names:
                                key = resolve(item.scope, name)
                                if key and key not in derived and name not in self.seed_inputs[module.name]:
                                    if key[0] != id(module.root):
                                        module.fail(start, "a derived output drives a generate-scope net")
                                    self.seed_inputs[module.name].add(name)
                                    changed = True


def target_groups(module, assignments):
    parent = {}

    def find(name):
        while parent[name] != name:
            name = parent[name]
        return name

    for start, _, operator, _ in assignments:
        names = module.targets(start, operator)
        for name in names:
            parent.setdefault(name, name)
        for name in names[1:]:
            parent[find(name)] = find(names[0])
    groups = {}
    for name in parent:
        groups.setdefault(find(name), []).append(name)
    return list(groups.values())


def transform(design, module, report):
    derived = design.derived[module.name]
    edits = {}
    inserts = {}
    counter = [0]

    def copy_of(scope, name, place):
        owner = scope.find(name)
        info = owner.signals[name]
        if info["unpacked"]:
            raise SplitError(f"{module.name}: {name} is an array and reads a reset")
        if info["type"] is None and not info["port"]:
            raise SplitError(f"{module.name}: {name} has a user type and reads a reset")
        counter[0] += 1
        copy = f"{name}_split{counter[0]}"
        signed = " signed" if info["signed"] else ""
        packed = f" {info['packed']}" if info["packed"] else ""
        inserts.setdefault(place, []).append(
            f"  real {copy}_delay = 0.0;\n"
            f"  logic{signed}{packed} {copy};\n"
            f"  assign #({copy}_delay) {copy} = {name};\n")
        scope.delays.append(f"{copy}_delay")
        return copy

    def rewrite(start, end, scope, place, skip=()):
        pieces = []
        copies = {}
        position = start
        while position < end:
            if position in skip:
                pieces.append(";")
                position = skip[position]
                continue
            text = module.text_at(position)
            if module.kind_at(position) == "ident" and module.text_at(position - 1) not in (".", "::") \
                    and resolve(scope, text) in derived:
                if text not in copies:
                    copies[text] = copy_of(scope, text, place)
                text = copies[text]
            pieces.append(text)
            following = position + 1
            if following < end:
                pieces.append(" " if module.code[following] - module.code[position] > 1 else "")
            position = following
        return "".join(pieces), copies

    for item in module.items:
        if item.kind == "always_ff":
            event = module.span_text(item.start + 1, item.body)
            def reads_reset(start, end):
                return any(resolve(item.scope, module.text_at(j)) in derived for j in module.idents(start, end))

            if not reads_reset(item.body, item.end):
                continue
            if reads_reset(item.start, item.body):
                report.append(f"{module.name}: a block clears asynchronously and keeps the pin")
                continue
            assignments = []
            module.statement(item.body, assignments)
            for start, _, operator, op in assignments:
                for name in module.targets(start, operator):
                    if resolve(item.scope, name) in derived:
                        raise SplitError(f"{module.name}: {name} is a flop and derived from a reset")
                if op == "=":
                    raise SplitError(f"{module.name}: blocking assignment in an always_ff block")
            groups = target_groups(module, assignments)
            if not groups:
                continue
            blocks = []
            for group in groups:
                skip = {}
                for start, end, operator, _ in assignments:
                    if module.targets(start, operator)[0] not in group:
                        skip[start] = end
                text, copies = rewrite(item.body, item.end, item.scope, item.start, skip)
                blocks.append(f"  always_ff {event}\n    {text}\n")
                names = ", ".join(sorted(copies)) or "no reset"
                report.append(f"{module.name}: {'/'.join(group)} reads {names}")
            edits[item.start] = (item.end, "\n".join(blocks))
        elif item.kind == "instance":
            cell = item.module in design.cells
            plain = design.plain(module, item)
            genvars = item.scope.genvars()
            hoist = [any(module.text_at(j) in genvars for j in module.outside_brackets(start, end))
                     for _, start, end in item.connections]
            if not (cell or plain or any(hoist)):
                continue
            inputs = design.cells[item.module] if cell else set()
            pieces = []
            for (port, start, end), lift in zip(item.connections, hoist):
                text = module.span_text(start, end)
                reset = any(resolve(item.scope, module.text_at(j)) in derived for j in module.idents(start, end))
                if cell and port in inputs and reset:
                    text, copies = rewrite(start, end, item.scope, item.start)
                    report.append(f"{module.name}: {item.instance}.{port} reads {', '.join(sorted(copies))}")
                if lift:
                    # Icarus gives X for a genvar used as an operand in a port expression, as in
                    # capture_word[2] == a, so the expression goes through a net of its own
                    child = design.modules.get(item.module)
                    if child and (child.ports.get(port) != "input" or child.root.signals[port]["packed"]):
                        raise SplitError(f"{module.name}: {item.instance}.{port} is not a one-bit input")
                    counter[0] += 1
                    net = f"{port}_port{counter[0]}"
                    inserts.setdefault(item.start, []).append(f"  logic {net};\n  assign {net} = {text};\n")
                    text = net
                pieces.append(f"    .{port} ({text})")
            name = f"{item.module}_plain" if plain else item.module
            if plain:
                design.plain_used.add(item.module)
            head = module.span_text(item.start + 1, item.connections[0][1] - 3)
            edits[item.start] = (item.end, f"  {name} {head}\n" + ",\n".join(pieces) + "\n  );\n")

    draws = {}
    for scope in module.scopes:
        if scope.delays:
            lines = "".join(f"      {name} = reset_split_pkg::delay_ns(path, {i});\n"
                            for i, name in enumerate(scope.delays))
            draws[id(scope)] = (
                "  initial begin : split_draw\n"
                "    bit [31:0] path;\n"
                "    path = reset_split_pkg::path_hash($sformatf(\"%m\"));\n"
                "    forever begin\n"
                f"{lines}"
                "      @(reset_split_pkg::round or reset_split_pkg::scale);\n"
                "    end\n"
                "  end\n")

    out = []
    out.append(module.span_text(0, module.body_start) + "\n\n")
    out.append("  import reset_split_pkg::*;\n\n")
    closes = {}
    for item in module.items:
        if item.kind == "generate":
            closes[item.close] = item.child
    k = module.body_start
    while k < module.body_end:
        if k in inserts:
            out.append("".join(inserts.pop(k)))
        if k in closes and id(closes[k]) in draws:
            out.append(draws[id(closes[k])])
        if k in edits:
            end, text = edits[k]
            out.append(text + "\n")
            k = end
            continue
        generate = next((item for item in module.items if item.kind == "generate" and item.start == k), None)
        if generate:
            out.append("  " + module.span_text(k, generate.head_end) + "\n")
            k = generate.head_end
            continue
        item = next((item for item in module.items if item.start == k and item.kind != "generate"), None)
        if item is None:
            if module.text_at(k) == "end":
                out.append("  end\n\n")
                k += 1
                continue
            module.fail(k, "lost track of the items")
        out.append("  " + module.span_text(item.start, item.end) + "\n\n")
        k = item.end
    if id(module.root) in draws:
        out.append(draws[id(module.root)])
    out.append("endmodule\n")
    return "".join(out)


def cell_inputs(paths):
    cells = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"module\s+(\w+)(.*?)endmodule", text, re.S):
            inputs = set()
            for declaration in re.finditer(r"\binput\b([^;)]*)", match.group(2)):
                for name in re.findall(r"\b(\w+)\b", re.sub(r"\[[^\]]*\]", " ", declaration.group(1))):
                    if name not in ("logic", "wire", "reg"):
                        inputs.add(name)
            cells[match.group(1)] = inputs
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    try:
        modules = [Module(Path(path)) for path in args.sources]
        design = Design(modules, cell_inputs([Path(path) for path in args.cells]))
        design.propagate()
        report = []
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for module in modules:
            (out / Path(module.path).name).write_text(transform(design, module, report))
        for name in sorted(design.plain_used):
            module = design.modules[name]
            text = re.sub(rf"\bmodule\s+{name}\b", f"module {name}_plain", module.text, count=1)
            (out / f"{name}_plain.sv").write_text(text)
            report.append(f"{name}_plain: instances whose inputs read no reset")
    except SplitError as error:
        print(f"split_rtl: {error}")
        return 1
    (out / "split_report.txt").write_text("\n".join(report) + "\n")
    print(f"split_rtl: {len(modules)} modules, {len(report)} readers with their own reset copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
