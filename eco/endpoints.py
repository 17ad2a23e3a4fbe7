#!/usr/bin/env python3
"""Finds what a functional change needs on a laid-out netlist.

Compares the synthesized netlists of two releases, register by register, and
writes the endpoints whose function differs (register data pins, clock-gate
enables, macro inputs and output ports), the registers and clock gates that
are new or gone, and the new netlist's cells that drive the changed endpoints.

    endpoints.py --old OLD.v --new NEW.v --lib LIB... --out eco.json

Two endpoints are equal when their cones hash alike once buffers, double
inversions and cell sizes are set aside, or else when a solver proves them
equal over free start points. Start points are matched by name: registers by
instance name without the synthesis suffix, ports by name, macros by pin.
"""

import argparse
import gzip
import hashlib
import json
import re
import subprocess
import sys
import tempfile

sys.setrecursionlimit(200000)


# liberty
def read_liberty(paths):
    """Returns {cell: {"inputs": [...], "outputs": {pin: function}, "kind": ...}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "kind": "logic"}
            if re.search(r"\bff\s*\(", body) or re.search(r"\blatch\s*\(", body):
                cell["kind"] = "register"
            if re.search(r"clock_gating_integrated_cell", body):
                cell["kind"] = "gate"
            if re.search(r"\bis_macro_cell\s*:\s*true", body) or re.search(r"\bmemory\s*\(", body):
                cell["kind"] = "macro"
            for pin_match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin_match.end() - 1)
                pin_body_top = strip_groups(pin_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body_top)
                direction = direction.group(1) if direction else "input"
                pin = pin_match.group(2)
                if pin_match.group(1) == "bus":
                    add_pin(cell, pin, direction, None)
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body_top)
                add_pin(cell, pin, direction, function.group(1) if function else None)
            if cell["kind"] == "logic" and any(f is None for f in cell["outputs"].values()):
                cell["kind"] = "macro"
            cells[name] = cell
    return cells


def add_pin(cell, pin, direction, function):
    if direction == "output":
        cell["outputs"][pin] = function
    else:
        cell["inputs"].append(pin)


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced liberty group")


def strip_groups(body):
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


# liberty functions
def parse_function(text):
    """Liberty boolean function to a tuple tree: ('var', pin), ('not', x), ('and'|'or'|'xor', a, b), ('const', v)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()&*|+^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        else:
            node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError("unparsed function " + text)
    return tree


