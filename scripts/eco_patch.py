#!/usr/bin/env python3
"""Functional patch of a metal-only ECO, as data for flow/scripts/eco_route.tcl.

The new netlist (the changed RTL, synthesized) is compared with the routed base
netlist by simulation. Registers keep their names in both, gates and nets do
not. The metal revision is set by moving the read multiplexer's inputs between
each bit's tie cells. Every other register whose next state differs gets the
part of its new fan-in cone that the base lacks, built from spare cells.
"""

import argparse
import fnmatch
import functools
import hashlib
import itertools
import random
import os
import re
import shutil
import subprocess
import tempfile
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# Liberty: direction and function of each standard cell's pins

def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
        if match and cell is None:
            cell = {"name": match.group(1), "pins": {}, "sequential": None}
            cells[cell["name"]] = cell
            cell_depth = depth
        match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
        if match and cell is not None and pin is None:
            pin = {"direction": None, "function": None}
            cell["pins"][match.group(1)] = pin
            pin_depth = depth
        if cell is not None:
            if re.match(r'(ff|latch)\s*\(', text):
                cell["sequential"] = text.split("(")[0].strip()
            if text.startswith("statetable"):
                cell["sequential"] = "statetable"
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)', text)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    pin["function"] = match.group(1)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def read_lef_pins(paths):
    """Pin directions of the macros, bus bits named as in the netlist."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# Liberty functions as Python expressions on signatures

def translate_function(text, pins, smt=False):
    """A Liberty function as Python code on signatures, or as SMT-LIB text
    with the inputs as {0}, {1} and so on."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = 0
    invert = "(not {})" if smt else "(MASK ^ {})"
    both = "(and {} {})" if smt else "({} & {})"
    either = "(or {} {})" if smt else "({} | {})"
    differ = "(xor {} {})" if smt else "({} ^ {})"

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return invert.format(primary())
        if token == "(":
            value = expression()
            take()
        elif token == "1":
            value = "true" if smt else "MASK"
        elif token == "0":
            value = "false" if smt else "0"
        else:
            value = f"{{{pins.index(token)}}}" if smt else f"v[{pins.index(token)}]"
        while peek() == "'":
            take()
            value = invert.format(value)
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in "+|^)":
            if peek() in "*&":
                take()
            value = both.format(value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = differ.format(value, product())
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = either.format(value, exclusive())
        return value

    return expression()


def compile_function(text, pins):
    return eval(f"lambda v: {translate_function(text, pins)}", {"MASK": MASK})


class Library:
    def __init__(self, liberty, lefs):
        self.cells = read_liberty(liberty)
        self.macros = read_lef_pins(lefs)
        self.functions = {}
        for name, cell in self.cells.items():
            inputs = sorted(p for p, d in cell["pins"].items() if d["direction"] == "input")
            outputs = {}
            formulas = {}
            for pin_name, pin in cell["pins"].items():
                if pin["direction"] == "output" and pin["function"] and not cell["sequential"]:
                    outputs[pin_name] = compile_function(pin["function"], inputs)
                    formulas[pin_name] = translate_function(pin["function"], inputs, smt=True)
            cell["inputs"] = inputs
            cell["outputs"] = outputs
            cell["formulas"] = formulas

    def direction(self, cell, pin):
        if cell in self.cells:
            entry = self.cells[cell]["pins"].get(pin)
            return entry["direction"] if entry else None
        return self.macros.get(cell, {}).get(pin)

    def is_flop(self, cell):
        return cell in self.cells and self.cells[cell]["sequential"] in ("ff", "latch")

    def truth_table(self, cell, output):
        """Truth table of one output over the sorted inputs, as an integer."""
        inputs = self.cells[cell]["inputs"]
        function = self.cells[cell]["outputs"][output]
        table = 0
        for row in range(1 << len(inputs)):
            values = [MASK if row >> i & 1 else 0 for i in range(len(inputs))]
            if function(values) & 1:
                table |= 1 << row
        return table


# Structural Verilog, one flat module

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def canonical(token, index=None):
    if token.startswith("\\"):
        name = token[1:].replace("[", "\\[").replace("]", "\\]")
    else:
        name = token
    if index is not None:
        name += f"[{index}]"
    return name


class Netlist:
    def __init__(self, path, library):
        self.library = library
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse()
        self.index()

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.take() != "module":
            pass
        self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.reference()
                self.take()
                right = self.reference()
                self.take()
                for bit_left, bit_right in zip(left, right):
                    self.assigns.append((bit_left, bit_right))
            else:
                self.instance(token)

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take()
            lsb = int(self.take())
            self.take()
        while True:
            name = canonical(self.take())
            if msb is not None:
                self.vectors[name] = (msb, lsb)
            if kind != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = kind
            if self.take() == ";":
                return

    def bits(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def reference(self):
        """A net expression as a list of bit names, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.reference()
                if self.take() == "}":
                    return bits
        if "'" in token:
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{value >> i & 1}" for i in range(width - 1, -1, -1)]
        if self.peek() == "[":
            self.take()
            index = self.take()
            self.take()
            return [canonical(token, index)]
        return self.bits(canonical(token))

    def instance(self, cell):
        name = canonical(self.take())
        pins = {}
        self.take()
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            pin = self.take()
            self.take()
            bits = [] if self.peek() == ")" else self.reference()
            self.take()
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.take()
        self.instances[name] = (cell, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.library.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in self.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))


# Signatures: random words on every free variable, biased per word so that
# decodes of many inputs also see ones

@functools.lru_cache(maxsize=None)
def pattern(key, seed):
    generator = random.Random(int(hashlib.sha256(f"{seed}:{key}".encode()).hexdigest()[:16], 16))
    value = 0
    for word in range(WIDTH // 64):
        bias = generator.choice((0, 0, 0, 1, -1, 2, -2, 3, -3))
        bits = generator.getrandbits(64)
        for _ in range(abs(bias)):
            more = generator.getrandbits(64)
            bits = bits & more if bias > 0 else bits | more
        value |= bits << (64 * word)
    return value


class Simulation:
    def __init__(self, netlist, seed, overrides=None):
        self.netlist = netlist
        self.seed = seed
        self.overrides = overrides or {}
        self.values = {}
        self.variables = {}
        self.support_memo = {}
        self.structure_memo = {}

    def variable(self, net):
        """Key of the free variable that drives a net, with its polarity, or None."""
        netlist = self.netlist
        if net.startswith("1'b"):
            return ("const", net)
        if net in netlist.ports and netlist.ports[net] == "input":
            return (f"port:{net}", 0)
        source = netlist.driver.get(net)
        if source is None:
            return (f"undriven:{net}", 0)
        name, pin = source
        if name == "assign":
            return None
        cell = netlist.instances[name][0]
        library = netlist.library
        if library.is_flop(cell):
            return (f"reg:{name}", 1 if pin.endswith("N") else 0)
        if cell in library.cells and pin in library.cells[cell]["outputs"]:
            return None
        return (f"pin:{name}/{pin}", 0)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.variable(current)
            if key is not None:
                stack.pop()
                if key[0] == "const":
                    self.values[current] = MASK if key[1] == "1'b1" else 0
                else:
                    base = self.overrides.get(key[0], pattern(key[0], self.seed))
                    self.values[current] = base ^ MASK if key[1] else base
                    self.variables[current] = key[0]
                continue
            name, pin = self.netlist.driver[current]
            if name == "assign":
                inputs = [pin]
            else:
                cell, pins = self.netlist.instances[name]
                inputs = [pins.get(p, "1'b0") for p in self.netlist.library.cells[cell]["inputs"]]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if name == "assign":
                self.values[current] = self.values[pin]
            else:
                function = self.netlist.library.cells[cell]["outputs"][pin]
                self.values[current] = function([self.values[n] for n in inputs])
        return self.values[net]

    def structure(self, net):
        """Hash of the gates and free variables of a net's cone."""
        memo = self.structure_memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.variable(current)
            if key is not None:
                stack.pop()
                memo[current] = hash(key)
                continue
            name, pin = self.netlist.driver[current]
            if name == "assign":
                inputs = [pin]
                kind = "assign"
            else:
                cell, pins = self.netlist.instances[name]
                inputs = [pins.get(p, "1'b0") for p in self.netlist.library.cells[cell]["inputs"]]
                kind = (cell, pin)
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            memo[current] = hash((kind, tuple(memo[n] for n in inputs)))
        return memo[net]

    def support(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.support_memo:
                stack.pop()
                continue
            key = self.variable(current)
            if key is not None:
                stack.pop()
                self.support_memo[current] = frozenset() if key[0] == "const" else frozenset([key[0]])
                continue
            name, pin = self.netlist.driver[current]
            if name == "assign":
                inputs = [pin]
            else:
                cell, pins = self.netlist.instances[name]
                inputs = [pins.get(p, "1'b0") for p in self.netlist.library.cells[cell]["inputs"]]
            missing = [n for n in inputs if n not in self.support_memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            self.support_memo[current] = frozenset().union(*(self.support_memo[n] for n in inputs))
        return self.support_memo[net]


# Proofs by the SMT solver, for the points and nets that signatures cannot
# tell apart: functions that are rarely 1 (a decode of many inputs, a check
# that passes only on a consistent set) look constant on random patterns.

def smt_cone(simulation, net, tag, state):
    names = state["names"]
    stack = [net]
    while stack:
        current = stack[-1]
        if (tag, current) in names:
            stack.pop()
            continue
        key = simulation.variable(current)
        if key is not None:
            stack.pop()
            if key[0] == "const":
                names[(tag, current)] = "true" if key[1] == "1'b1" else "false"
            else:
                symbol = state["free"].setdefault(key[0], f"x{len(state['free'])}")
                names[(tag, current)] = f"(not {symbol})" if key[1] else symbol
            continue
        name, pin = simulation.netlist.driver[current]
        if name == "assign":
            inputs = [pin]
            formula = "{0}"
        else:
            cell, pins = simulation.netlist.instances[name]
            library = simulation.netlist.library.cells[cell]
            inputs = [pins.get(p, "1'b0") for p in library["inputs"]]
            formula = library["formulas"][pin]
        missing = [n for n in inputs if (tag, n) not in names]
        if missing:
            stack.extend(missing)
            continue
        stack.pop()
        symbol = f"{tag}{len(state['lines'])}"
        state["lines"].append(f"(define-fun {symbol} () Bool {formula.format(*(names[(tag, n)] for n in inputs))})")
        names[(tag, current)] = symbol
    return names[(tag, net)]


def solver_script(first, second, pairs, seconds):
    state = {"names": {}, "free": {}, "lines": []}
    checks = []
    for first_net, second_net in pairs:
        one = smt_cone(first, first_net, "a", state)
        other = smt_cone(second, second_net, "b", state)
        checks += ["(push)", f"(assert (not (= {one} {other})))", "(check-sat)", "(pop)"]
    script = [f"(set-option :timeout {int(seconds * 1000)})"]
    script += [f"(declare-const {symbol} Bool)" for symbol in state["free"].values()]
    return "\n".join(script + state["lines"] + checks)


def equivalent_many(first, second, pairs, seconds=60, jobs=1):
    """For each pair of nets, True if proved equal, False if not, None if undecided."""
    chunks = [pairs[i::jobs] for i in range(jobs)]
    runs = []
    folder = tempfile.mkdtemp(prefix="eco_patch_")
    for number, chunk in enumerate(chunks):
        if chunk:
            path = os.path.join(folder, f"check{number}.smt2")
            with open(path, "w") as handle:
                handle.write(solver_script(first, second, chunk, seconds))
            process = subprocess.Popen(["z3", path], stdout=subprocess.PIPE, text=True)
            runs.append((chunk, process))
    verdicts = {}
    for chunk, process in runs:
        try:
            output, _ = process.communicate(timeout=120 + 2 * seconds * len(chunk))
        except subprocess.TimeoutExpired:
            process.kill()
            output = ""
        answers = output.split()
        for index, pair in enumerate(chunk):
            answer = answers[index] if index < len(answers) else None
            verdicts[index, id(chunk)] = {"unsat": True, "sat": False}.get(answer)
    result = []
    for position in range(len(pairs)):
        chunk = chunks[position % jobs]
        result.append(verdicts.get((position // jobs, id(chunk))))
    shutil.rmtree(folder)
    return result


def solver_models(first, first_net, second, second_net, count, seed=4):
    """Up to count assignments of the free variables with first_net 1 and
    second_net 0, each pushed apart by a few random fixed variables."""
    state = {"names": {}, "free": {}, "lines": []}
    one = smt_cone(first, first_net, "a", state)
    other = smt_cone(second, second_net, "b", state)
    symbols = list(state["free"].values())
    generator = random.Random(seed)
    script = ["(set-option :timeout 20000)"]
    script += [f"(declare-const {symbol} Bool)" for symbol in symbols]
    script += state["lines"] + [f"(assert (and {one} (not {other})))"]
    for attempt in range(count):
        fixed = generator.sample(symbols, min(len(symbols), 6 if attempt else 0))
        script += ["(push)"] + [f"(assert {s if generator.random() < 0.5 else f'(not {s})'})" for s in fixed]
        script += ["(check-sat)", "(get-model)", "(pop)"]
    result = subprocess.run(["z3", "-in"], input="\n".join(script), capture_output=True, text=True,
                            timeout=60 + 30 * count)
    keys = {symbol: key for key, symbol in state["free"].items()}
    models = []
    for chunk in re.split(r"^(?=sat$|unsat$|unknown$)", result.stdout, flags=re.M):
        if chunk.startswith("sat"):
            model = {keys[symbol]: value == "true"
                     for symbol, value in re.findall(r"define-fun (\S+) \(\) Bool\s+(true|false)", chunk)
                     if symbol in keys}
            models.append(model)
    return models


def counterexample(first, first_net, second, second_nets, template, seconds=60):
    """None if first_net equals the template on the second netlist's nets,
    else the solver's input values that tell them apart, or 'unknown'."""
    state = {"names": {}, "free": {}, "lines": []}
    one = smt_cone(first, first_net, "a", state)
    others = [smt_cone(second, net, "b", state) for net in second_nets]
    script = [f"(set-option :timeout {int(seconds * 1000)})"]
    script += [f"(declare-const {symbol} Bool)" for symbol in state["free"].values()]
    script += state["lines"] + [f"(assert (not (= {one} {template.format(*others)})))", "(check-sat)", "(get-model)"]
    result = subprocess.run(["z3", "-in"], input="\n".join(script), capture_output=True, text=True,
                            timeout=120 + seconds)
    answer = result.stdout.split("\n", 1)[0].strip()
    if answer == "unsat":
        return None
    if answer != "sat":
        return "unknown"
    keys = {symbol: key for key, symbol in state["free"].items()}
    return {keys[symbol]: value == "true"
            for symbol, value in re.findall(r"define-fun (\S+) \(\) Bool\s+(true|false)", result.stdout)
            if symbol in keys}


def binary(tree):
    """A tree with operators of two operands at most, for two-input spares."""
    if isinstance(tree, str):
        return tree
    operator, *operands = tree
    operands = [binary(operand) for operand in operands]
    while len(operands) > 2:
        operands = [(operator, operands[0], operands[1])] + operands[2:]
    return (operator, *operands)


def proved(first, second, checks, seconds=60):
    """Each check is (first_net, second_nets, template): the template, filled
    with the second netlist's nets, must equal first_net."""
    state = {"names": {}, "free": {}, "lines": []}
    lines = []
    for first_net, second_nets, template in checks:
        one = smt_cone(first, first_net, "a", state)
        others = [smt_cone(second, net, "b", state) for net in second_nets]
        lines += ["(push)", f"(assert (not (= {one} {template.format(*others)})))", "(check-sat)", "(pop)"]
    script = [f"(set-option :timeout {int(seconds * 1000)})"]
    script += [f"(declare-const {symbol} Bool)" for symbol in state["free"].values()]
    result = subprocess.run(["z3", "-in"], input="\n".join(script + state["lines"] + lines), capture_output=True,
                            text=True, timeout=120 + 2 * seconds * len(checks))
    return [answer == "unsat" for answer in result.stdout.split()]


def equivalent(first, first_net, second, second_net):
    return equivalent_many(first, second, [(first_net, second_net)])[0]


# Points whose next state is compared: register data pins, macro inputs and
# output ports

def compare_points(netlist, ignore):
    points = {}
    library = netlist.library
    for name, (cell, pins) in netlist.instances.items():
        if library.is_flop(cell):
            if "D" in pins:
                points[f"reg:{name}"] = pins["D"]
        elif cell not in library.cells:
            for pin, net in pins.items():
                if library.direction(cell, pin) == "input":
                    points[f"pin:{name}/{pin}"] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            points[f"port:{port}"] = port
    return {point: net for point, net in points.items()
            if not any(fnmatch.fnmatchcase(point, pattern) for pattern in ignore)}


# Placement of the base, for the choice of spares and nets

def read_def_locations(path):
    locations = {}
    inside = False
    pending = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        pending += line
        if ";" not in line:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
        if match:
            locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
        pending = ""
    return locations


def revision_value(path):
    match = re.search(r"VALUE\s*=\s*8'h([0-9a-fA-F]+)", open(path).read())
    if not match:
        sys.exit(f"eco_patch: no VALUE in {path}")
    return int(match.group(1), 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-synthesis", required=True, help="synthesized netlist of the base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--revision-rtl", help="changed metal revision wrapper")
    parser.add_argument("--revision-path", default="u_apb_regs.u_apb.u_metal_revision")
    parser.add_argument("--spares", help="file of spare instance names, one a line")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--net-prefix", default="eco_")
    parser.add_argument("--ignore", nargs="*", default=["port:scan_out*", "pin:*/scan_in*"],
                        help="points that scan stitching rewires after synthesis")
    parser.add_argument("--jobs", type=int, default=1, help="solver runs side by side")
    parser.add_argument("--points", nargs="*", help="changed points, given instead of searched")
    parser.add_argument("--max-fanout", type=int, default=8, help="the kit's fanout limit")
    parser.add_argument("--solver-seconds", type=float, default=60.0, help="time limit of one proof")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.liberty, args.lef)
    base = Netlist(args.base, library)
    new = Netlist(args.new, library)
    report = open(args.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    say(f"base: {len(base.instances)} instances, new: {len(new.instances)} instances")

    # Metal revision: loads move between each changed bit's tie nets
    moves = []
    if args.revision_rtl:
        value = revision_value(args.revision_rtl)
        for bit in range(8):
            prefix = f"{args.revision_path}.g_bit\\[{bit}\\]"
            high = f"{prefix}.high"
            low = f"{prefix}.low"
            if high not in base.driver or low not in base.driver:
                sys.exit(f"eco_patch: tie nets of revision bit {bit} not found ({high}, {low})")
            base_value = 1 if base.loads.get(high) else 0
            if base.loads.get(high) and base.loads.get(low):
                sys.exit(f"eco_patch: both tie nets of revision bit {bit} have loads")
            wanted = value >> bit & 1
            say(f"revision bit {bit}: base {base_value}, new {wanted}")
            if base_value != wanted:
                source, target = (low, high) if wanted else (high, low)
                for name, pin in list(base.loads[source]):
                    moves.append((name, pin, source, target))
    for name, pin, source, target in moves:
        base.instances[name][1][pin] = target
        say(f"tie move: {name}/{pin} from {source} to {target}")
    base.index()

    # Spare cells and the tie nets that hold their inputs
    spares = set()
    if args.spares:
        # one name a line, or the placement's table (name,master,x,y)
        for line in open(args.spares):
            name = line.replace(",", " ").split()[0] if line.strip() else ""
            if name and name != "name" and not name.startswith("#"):
                spares.add(name)
    else:
        spares = {name for name in base.instances if name.startswith(args.spare_prefix)}
    for name in spares:
        if name not in base.instances:
            sys.exit(f"eco_patch: spare {name} is not in the base netlist")
    say(f"spares: {len(spares)}")

    # Signatures of both netlists
    base_simulation = Simulation(base, seed=1)
    new_simulation = Simulation(new, seed=1)
    base_points = compare_points(base, args.ignore)
    new_points = compare_points(new, args.ignore)
    only_new = sorted(set(new_points) - set(base_points))
    if only_new:
        sys.exit(f"eco_patch: points of the new netlist missing in the base: {only_new[:10]}")
    # A point whose cone is built exactly as in the base's own synthesis is
    # taken as unchanged, since sign-off proved the routed base equal to that
    # netlist. The others go to the solver.
    base_synthesis = Simulation(Netlist(args.base_synthesis, library), seed=1)
    synthesis_points = compare_points(base_synthesis.netlist, args.ignore)
    changed = []
    same = []
    for point, net in sorted(new_points.items()):
        if args.points is not None:
            break
        if new_simulation.value(net) != base_simulation.value(base_points[point]):
            changed.append(point)
        elif point not in synthesis_points or \
                new_simulation.structure(net) != base_synthesis.structure(synthesis_points[point]):
            same.append(point)
    verdicts = equivalent_many(new_simulation, base_simulation, [(new_points[p], base_points[p]) for p in same],
                               seconds=args.solver_seconds, jobs=args.jobs)
    if args.points is not None:
        changed = args.points
    undecided = [point for point, verdict in zip(same, verdicts) if verdict is None]
    changed += [point for point, verdict in zip(same, verdicts) if verdict is False]
    say(f"compare points: {len(new_points)}, changed: {len(changed)} "
        f"({len(same)} with equal signatures and another structure than the base's synthesis went to the solver)")
    # A point that the solver leaves open within its time is taken as
    # unchanged here. Sign-off's equivalence check, which compares the whole
    # patched netlist with the new synthesis, decides it.
    say(f"undecided within {args.solver_seconds:g} s, taken as unchanged: {len(undecided)}")
    for point in undecided:
        say(f"undecided: {point}")
    for point in changed:
        say(f"changed: {point}")

    # Base nets by signature, without the spares' tie nets and constants
    spare_nets = set()
    for name in spares:
        spare_nets.update(base.instances[name][1].values())
    by_signature = defaultdict(list)
    for net in set(base.driver) | {p for p, k in base.ports.items() if k == "input"}:
        if net in spare_nets:
            continue
        by_signature[base_simulation.value(net)].append(net)

    locations = read_def_locations(args.base_def)

    def place_of_net(net):
        source = base.driver.get(net)
        if source and source[0] in locations:
            return locations[source[0]]
        return None

    def distance(a, b):
        if a is None or b is None:
            return float("inf")
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # The smallest patch first: the new function as the old one with one
    # term added (or taken away) whose literals are nets of the base. The
    # solver gives the input values on which the two differ, and with those
    # patterns the base nets near the register are sifted for the term.
    def render(tree):
        if isinstance(tree, str):
            return tree
        return f"({tree[0]} {' '.join(render(operand) for operand in tree[1:])})"

    def rectify(point, register, extra, count=16, nearest=400, rounds=40):
        new_net = new_points[point]
        old_net = base_points[point]
        near = locations.get(register)
        if solver_models(base_simulation, old_net, new_simulation, new_net, 1) == []:
            join = "or"
            models = solver_models(new_simulation, new_net, base_simulation, old_net, count)
        elif solver_models(new_simulation, new_net, base_simulation, old_net, 1) == []:
            join = "and"
            models = solver_models(base_simulation, old_net, new_simulation, new_net, count)
        else:
            return None
        if not models:
            return None

        # base nets near the register that depend only on the new input's variables
        allowed = new_simulation.support(new_net)
        nets = []
        for net in sorted(base.driver, key=lambda n: distance(place_of_net(n), near)):
            if net in spare_nets or net == old_net or len(base.loads.get(net, [])) >= args.max_fanout:
                continue
            support = base_simulation.support(net)
            if support and support <= allowed:
                nets.append(net)
            if len(nets) >= nearest:
                break
        nets += sorted(net for net in extra - set(nets)
                       if net not in spare_nets and len(base.loads.get(net, [])) < args.max_fanout)
        rank = {net: index for index, net in enumerate(nets)}

        # Counterexample-guided: each refuted term adds the solver's input
        # values to the patterns, until a term holds or the rounds run out.
        for round_number in range(rounds):
            overrides = {}
            for key in set().union(*models):
                value = pattern(key, 5)
                for bit, model in enumerate(models):
                    if key in model:
                        value = value | (1 << bit) if model[key] else value & ~(1 << bit)
                overrides[key] = value
            new_check = Simulation(new, 5, overrides)
            base_check = Simulation(base, 5, overrides)
            new_value = new_check.value(new_net)
            old_value = base_check.value(old_net)
            if join == "or":
                must_one, must_zero = new_value & ~old_value & MASK, ~new_value & MASK
            else:
                must_one, must_zero = new_value, old_value & ~new_value & MASK
            literals = []
            for net in nets:
                value = base_check.value(net)
                for polarity, literal in ((0, value), (1, value ^ MASK)):
                    if literal & must_one == must_one:
                        literals.append((rank[net], net, polarity, literal))
            term = None
            for start in literals[:40]:
                chosen = [start]
                remaining = must_zero & start[3]
                while remaining and len(chosen) < 4:
                    best = min(literals, key=lambda entry: (bin(remaining & entry[3]).count("1"), entry[0]))
                    if remaining & best[3] == remaining:
                        break
                    chosen.append(best)
                    remaining &= best[3]
                if not remaining and (term is None or len(chosen) < len(term)):
                    term = chosen
            say(f"  round {round_number + 1}: {len(models)} patterns, {len(literals)} literals, "
                f"term {[entry[1] for entry in term] if term else None}")
            if term is None:
                break
            leaves = [f"{{{index + 1}}}" if entry[2] == 0 else ("not", f"{{{index + 1}}}")
                      for index, entry in enumerate(term)]
            body = leaves[0] if len(leaves) == 1 else ("and", *leaves)
            tree = (join, "{0}", body)
            refutation = counterexample(new_simulation, new_net, base_simulation,
                                        [old_net] + [entry[1] for entry in term], render(tree))
            if refutation is None:
                say(f"{point}: new input = old input {join} {render(body)}, with "
                    f"{', '.join(entry[1] for entry in term)} (round {round_number + 1})")
                return {"new": f"term of {register}", "tree": binary(tree), "register": register,
                        "references": [("base", old_net)] + [("base", entry[1]) for entry in term],
                        "net": f"{args.net_prefix}n{len(gates) + 1}"}
            if refutation == "unknown":
                break
            models.append(refutation)
        say(f"{point}: no term of up to four base nets found, the cone is rebuilt")
        return None

    # Walk each changed cone back to nets that the base has
    gates = []
    mapped = {}
    connections = []
    for point in changed:
        if not point.startswith("reg:"):
            sys.exit(f"eco_patch: only register inputs can change, not {point}")
        register = point[4:]
        target = locations.get(register)

        def resolve(net):
            if net in mapped:
                return mapped[net]
            signature = new_simulation.value(net)
            support = new_simulation.support(net)
            # a net of the same name and function, such as a revision tie
            if net in base.driver and base_simulation.value(net) == signature and \
                    base_simulation.support(net) == support and \
                    (not support or equivalent(new_simulation, net, base_simulation, net)):
                mapped[net] = ("base", net)
                return mapped[net]
            if support:
                candidates = [c for c in by_signature.get(signature, []) if base_simulation.support(c) == support
                              and len(base.loads.get(c, [])) < args.max_fanout]
                candidates.sort(key=lambda c: distance(place_of_net(c), target))
                for candidate in candidates:
                    if equivalent(new_simulation, net, base_simulation, candidate):
                        mapped[net] = ("base", candidate)
                        return mapped[net]
            source = new.driver.get(net)
            if source is None or source[0] == "assign":
                sys.exit(f"eco_patch: no base net and no gate for {net}")
            name, pin = source
            cell, pins = new.instances[name]
            if library.is_flop(cell) or cell not in library.cells or pin not in library.cells[cell]["outputs"]:
                sys.exit(f"eco_patch: {net} comes from {name}/{pin}, which the base lacks")
            if not library.cells[cell]["inputs"]:
                sys.exit(f"eco_patch: {net} is a constant that the base lacks")
            inputs = {p: resolve(pins[p]) for p in library.cells[cell]["inputs"]}
            gate = {"new": name, "cell": cell, "output": pin, "inputs": inputs,
                    "net": f"{args.net_prefix}n{len(gates) + 1}", "register": register}
            gates.append(gate)
            mapped[net] = ("gate", gate["net"])
            return mapped[net]

        # The walk's boundary nets join the candidates of the smaller patch.
        first_gate = len(gates)
        result = resolve(new_points[point])
        boundary = {net for kind, net in mapped.values() if kind == "base"}
        rectified = rectify(point, register, boundary)
        if rectified is not None:
            dropped = {gate["net"] for gate in gates[first_gate:]}
            del gates[first_gate:]
            for net in [n for n, (kind, name) in mapped.items() if kind == "gate" and name in dropped]:
                del mapped[net]
            rectified["net"] = f"{args.net_prefix}n{len(gates) + 1}"
            gates.append(rectified)
            connections.append((register, "D", ("gate", rectified["net"])))
            continue
        connections.append((register, "D", result))

    # Spare cells for the new gates, nearest to their register first. A gate
    # whose kind no spare has is split into two-input gates and inverters
    # along its Liberty function.
    free = set(spares)
    tables = {}

    def find_spare(table, count, near):
        choice = None
        for spare in free:
            cell = base.instances[spare][0]
            if cell not in library.cells or library.is_flop(cell) or len(library.cells[cell]["inputs"]) != count:
                continue
            rank = distance(locations.get(spare), near)
            if choice is not None and rank >= choice[0]:
                continue
            for output in library.cells[cell]["outputs"]:
                key = (cell, output)
                if key not in tables:
                    tables[key] = library.truth_table(cell, output)
                spare_inputs = library.cells[cell]["inputs"]
                for order in itertools.permutations(range(count)):
                    # spare input order[i] takes the gate's input i
                    permuted = 0
                    for row in range(1 << count):
                        spare_row = 0
                        for i in range(count):
                            if row >> i & 1:
                                spare_row |= 1 << order[i]
                        if tables[key] >> spare_row & 1:
                            permuted |= 1 << row
                    if permuted == table:
                        choice = (rank, spare, output, [spare_inputs[order[i]] for i in range(count)])
                        break
                if choice is not None and choice[1] == spare:
                    break
        return choice

    uses = []

    def use(choice, inputs, net, label):
        rank, spare, output, pins = choice
        free.discard(spare)
        uses.append({"spare": spare, "output": output, "net": net,
                     "connections": [(pin, reference[1]) for pin, reference in zip(pins, inputs)]})
        say(f"{label} on spare {spare} ({base.instances[spare][0]}), {rank / 1000:.1f} um from the register")

    primitive_tables = {"and": 0b1000, "or": 0b1110, "xor": 0b0110,
                        "nand": 0b0111, "nor": 0b0001, "xnor": 0b1001, "not": 0b01}

    def parse_formula(text):
        tokens = re.findall(r"\(|\)|[^\s()]+", text)
        position = 0

        def item():
            nonlocal position
            token = tokens[position]
            position += 1
            if token != "(":
                return token
            operator = tokens[position]
            position += 1
            operands = []
            while tokens[position] != ")":
                operands.append(item())
            position += 1
            return (operator, *operands)

        return item()

    for gate in gates:
        near = locations.get(gate["register"])
        parts = [0]
        if "tree" in gate:
            references = gate["references"]
        else:
            inputs = library.cells[gate["cell"]]["inputs"]
            references = [gate["inputs"][pin] for pin in inputs]
            choice = find_spare(library.truth_table(gate["cell"], gate["output"]), len(inputs), near)
            if choice is not None:
                use(choice, references, gate["net"], f"gate {gate['new']} ({gate['cell']})")
                continue
            say(f"gate {gate['new']} ({gate['cell']}): no spare of its kind, split")

        def build(tree, net):
            if isinstance(tree, str):
                return references[int(tree.strip("{}"))]
            operator, *operands = tree
            if operator == "not" and not isinstance(operands[0], str) and operands[0][0] in ("and", "or", "xor"):
                operator = "n" + operands[0][0]
                operands = operands[0][1:]
                if operator == "nxor":
                    operator = "xnor"
            if net is None:
                parts[0] += 1
                net = f"{gate['net']}_{parts[0]}"
            below = [build(operand, None) for operand in operands]
            choice = find_spare(primitive_tables[operator], len(below), near)
            if choice is None:
                sys.exit(f"eco_patch: no free spare does a two-input {operator}")
            use(choice, below, net, f"  {operator} of {gate['new']}")
            return ("gate", net)

        if "tree" in gate:
            build(gate["tree"], gate["net"])
            continue
        formula = library.cells[gate["cell"]]["formulas"][gate["output"]]
        build(parse_formula(formula.format(*(f"{{{i}}}" for i in range(len(inputs))))), gate["net"])

    # The patch as pin operations on the base
    operations = []
    for name, pin, source, target in moves:
        operations.append(("connect", name, pin, target))
    for entry in uses:
        operations.append(("connect", entry["spare"], entry["output"], entry["net"]))
        for pin, net in entry["connections"]:
            operations.append(("connect", entry["spare"], pin, net))
    for register, pin, (kind, net) in connections:
        operations.append(("connect", register, pin, net))

    # Own check: the patched base against the new netlist on fresh patterns
    for _, name, pin, net in operations:
        base.instances[name][1][pin] = net
    base.index()
    check_base = Simulation(base, seed=2)
    check_new = Simulation(new, seed=2)
    patched_points = compare_points(base, args.ignore)
    differ = [point for point, net in new_points.items()
              if check_new.value(net) != check_base.value(patched_points[point])]
    for point in changed:
        if point not in differ and not equivalent(check_new, new_points[point], check_base, patched_points[point]):
            differ.append(point)
    say(f"patched base against new netlist, fresh patterns: {len(differ)} of {len(new_points)} points differ")
    for point in differ[:20]:
        say(f"differs: {point}")

    new_nets = sorted({entry["net"] for entry in uses})
    with open(args.patch, "w") as out:
        out.write("# Metal-only patch, generated by scripts/eco_patch.py\n")
        out.write(f"# base {args.base}\n# new {args.new}\n")
        out.write("set eco_new_nets {\n")
        for net in new_nets:
            out.write(f"  {{{net}}}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for _, name, pin, net in operations:
            out.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
    say(f"patch: {len(operations)} connections, {len(new_nets)} new nets, {len(uses)} spares, {len(moves)} tie moves")
    report.close()
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