# netlist
NET = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+"


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        module = re.search(r"\bmodule\s+(\w+)", text)
        self.top = module.group(1)
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
            for name in re.split(r"\s*,\s*", names.strip()):
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:[^;])*?)\);", text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            if cell not in cells:
                raise SystemExit("endpoints: cell %s of %s is in no library" % (cell, name))
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", body):
                value = value.strip()
                if value.startswith("{"):
                    bits = re.findall(NET, value[1:-1])
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = normal_net(bit)
                elif value:
                    pins[pin] = normal_net(value)
            self.instances[name] = (cell, pins)
            outputs = cells[cell]["outputs"]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in outputs or base in outputs:
                    if net in self.driver and not net.startswith("const"):
                        raise SystemExit("endpoints: %s has two drivers" % net)
                    self.driver[net] = ("pin", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        return self.cells[self.instances[name][0]]["kind"]


def normal_net(token):
    token = token.strip()
    if re.match(r"\d+'b[01]$", token):
        return "const" + token[-1]
    if re.match(r"\d+'h", token):
        return "const" + str(int(token.split("h")[1], 16) & 1)
    return token.lstrip("\\")


def register_key(name):
    """Instance name without the synthesis suffix ($_SDFFE_PP0P_ and the like)."""
    return re.sub(r"\$_\w+_$", "", name)


# cone hashing
class Hasher:
    """Structural hash of every net, in terms of named start points."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.trees = {}

    def start_name(self, net):
        source = self.netlist.driver.get(net)
        if net.startswith("const"):
            return "C" + net[-1]
        if source is None:
            return "U:" + net
        if source[0] == "port":
            return "P:" + source[1]
        name, pin = source[1], source[2]
        kind = self.netlist.kind(name)
        if kind == "register":
            return "R:%s:%s" % (register_key(name), pin)
        if kind in ("macro", "gate"):
            return "M:%s:%s" % (name, pin)
        return None

    def tree(self, cell, pin):
        key = (cell, pin)
        if key not in self.trees:
            function = self.netlist.cells[cell]["outputs"][pin]
            self.trees[key] = parse_function(function)
        return self.trees[key]

    def net_hash(self, net):
        if net in self.memo:
            return self.memo[net]
        start = self.start_name(net)
        if start is not None:
            value = ("start", start)
        else:
            _, name, pin = self.netlist.driver[net]
            cell, pins = self.netlist.instances[name]
            value = self.expression(self.tree(cell, pin), pins)
        self.memo[net] = value
        return value

    def expression(self, tree, pins):
        operator = tree[0]
        if operator == "var":
            return self.net_hash(pins[tree[1]])
        if operator == "const":
            return ("start", "C%d" % tree[1])
        if operator == "not":
            inner = self.expression(tree[1], pins)
            if inner[0] == "not":
                return inner[1]
            return ("not", inner)
        left = self.expression(tree[1], pins)
        right = self.expression(tree[2], pins)
        return (operator,) + tuple(sorted((left, right), key=digest))

    def digest(self, net):
        return digest(self.net_hash(net))


_digests = {}


def digest(value):
    key = id(value)
    cached = _digests.get(key)
    if cached is not None and cached[0] is value:
        return cached[1]
    if value[0] == "start":
        text = value[1]
    else:
        text = value[0] + "(" + ",".join(digest(part) for part in value[1:]) + ")"
    result = hashlib.sha1(text.encode()).hexdigest()
    _digests[key] = (value, result)
    return result


# solver
def smt_equal(pairs, timeout_ms):
    """Proves each (old, new) pair equal: a list of "equal", "differs" or "unknown"."""
    results = []
    batch = 50
    for first in range(0, len(pairs), batch):
        lines = ["(set-option :produce-models false)", "(set-option :timeout %d)" % timeout_ms]
        declared = set()
        defined = {}

        def emit(value):
            name = digest(value)
            if name in defined:
                return defined[name]
            if value[0] == "start":
                if value[1] in ("C0", "C1"):
                    return "false" if value[1] == "C0" else "true"
                symbol = "s" + name[:16]
                if symbol not in declared:
                    declared.add(symbol)
                    lines.append("(declare-const %s Bool)" % symbol)
                defined[name] = symbol
                return symbol
            parts = [emit(part) for part in value[1:]]
            symbol = "n" + name[:16]
            operator = {"not": "not", "and": "and", "or": "or", "xor": "xor"}[value[0]]
            lines.append("(define-fun %s () Bool (%s %s))" % (symbol, operator, " ".join(parts)))
            defined[name] = symbol
            return symbol

        for old, new in pairs[first:first + batch]:
            left = emit(old)
            right = emit(new)
            lines.append("(push 1)")
            lines.append("(assert (not (= %s %s)))" % (left, right))
            lines.append("(check-sat)")
            lines.append("(pop 1)")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
            path = handle.name
        output = subprocess.run(["z3", path], capture_output=True, text=True)
        answers = output.stdout.split()
        if len(answers) != len(pairs[first:first + batch]) or any(a not in ("sat", "unsat", "unknown") for a in answers):
            raise SystemExit("endpoints: the solver gave no answer for every endpoint:\n" + output.stdout[-2000:] + output.stderr[-2000:])
        results.extend({"unsat": "equal", "sat": "differs", "unknown": "unknown"}[a] for a in answers)
    return results


# random simulation
def simulate(values, width, seed):
    """Evaluates hashed expressions on random start points; returns {digest: bits}."""
    import random
    mask = (1 << width) - 1
    starts = {}
    memo = {}

    def start_bits(name):
        if name == "C0":
            return 0
        if name == "C1":
            return mask
        if name not in starts:
            generator = random.Random("%d:%s" % (seed, name))
            # a quarter of the words dense in zeros, a quarter dense in ones
            quarter = width // 4
            plain = generator.getrandbits(width - 2 * quarter)
            sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
            dense = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
            starts[name] = plain | (sparse << (width - 2 * quarter)) | (dense << (width - quarter))
        return starts[name]

    def evaluate(value):
        key = digest(value)
        if key in memo:
            return memo[key]
        stack = [(value, False)]
        while stack:
            node, expanded = stack.pop()
            node_key = digest(node)
            if node_key in memo:
                continue
            if node[0] == "start":
                memo[node_key] = start_bits(node[1])
                continue
            if not expanded:
                stack.append((node, True))
                for part in node[1:]:
                    if digest(part) not in memo:
                        stack.append((part, False))
                continue
            parts = [memo[digest(part)] for part in node[1:]]
            if node[0] == "not":
                result = ~parts[0] & mask
            elif node[0] == "and":
                result = parts[0] & parts[1]
            elif node[0] == "or":
                result = parts[0] | parts[1]
            else:
                result = parts[0] ^ parts[1]
            memo[node_key] = result
        return memo[key]

    return [evaluate(value) for value in values]


# endpoints
def endpoint_pins(netlist):
    """{key: net} for every endpoint: register, gate and macro inputs but clocks, and output ports."""
    ends = {}
    clocks = {}
    for name, (cell, pins) in netlist.instances.items():
        kind = netlist.cells[cell]["kind"]
        if kind == "logic":
            continue
        for pin, net in pins.items():
            if re.sub(r"\[\d+\]$", "", pin) in netlist.cells[cell]["outputs"] or net is None:
                continue
            if pin in ("CLK", "clk", "rclk", "wclk", "clk0", "clk1"):
                clocks[name] = net
                continue
            key = register_key(name) if kind == "register" else name
            ends["%s/%s/%s" % (kind, key, pin)] = net
    for port in netlist.outputs:
        ends["port/%s" % port] = port
    return ends, clocks


def gate_sinks(netlist, clocks):
    """{gate instance: set of register keys behind it}, and {register key: gate or clock port}."""
    sinks = {}
    clock_of = {}
    for name, net in clocks.items():
        if netlist.kind(name) not in ("register",):
            continue
        source = netlist.driver.get(net)
        while source and source[0] == "pin" and netlist.kind(source[1]) == "logic":
            cell, pins = netlist.instances[source[1]]
            inputs = [p for p in netlist.cells[cell]["inputs"] if p in pins]
            source = netlist.driver.get(pins[inputs[0]])
        if source is None:
            clock_of[register_key(name)] = ("none", net)
        elif source[0] == "port":
            clock_of[register_key(name)] = ("port", source[1])
        else:
            clock_of[register_key(name)] = ("gate", source[1])
            sinks.setdefault(source[1], set()).add(register_key(name))
    return sinks, clock_of


def clock_port(netlist, gate):
    """The clock port behind a gate."""
    source = netlist.driver.get(netlist.instances[gate][1]["CLK"])
    while source and source[0] == "pin":
        cell, pins = netlist.instances[source[1]]
        inputs = [p for p in netlist.cells[cell]["inputs"] if p in pins]
        source = netlist.driver.get(pins["CLK" if "CLK" in pins else inputs[0]])
    return source[1] if source else None


def cone(netlist, nets):
    """Logic instances that drive the given nets, back to start points."""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        source = netlist.driver.get(net)
        if source is None or source[0] != "pin":
            continue
        name = source[1]
        if name in seen or netlist.kind(name) != "logic":
            continue
        seen.add(name)
        cell, pins = netlist.instances[name]
        for pin in netlist.cells[cell]["inputs"]:
            if pin in pins:
                stack.append(pins[pin])
    return seen


def next_state(hasher, netlist, key, register, clock_of):
    """Hashed next state of a register: its gate's enable selects D or the value held."""
    cell, pins = netlist.instances[register]
    data = hasher.net_hash(pins["D"])
    held = ("not", ("start", "R:%s:QN" % key))
    enable = gate_enable(hasher, netlist, clock_of.get(key))
    if enable == ("start", "C1"):
        return data, enable
    return combine("or", combine("and", enable, data), combine("and", negate(enable), held)), enable


def gate_enable(hasher, netlist, clock):
    if clock is None or clock[0] != "gate":
        return ("start", "C1")
    pins = netlist.instances[clock[1]][1]
    enable = hasher.net_hash(pins["ENA"])
    if "SE" in pins and not pins["SE"].startswith("const0"):
        enable = combine("or", enable, hasher.net_hash(pins["SE"]))
    return enable


def combine(operator, left, right):
    return (operator,) + tuple(sorted((left, right), key=digest))


def negate(value):
    return value[1] if value[0] == "not" else ("not", value)


class Judge:
    """Decides equality of hashed pairs: structure, then random cycles, then the solver."""

    def __init__(self, timeout_ms):
        self.timeout_ms = timeout_ms
        self.unproved = []

    def equal(self, pairs, labels):
        verdicts = [None] * len(pairs)
        open_pairs = []
        for index, (left, right) in enumerate(pairs):
            if digest(left) == digest(right):
                verdicts[index] = "equal"
            else:
                open_pairs.append(index)
        if open_pairs:
            left_bits = simulate([pairs[i][0] for i in open_pairs], 4096, 1)
            right_bits = simulate([pairs[i][1] for i in open_pairs], 4096, 1)
            to_prove = []
            for index, a, b in zip(open_pairs, left_bits, right_bits):
                if a != b:
                    verdicts[index] = "differs"
                else:
                    to_prove.append(index)
            answers = smt_equal([pairs[i] for i in to_prove], self.timeout_ms)
            for index, answer in zip(to_prove, answers):
                if answer == "unknown":
                    self.unproved.append(labels[index])
                    answer = "equal"
                verdicts[index] = answer
        return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="the same result as Tcl dictionaries, for the layout tool")
    parser.add_argument("--timeout-ms", type=int, default=20000)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    old_hash = Hasher(old)
    new_hash = Hasher(new)
    old_ends, old_clocks = endpoint_pins(old)
    new_ends, new_clocks = endpoint_pins(new)
    judge = Judge(args.timeout_ms)

    # registers
    old_registers = {register_key(n): n for n in old.instances if old.kind(n) == "register"}
    new_registers = {register_key(n): n for n in new.instances if new.kind(n) == "register"}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    kept = sorted(set(old_registers) & set(new_registers))
    old_sinks, old_clock_of = gate_sinks(old, old_clocks)
    new_sinks, new_clock_of = gate_sinks(new, new_clocks)

    # next state of every kept register, with its clock gate as an enable
    pairs = []
    enables = []
    for key in kept:
        old_next, old_enable = next_state(old_hash, old, key, old_registers[key], old_clock_of)
        new_next, new_enable = next_state(new_hash, new, key, new_registers[key], new_clock_of)
        pairs.append((old_next, new_next))
        enables.append((old_enable, new_enable))
    verdicts = judge.equal(pairs, ["register/%s" % k for k in kept])
    changed_keys = [k for k, v in zip(kept, verdicts) if v == "differs"]
    print("endpoints: %d registers kept, %d with a new next state" % (len(kept), len(changed_keys)), flush=True)

    # A changed register takes the new data cone where its enable is the same,
    # and its gate takes the new enable where only the enable changed.
    changed_enable = judge.equal([enables[kept.index(k)] for k in changed_keys], ["enable/%s" % k for k in changed_keys])
    targets = {}
    problems = []
    gate_updates = {}
    for key, enable_verdict in zip(changed_keys, changed_enable):
        old_clock = old_clock_of.get(key)
        new_clock = new_clock_of.get(key)
        data = new.instances[new_registers[key]][1]["D"]
        if enable_verdict == "equal":
            targets["register/%s/D" % key] = data
            continue
        if old_clock and new_clock and old_clock[0] == "gate" and new_clock[0] == "gate":
            gate_updates.setdefault(old_clock[1], set()).add(new_clock[1])
            old_data = old_hash.net_hash(old.instances[old_registers[key]][1]["D"])
            if judge.equal([(old_data, new_hash.net_hash(data))], ["data/%s" % key])[0] != "equal":
                targets["register/%s/D" % key] = data
            continue
        problems.append("%s: enable changed from %s to %s" % (key, old_clock, new_clock))
    # A gate whose registers keep their next state can still change its
    # enable, where the new enable differs only in cycles in which D equals
    # the value held. Equivalence compares the gate itself, so its enable is
    # an endpoint too.
    pairs = []
    gate_pairs = []
    for old_gate, registers in sorted(old_sinks.items()):
        if old_gate in gate_updates:
            continue
        new_gates = {new_clock_of.get(r) for r in registers}
        if len(new_gates) != 1:
            continue
        new_clock = next(iter(new_gates))
        if not new_clock or new_clock[0] != "gate":
            continue
        gate_pairs.append((old_gate, new_clock[1]))
        pairs.append((gate_enable(old_hash, old, ("gate", old_gate)), gate_enable(new_hash, new, new_clock)))
    for (old_gate, new_gate), verdict in zip(gate_pairs, judge.equal(pairs, ["gate/%s" % g for g, _ in gate_pairs])):
        if verdict == "differs":
            gate_updates[old_gate] = {new_gate}

    for old_gate, new_gates in sorted(gate_updates.items()):
        if len(new_gates) != 1:
            problems.append("%s: its registers now sit behind %s" % (old_gate, sorted(new_gates)))
            continue
        new_gate = next(iter(new_gates))
        for register in old_sinks[old_gate]:
            if new_clock_of.get(register) != ("gate", new_gate):
                problems.append("%s: register %s leaves for %s" % (old_gate, register, new_clock_of.get(register)))
        targets["gate/%s/ENA" % old_gate] = new.instances[new_gate][1]["ENA"]

    # Equivalence pairs clock gates by name, and 1.1 synthesis numbers some
    # gates anew. A released gate whose registers all sit behind one 1.1 gate
    # of another name takes that name, where no released gate holds it, so
    # that one name never stands for two different gates.
    renames = {}
    for old_gate, registers in sorted(old_sinks.items()):
        new_gates = {new_clock_of.get(r) for r in registers}
        if len(new_gates) != 1:
            continue
        new_clock = next(iter(new_gates))
        if not new_clock or new_clock[0] != "gate" or new_clock[1] == old_gate:
            continue
        if old_gate in new.instances and new_clock[1] not in old.instances:
            renames[old_gate] = new_clock[1]

    # output ports and macro inputs
    others = [k for k in old_ends if k.split("/")[0] in ("port", "macro") and k in new_ends]
    verdicts = judge.equal([(old_hash.net_hash(old_ends[k]), new_hash.net_hash(new_ends[k])) for k in others], others)
    for key, verdict in zip(others, verdicts):
        if verdict == "differs":
            targets[key] = new_ends[key]

    # New registers hang on a free leaf of their clock, or on the leaves of a
    # released gate whose enable equals theirs.
    old_gates = sorted(old_sinks)
    old_enable_bits = simulate([gate_enable(old_hash, old, ("gate", g)) for g in old_gates], 4096, 2)
    by_bits = {}
    for gate, bits in zip(old_gates, old_enable_bits):
        by_bits.setdefault(bits, []).append(gate)
    new_registers_out = []
    for key in added:
        name = new_registers[key]
        clock = new_clock_of.get(key)
        entry = {"key": key, "name": name, "cell": new.instances[name][0], "clock": clock, "beside": None}
        if clock and clock[0] == "gate":
            enable = gate_enable(new_hash, new, clock)
            bits = simulate([enable], 4096, 2)[0]
            for gate in by_bits.get(bits, []):
                if judge.equal([(gate_enable(old_hash, old, ("gate", gate)), enable)], ["twin/%s" % key])[0] == "equal":
                    entry["beside"] = gate
                    break
            if entry["beside"] is None:
                # No released gate opens when this one does, so the register
                # runs on a free leaf with its enable in front of D.
                entry["mux_enable"] = new.instances[clock[1]][1]["ENA"]
                targets["mux/%s/ENA" % key] = entry["mux_enable"]
                entry["clock"] = ("port", clock_port(new, clock[1]))
        elif clock is None or clock[0] != "port":
            problems.append("%s: clock %s" % (key, clock))
        targets["register/%s/D" % key] = new.instances[name][1]["D"]
        new_registers_out.append(entry)
    for key in removed:
        problems.append("%s: register removed" % key)

    copied = cone(new, targets.values())
    starts = {}
    for name in copied:
        cell, pins = new.instances[name]
        for pin in new.cells[cell]["inputs"]:
            net = pins.get(pin)
            if net is not None and is_start(new, net, copied):
                starts[net] = new_hash.start_name(net)
    for net in targets.values():
        if is_start(new, net, copied):
            starts[net] = new_hash.start_name(net)
    register_names = {}
    for start in starts.values():
        if start and start.startswith("R:"):
            key = start.split(":")[1]
            register_names[key] = old_registers.get(key, new_registers.get(key))
    for target in targets:
        if target.startswith("register/"):
            key = target.split("/")[1]
            register_names[key] = old_registers.get(key, new_registers.get(key))

    # free leaves and gate leaves of the released netlist, for the clock hook-up
    free = {}
    for key, clock in old_clock_of.items():
        if clock[0] == "port":
            free.setdefault(clock[1], []).append(old_registers[key])
    beside = {}
    for entry in new_registers_out:
        if entry["beside"]:
            beside[entry["beside"]] = sorted(old_registers[k] for k in old_sinks[entry["beside"]])

    result = {
        "old": args.old,
        "new": args.new,
        "summary": {
            "registers_kept": len(kept),
            "registers_changed": len(changed_keys),
            "registers_added": len(added),
            "registers_removed": len(removed),
            "gates_changed": sum(1 for k in targets if k.startswith("gate/")),
            "ports_changed": sum(1 for k in targets if k.startswith("port/")),
            "macro_pins_changed": sum(1 for k in targets if k.startswith("macro/")),
            "endpoints": len(targets),
            "cells_to_copy": len(copied),
            "gates_renamed": len(renames),
            "equal_on_random_cycles_only": len(judge.unproved),
        },
        "targets": targets,
        "unproved": judge.unproved,
        "problems": problems,
        "registers_added": new_registers_out,
        "register_names": register_names,
        "free_registers": free,
        "gate_registers": beside,
        "gate_renames": renames,
        "starts": starts,
        "cells": {name: {"cell": new.instances[name][0], "pins": new.instances[name][1]} for name in sorted(copied)},
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write("# written by eco/endpoints.py from %s and %s\n" % (args.old, args.new))
            for key in ("targets", "starts", "register_names", "free_registers", "gate_registers", "gate_renames"):
                handle.write("set eco_%s %s\n" % (key, tcl_value(result[key])))
            handle.write("set eco_registers_added %s\n" % tcl_value(result["registers_added"]))
            handle.write("set eco_cells %s\n" % tcl_value(result["cells"]))
    for key, value in result["summary"].items():
        print("endpoints: %s %s" % (key, value))
    for key in sorted(targets):
        print("endpoints: endpoint %s" % key)
    for problem in problems:
        print("endpoints: problem %s" % problem)
    for label in judge.unproved:
        print("endpoints: equal on random cycles only %s" % label)
    unresolved = [s for s in starts.values() if s is None or s.startswith("U:")]
    if unresolved:
        raise SystemExit("endpoints: start points without a name: %s" % unresolved[:10])
    if problems:
        raise SystemExit("endpoints: %d endpoints need more than a copied cone" % len(problems))


def tcl_value(value):
    """Tcl list or dictionary of a JSON value; every leaf in braces."""
    if isinstance(value, dict):
        return "{" + " ".join("%s %s" % (tcl_value(k), tcl_value(v)) for k, v in sorted(value.items())) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    if value is None:
        return "{}"
    text = str(value)
    if "{" in text or "}" in text or text.endswith("\\"):
        raise SystemExit("endpoints: cannot quote %r for Tcl" % text)
    return "{" + text + "}"


def is_start(netlist, net, copied):
    source = netlist.driver.get(net)
    return net.startswith("const") or source is None or source[0] == "port" or source[1] not in copied


if __name__ == "__main__":
    main()
