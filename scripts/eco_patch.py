#!/usr/bin/env python3
"""Functional patch of a routed netlist toward a newly synthesized one, written as odb Tcl."""

import argparse
import fnmatch
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
TAP_BUFFER = "BUFx2_ASAP7_75t_R"


# Liberty functions

def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = block(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)),
                    "clock_gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(expression):
    """Liberty function as a Python function of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return "(MASK ^ %s)" % primary()
        if token == "(":
            value = expr_or()
            position += 1
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = "v[%r]" % token
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = "(MASK ^ %s)" % value
        return value

    def expr_and():
        nonlocal position
        value = primary()
        while position < len(tokens) and (tokens[position] in "*&" or tokens[position] not in "+|^)"):
            if tokens[position] in "*&":
                position += 1
            value = "(%s & %s)" % (value, primary())
        return value

    def expr_xor():
        nonlocal position
        value = expr_and()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            value = "(%s ^ %s)" % (value, expr_and())
        return value

    def expr_or():
        nonlocal position
        value = expr_xor()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            value = "(%s | %s)" % (value, expr_xor())
        return value

    return eval("lambda v: " + expr_or(), {"MASK": MASK})


# Netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[().,{};:]")


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        tokens = TOKEN.findall(text)
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            elif token in ("endmodule",):
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def name(token):
        # The database escapes brackets that are part of a name, not a bus index
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    def statement(self, tokens):
        if not tokens:
            return
        if tokens[0] == "module":
            return
        if tokens[0] in ("input", "output", "wire", "inout"):
            width = None
            rest = tokens[1:]
            if rest and rest[0].startswith("["):
                msb, lsb = [int(value) for value in re.findall(r"\d+", rest[0])]
                width = (msb, lsb)
                rest = rest[1:]
            for token in rest:
                if token == ",":
                    continue
                name = self.name(token)
                bits = [name] if width is None else ["%s[%d]" % (name, bit) for bit in
                                                     range(min(width), max(width) + 1)]
                if tokens[0] == "input":
                    self.inputs.extend(bits)
                elif tokens[0] == "output":
                    self.outputs.extend(bits)
            return
        master, instance = tokens[0], self.name(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                index += 3
                nets = []
                depth = 0
                while True:
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        if token.startswith("["):
                            nets[-1] += token.replace(" ", "")
                        else:
                            nets.append(self.name(token))
                    index += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                elif nets:
                    for position, net in enumerate(nets):
                        pins["%s[%d]" % (pin, len(nets) - 1 - position)] = net
            index += 1
        self.instances[instance] = (master, pins)


def register_key(instance):
    return re.sub(r"\$_.*$", "", instance)


class Simulation:
    """Random values of every net of a netlist, from named sources."""

    def __init__(self, netlist, cells, values, constants):
        self.netlist = netlist
        self.cells = cells
        self.values = values
        self.net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.sequential = {}
        self.macros = {}
        self.leaf = {}
        for name in netlist.inputs:
            self.net[name] = constants.get(name, values("P:" + name))
            if name not in constants:
                self.leaf[name] = "P:" + name
        self.net["1'b0"] = 0
        self.net["1'b1"] = MASK
        gates = []
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is None or pin in cell["inputs"] or re.sub(r"\[\d+\]$", "", pin) in cell["inputs"]:
                    self.loads[net].append((instance, pin))
            if cell is None:
                # A macro: its outputs are sources, named by instance and pin
                self.macros[instance] = master
                continue
            if not cell["outputs"]:
                continue
            for pin in cell["outputs"]:
                if pin in pins:
                    self.driver[pins[pin]] = (instance, pin)
            if cell["sequential"] or cell["clock_gate"]:
                self.sequential[instance] = master
                for pin in cell["outputs"]:
                    if pin in pins:
                        key = "%s:%s" % (pin, register_key(instance))
                        self.net[pins[pin]] = values(key)
                        self.leaf[pins[pin]] = key
            else:
                gates.append(instance)
        for instance, master in self.macros.items():
            for pin, net in netlist.instances[instance][1].items():
                if net not in self.net and net not in self.driver and pin.startswith(("rd_out", "Q", "DO")):
                    self.net[net] = values("M:%s/%s" % (instance, pin))
                    self.leaf[net] = "M:%s/%s" % (instance, pin)
                    self.driver[net] = (instance, pin)
        self.functions = {}
        self.order(gates)

    def order(self, gates):
        pending = list(gates)
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for instance in pending:
            master, pins = self.netlist.instances[instance]
            needed = [pins[pin] for pin in self.cells[master]["inputs"] if pin in pins and pins[pin] not in self.net]
            unresolved = [net for net in needed if net in self.driver]
            for net in needed:
                if net not in self.driver:
                    # An undriven input reads 0
                    self.net[net] = 0
            missing[instance] = len(unresolved)
            for net in unresolved:
                waiting[net].append(instance)
            if not unresolved:
                ready.append(instance)
        done = 0
        self.sequence = []
        self.level = {}
        while ready:
            instance = ready.pop()
            done += 1
            self.sequence.append(instance)
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            inputs = {pin: self.net[pins[pin]] if pin in pins else 0 for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                if pin not in pins:
                    continue
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(function) if function else (lambda v: 0)
                net = pins[pin]
                self.net[net] = self.functions[key](inputs) & MASK
                self.level[net] = 1 + max([self.level.get(pins[input_pin], 0) for input_pin in cell["inputs"]
                                           if input_pin in pins] or [0])
                for follower in waiting.pop(net, []):
                    missing[follower] -= 1
                    if missing[follower] == 0:
                        ready.append(follower)
        if done != len(pending):
            raise SystemExit("eco_patch: %d gates sit on combinational loops" % (len(pending) - done))

    def rerun(self, overrides, pin_overrides=None):
        """Values with some nets, or some gate inputs, forced, and everything behind them evaluated again."""
        net = dict(self.net)
        net.update(overrides)
        pin_overrides = pin_overrides or {}
        for instance in self.sequence:
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            inputs = {pin: pin_overrides.get((instance, pin), net[pins[pin]]) if pin in pins else 0
                      for pin in cell["inputs"]}
            for pin in cell["outputs"]:
                if pin in pins and pins[pin] not in overrides:
                    net[pins[pin]] = self.functions[(master, pin)](inputs) & MASK
        return net

    def support(self, net):
        """Named sources that a net depends on, through gates and buffers."""
        if not hasattr(self, "supports"):
            self.supports = {}
        root = net
        result = set()
        work = [net]
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.supports:
                result |= self.supports[net]
            elif net in self.leaf:
                result.add(self.leaf[net])
            elif net in self.driver and self.driver[net][0] not in self.sequential:
                master, pins = self.netlist.instances[self.driver[net][0]]
                work.extend(pins[pin] for pin in self.cells[master]["inputs"] if pin in pins)
        self.supports[root] = frozenset(result)
        return self.supports[root]

    def fanout(self, nets):
        """Every net behind the given ones, through gates only."""
        seen = set(nets)
        work = list(nets)
        while work:
            for instance, pin in self.loads.get(work.pop(), []):
                if instance in self.sequential or instance in self.macros:
                    continue
                master, pins = self.netlist.instances[instance]
                for output in self.cells[master]["outputs"]:
                    if output in pins and pins[output] not in seen:
                        seen.add(pins[output])
                        work.append(pins[output])
        return seen


def trusted(value):
    """A net that is rarely 0 or rarely 1 can match another one by chance, so such a match is not taken."""
    ones = bin(value).count("1")
    return min(ones, PATTERNS - ones) >= PATTERNS // 256


def tcl(name):
    return "{%s}" % name


class Patch:
    def __init__(self, old, new, cells, arguments):
        self.old = old
        self.new = new
        self.cells = cells
        self.arguments = arguments
        self.old_registers = {register_key(name): name for name in old.sequential}
        self.changed = []
        self.new_registers = [name for name in new.sequential if register_key(name) not in self.old_registers]
        self.new_register_inputs = {}
        self.sources = {}
        self.substitutions = {}
        self.added = []
        self.nets = []
        self.rewired = []
        self.moved = []
        self.removed = []
        self.resolved = {}
        self.counter = 0

    def index(self, values, excluded=()):
        """Old nets by value, preferring logic outputs over buffer and hold chains."""
        index = {}
        rank = {}
        for net, value in values.items():
            if net.startswith("1'b") or net in excluded or value in (0, MASK):
                continue
            driver = self.old.driver.get(net)
            master = self.old.netlist.instances[driver[0]][0] if driver else ""
            score = 2 if master.startswith("HB") else 1 if master.startswith("BUF") else 0
            if value not in index or score < rank[value]:
                index[value] = net
                rank[value] = score
        return index

    def fresh(self, kind):
        self.counter += 1
        return "%s%s%d" % (self.arguments.prefix, kind, self.counter)

    def endpoints(self):
        """(kind, name, pin, new net, old instance, old net) for every register input, macro input and output."""
        for instance, master in self.new.sequential.items():
            cell = self.cells[master]
            pins = self.new.netlist.instances[instance][1]
            old_instance = self.old_registers.get(register_key(instance))
            for pin in cell["inputs"]:
                if pin in ("CLK", "CLKN", "SE", "SI") or pin not in pins:
                    continue
                old_net = None
                if old_instance is not None:
                    old_net = self.old.netlist.instances[old_instance][1].get(pin)
                yield ("register", instance, pin, pins[pin], old_instance, old_net)
        for instance in self.new.macros:
            pins = self.new.netlist.instances[instance][1]
            old_pins = self.old.netlist.instances.get(instance, (None, {}))[1]
            for pin, net in pins.items():
                if net in self.new.driver and self.new.driver[net][0] == instance:
                    continue
                yield ("macro", instance, pin, net, instance, old_pins.get(pin))
        for port in self.new.netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in self.arguments.inserted):
                yield ("port", port, None, port, port, port)

    def register_output(self, instance):
        master, pins = self.new.netlist.instances[instance]
        outputs = [pins[pin] for pin in self.cells[master]["outputs"] if pin in pins]
        return outputs[0]

    def build(self):
        endpoints = [endpoint for endpoint in self.endpoints() if endpoint[4] is not None]
        for kind, instance, pin, net, old_instance, old_net in endpoints:
            if old_net is None:
                raise SystemExit("eco_patch: %s %s pin %s has no counterpart in the old netlist" % (kind, instance, pin))
        targets = [(old_net, self.new.net.get(net, 0)) for kind, instance, pin, net, old_instance, old_net in endpoints]

        # New registers by module, each module's state as products of its registers' outputs
        groups = defaultdict(list)
        for instance in self.new_registers:
            groups[register_key(instance).rsplit(".", 1)[0]].append(instance)
        # One site per module in each round, so that a module does not fit what another one's state explains
        overrides = {}
        pin_overrides = {}
        for round in range(3):
            chosen = 0
            for module, registers in sorted(groups.items()):
                chosen += self.rewire(module, registers, targets, overrides, pin_overrides)
            if not chosen:
                break

        # A rewired net keeps its old value in the layout; its new value is on the net that replaces it. Endpoints
        # that still differ then get their whole cones.
        patched = self.old.rerun(overrides, pin_overrides)
        self.patched = self.index(patched, {site[1] for site in self.substitutions if site[0] == "net"})
        for site, (module, literals, form) in self.substitutions.items():
            old_net = site[-1]
            source = self.substitute(old_net, literals, form)
            self.sources[source] = old_net
            if site[0] == "net":
                self.moved.append((old_net, source))
                if trusted(patched[old_net]):
                    self.patched[patched[old_net]] = source
            else:
                self.rewired.append((site[1], site[2], old_net, source))
        for kind, instance, pin, net, old_instance, old_net in endpoints:
            if patched.get(old_net, 0) == self.new.net.get(net, 0):
                continue
            if kind == "port":
                raise SystemExit("eco_patch: output port %s changes; rewiring ports is not supported" % instance)
            self.changed.append((kind, instance, pin))
            self.rewired.append((old_instance, pin, old_net, self.resolve(net, self.patched)))
        for instance in self.new_registers:
            self.new_register_inputs[instance] = self.resolve(self.new.netlist.instances[instance][1]["D"],
                                                              self.patched)
        self.tap()

    def products(self, registers):
        """(literals, value) for every product of the registers' states and their complements."""
        outputs = [self.register_output(instance) for instance in registers]
        result = []
        for size in range(1, len(outputs) + 1):
            for chosen in itertools.combinations(outputs, size):
                for polarity in itertools.product((0, 1), repeat=size):
                    value = MASK
                    for output, state in zip(chosen, polarity):
                        # The register drives QN, so its state is the complement
                        value &= (MASK ^ self.new.net[output]) if state else self.new.net[output]
                    result.append((tuple(zip(chosen, polarity)), value))
        return result

    def rewire(self, module, registers, targets, overrides, pin_overrides):
        """One old net, or one gate input, that takes the module's new state, where that brings the endpoints
        closest. Of the sites that do equally well, the one whose value arrives earliest (fewest gates behind a
        register or port) is taken, so that the new gate costs the least time."""
        old = self.old
        base = old.rerun(overrides, pin_overrides)
        siblings = [name for name in old.sequential if register_key(name).startswith(module + ".")]
        sources = set()
        for name in siblings:
            master, pins = old.netlist.instances[name]
            sources.update(pins[pin] for pin in self.cells[master]["outputs"] if pin in pins)
        nets = old.fanout(sources)
        products = self.products(registers)
        position = {instance: index for index, instance in enumerate(old.sequence)}
        readers = defaultdict(list)
        for index, (old_net, value) in enumerate(targets):
            readers[old_net].append(index)
        distance = [bin(base.get(old_net, 0) ^ value).count("1") for old_net, value in targets]
        if sum(distance) == 0:
            return 0
        print("eco_patch: %s: %d candidate nets, %d state products" % (module, len(nets), len(products)))

        def delta(site, value):
            if site[0] == "net":
                gates, driven = self.fanout_gates(site[1], position)
                values = self.evaluate(site[1], value, gates, base)
                touched = readers.get(site[1], []) + [index for net in driven for index in readers.get(net, ())]
            else:
                gates, driven = self.fanout_gates(site[1], position, first=True)
                values = self.evaluate_pin(site[1], site[2], value, gates, base)
                touched = [index for net in driven for index in readers.get(net, ())]
            return sum(bin(values.get(targets[index][0], base.get(targets[index][0], 0)) ^ targets[index][1]).count("1")
                       - distance[index] for index in set(touched))

        def new_value(net, product, form):
            return base[net] & (MASK ^ product) if form == "and" else base[net] | product

        # Nets first, for the best change and its state product
        best = (0, None)
        for net in sorted(nets - sources):
            if ("net", net) in self.substitutions:
                continue
            for literals, product in products:
                for form in ("and", "or"):
                    value = new_value(net, product, form)
                    if value != base[net]:
                        change = delta(("net", net), value)
                        if change < best[0]:
                            best = (change, (("net", net), literals, product, form))
        if best[1] is None:
            return 0

        # Then every net and gate input that does as well with that product
        site, literals, product, form = best[1]
        ties = [site]
        for net in sorted(nets):
            value = new_value(net, product, form)
            if value == base[net]:
                continue
            for instance, pin in old.loads.get(net, []):
                if instance in old.sequential or instance in old.macros:
                    continue
                candidate = ("pin", instance, pin, net)
                if candidate not in self.substitutions and delta(candidate, value) == best[0]:
                    ties.append(candidate)
        site = min(ties, key=lambda item: (old.level.get(item[-1], 0), item[0] == "pin"))
        value = new_value(site[-1], product, form)
        if site[0] == "net":
            overrides[site[1]] = value
        else:
            pin_overrides[(site[1], site[2])] = value
        self.substitutions[site] = (module, literals, form)
        print("eco_patch: %s: %s takes %s of %s, %d bits closer, %d gates behind a register (%d sites as good)" % (
            module, " ".join(site[1:]), form, " ".join("%s%s" % ("" if state else "!", output)
                                                         for output, state in literals),
            -best[0], old.level.get(site[-1], 0), len(ties)))
        return 1

    def fanout_gates(self, net, position, first=False):
        """Gates behind a net in evaluation order, and the nets that they drive. With first, net is a gate,
        which leads the list."""
        old = self.old
        gates = set()
        work = [net]
        seen = {net}
        if first:
            gates.add(net)
            master, pins = old.netlist.instances[net]
            work = [pins[output] for output in self.cells[master]["outputs"] if output in pins]
            seen = set(work)
        while work:
            for instance, pin in old.loads.get(work.pop(), []):
                if instance in old.sequential or instance in old.macros or instance in gates:
                    continue
                gates.add(instance)
                master, pins = old.netlist.instances[instance]
                for output in self.cells[master]["outputs"]:
                    if output in pins and pins[output] not in seen:
                        seen.add(pins[output])
                        work.append(pins[output])
        return sorted(gates, key=position.get), seen

    def evaluate(self, net, value, gates, base):
        values = {net: value}
        for instance in gates:
            master, pins = self.old.netlist.instances[instance]
            inputs = {pin: values.get(pins[pin], base.get(pins[pin], 0)) if pin in pins else 0
                      for pin in self.cells[master]["inputs"]}
            for pin in self.cells[master]["outputs"]:
                if pin in pins and pins[pin] != net:
                    values[pins[pin]] = self.old.functions[(master, pin)](inputs) & MASK
        return values

    def evaluate_pin(self, gate, gate_pin, value, gates, base):
        values = {}
        for instance in gates:
            master, pins = self.old.netlist.instances[instance]
            inputs = {pin: values.get(pins[pin], base.get(pins[pin], 0)) if pin in pins else 0
                      for pin in self.cells[master]["inputs"]}
            if instance == gate:
                inputs[gate_pin] = value
            for pin in self.cells[master]["outputs"]:
                if pin in pins:
                    values[pins[pin]] = self.old.functions[(master, pin)](inputs) & MASK
        return values

    def substitute(self, old_net, literals, form):
        """Cells that give old_net's value with the module's state applied, as a new net."""
        if form == "and" and all(state for output, state in literals) and len(literals) <= 3:
            # value and not (all registers set): the registers' QN outputs, ORed, gate the old value
            result = self.fresh("n")
            self.nets.append(result)
            outputs = [self.resolved_register(self.new.driver[output][0]) for output, state in literals]
            if len(outputs) == 1:
                self.added.append((self.fresh("g"), "AND2x2_ASAP7_75t_R", {"A": outputs[0], "B": old_net, "Y": result}))
            else:
                connections = {"A%d" % (index + 1): output for index, output in enumerate(outputs)}
                connections.update({"B": old_net, "Y": result})
                self.added.append((self.fresh("g"), "OA%d1x2_ASAP7_75t_R" % len(outputs), connections))
            return result
        terms = []
        for output, state in literals:
            register = self.resolved_register(self.new.driver[output][0])
            if state:
                inverted = self.fresh("n")
                self.nets.append(inverted)
                self.added.append((self.fresh("g"), "INVx1_ASAP7_75t_R", {"A": register, "Y": inverted}))
                terms.append(inverted)
            else:
                terms.append(register)
        product = terms[0]
        for term in terms[1:]:
            combined = self.fresh("n")
            self.nets.append(combined)
            self.added.append((self.fresh("g"), "AND2x2_ASAP7_75t_R", {"A": product, "B": term, "Y": combined}))
            product = combined
        result = self.fresh("n")
        self.nets.append(result)
        if form == "and":
            # value and not product: NOR of the product and the old value's complement
            inverted = self.fresh("n")
            self.nets.append(inverted)
            self.added.append((self.fresh("g"), "INVx1_ASAP7_75t_R", {"A": old_net, "Y": inverted}))
            self.added.append((self.fresh("g"), "NOR2x1_ASAP7_75t_R", {"A": product, "B": inverted, "Y": result}))
        else:
            self.added.append((self.fresh("g"), "OR2x2_ASAP7_75t_R", {"A": product, "B": old_net, "Y": result}))
        return result

    def resolved_register(self, instance):
        """Net that the new register's output drives in the patched layout."""
        key = ("register", instance)
        if key not in self.resolved:
            self.resolved[key] = self.fresh("q")
            self.nets.append(self.resolved[key])
        return self.resolved[key]

    def resolve(self, net, index):
        """Old net, or net of copied logic, that carries the new netlist's net."""
        key = (net, id(index))
        if key in self.resolved:
            return self.resolved[key]
        value = self.new.net[net]
        driver = self.new.driver.get(net)
        if driver and driver[0] in self.new_registers:
            result = self.resolved_register(driver[0])
        elif value in index and trusted(value) and self.same_support(net, index[value]):
            result = index[value]
        elif (MASK ^ value) in index and trusted(value) and self.same_support(net, index[MASK ^ value]):
            result = self.fresh("n")
            self.nets.append(result)
            self.added.append((self.fresh("g"), "INVx1_ASAP7_75t_R", {"A": index[MASK ^ value], "Y": result}))
        elif driver is None or driver[0] in self.new.sequential or driver[0] in self.new.macros:
            raise SystemExit("eco_patch: no old net carries %s, and it has no gate to copy" % net)
        else:
            result = self.copy_gate(net, index)
        self.resolved[key] = result
        return result

    def same_support(self, new_net, old_net):
        """Equal values from different sources are a match by chance. A net behind a new register never matches
        an old net: where the old netlist has no net for the new function, a near one can agree on every pattern
        and still differ in a rare state, such as one crossbar credit left while two sub-banks read."""
        registers = {pin + ":" + register_key(instance) for instance in self.new_registers for pin in ("Q", "QN")}
        new_support = self.new.support(new_net)
        if new_support & registers:
            return False
        old_support = self.old.support(self.sources.get(old_net, old_net))
        return new_support == old_support

    def copy_gate(self, net, index):
        instance, pin = self.new.driver[net]
        master, pins = self.new.netlist.instances[instance]
        result = self.fresh("n")
        self.nets.append(result)
        self.resolved[(net, id(index))] = result
        connections = {}
        for input_pin in self.cells[master]["inputs"]:
            if input_pin in pins:
                connections[input_pin] = self.resolve(pins[input_pin], index)
        for output_pin in self.cells[master]["outputs"]:
            if output_pin in pins:
                connections[output_pin] = result if output_pin == pin else self.fresh("n")
                if output_pin != pin:
                    self.nets.append(connections[output_pin])
        self.added.append((self.fresh("g"), master, connections))
        return result

    def tap(self):
        """An old net that several copied gates read gets one buffer for them, so that the old net, which may
        lie on a path with little slack, takes one load more rather than one for each copied gate."""
        copies = [entry for entry in self.added if entry[1] != TAP_BUFFER]
        readers = defaultdict(list)
        for name, master, connections in copies:
            for pin, net in connections.items():
                if pin in self.cells[master]["inputs"] and net not in self.nets and not net.startswith("1'b"):
                    readers[net].append((name, pin))
        # The buffers go first, so that the layout places them by the old nets before the copies that read them
        taps = []
        for net, loads in sorted(readers.items()):
            if len(loads) < 2:
                continue
            tapped = self.fresh("n")
            self.nets.append(tapped)
            taps.append((self.fresh("g"), TAP_BUFFER, {"A": net, "Y": tapped}))
            for name, pin in loads:
                for entry in copies:
                    if entry[0] == name:
                        entry[2][pin] = tapped
        self.added[:0] = taps

    def patched_netlist(self):
        """The old netlist with the patch applied, for a check with other random values."""
        netlist = Netlist.__new__(Netlist)
        netlist.inputs = list(self.old.netlist.inputs)
        netlist.outputs = list(self.old.netlist.outputs)
        netlist.instances = {name: (master, dict(pins)) for name, (master, pins) in self.old.netlist.instances.items()}
        for old_net, source in self.moved:
            for instance, pin in self.old.loads.get(old_net, []):
                netlist.instances[instance][1][pin] = source
        for name, master, connections in self.added:
            netlist.instances[name] = (master, dict(connections))
        for instance in self.new_registers:
            netlist.instances[instance] = (self.arguments.scan_flop, {
                "D": self.new_register_inputs[instance], "QN": self.resolved_register(instance), "SE": "scan_en"})
        for old_instance, pin, old_net, source in self.rewired:
            netlist.instances[old_instance][1][pin] = source
        for instance in self.removed:
            del netlist.instances[instance]
        return netlist

    def check(self, seed):
        """Every endpoint of the patched netlist against the new one, with values of another seed."""
        generator = random.Random(seed)
        sources = {}

        def values(key):
            if key not in sources:
                sources[key] = generator.getrandbits(PATTERNS)
            return sources[key]

        constants = {name: 0 for name in self.arguments.hold}
        patched = Simulation(self.patched_netlist(), self.cells, values, constants)
        new = Simulation(self.new.netlist, self.cells, values, constants)
        registers = {register_key(name): name for name in patched.sequential}
        differ = []
        for instance, master in new.sequential.items():
            pins = new.netlist.instances[instance][1]
            other = patched.netlist.instances[registers[register_key(instance)]][1]
            for pin in self.cells[master]["inputs"]:
                if pin in pins and pin not in ("CLK", "CLKN", "SE", "SI"):
                    if new.net.get(pins[pin], 0) != patched.net.get(other.get(pin), 0):
                        differ.append("%s/%s" % (instance, pin))
        for instance in new.macros:
            for pin, net in new.netlist.instances[instance][1].items():
                if new.driver.get(net, (None,))[0] == instance:
                    continue
                if new.net.get(net, 0) != patched.net.get(patched.netlist.instances[instance][1].get(pin), 0):
                    differ.append("%s/%s" % (instance, pin))
        for port in new.netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in self.arguments.inserted):
                if new.net.get(port, 0) != patched.net.get(port, 0):
                    differ.append(port)
        return differ

    def sweep(self):
        """Old gates left driving nothing once the changed endpoints are rewired."""
        loads = {net: set(loads) for net, loads in self.old.loads.items()}
        for old_instance, pin, old_net, source in self.rewired:
            loads[old_net].discard((old_instance, pin))
        for old_net, source in self.moved:
            loads[old_net] = set()
        used = set()
        for name, master, connections in self.added:
            for pin, net in connections.items():
                if pin in self.cells[master]["inputs"]:
                    used.add(net)
        for instance in self.new_register_inputs.values():
            used.add(instance)
        ports = set(self.old.netlist.outputs)
        removed = set()
        work = [net for net in loads if not loads[net]]
        while work:
            net = work.pop()
            if net in used or net in ports or loads.get(net):
                continue
            driver = self.old.driver.get(net)
            if driver is None or driver[0] in removed:
                continue
            instance = driver[0]
            if instance in self.old.sequential or instance not in self.old.netlist.instances:
                continue
            master, pins = self.old.netlist.instances[instance]
            outputs = [pins[pin] for pin in self.cells[master]["outputs"] if pin in pins]
            if any(loads.get(output) or output in used or output in ports for output in outputs):
                continue
            removed.add(instance)
            self.removed.append(instance)
            for pin in self.cells[master]["inputs"]:
                if pin in pins:
                    loads[pins[pin]].discard((instance, pin))
                    if not loads[pins[pin]]:
                        work.append(pins[pin])

    def write_tcl(self, path):
        lines = ["# Generated by scripts/eco_patch.py from %s and %s" % (self.arguments.old, self.arguments.new),
                 "set block [ord::get_db_block]",
                 "set db [ord::get_db]",
                 ""]
        lines.append("# Nets of the added logic")
        for net in self.nets:
            lines.append("eco_net %s" % tcl(net))
        lines.append("")
        lines.append("# Loads of each rewired net onto the net that carries the new state")
        for old_net, source in self.moved:
            lines.append("eco_move_loads %s %s" % (tcl(old_net), tcl(source)))
        lines.append("")
        lines.append("# Registers of the new revision, each beside its nearest register by name")
        for instance in self.new_registers:
            lines.append("eco_register %s %s %s %s" % (tcl(instance), self.arguments.scan_flop,
                                                       tcl(self.new_register_inputs[instance]),
                                                       tcl(self.resolved_register(instance))))
        lines.append("")
        lines.append("# Logic of the changed cones")
        for name, master, connections in self.added:
            pairs = " ".join("%s %s" % (pin, tcl(net)) for pin, net in sorted(connections.items()))
            lines.append("eco_cell %s %s {%s}" % (tcl(name), master, pairs))
        lines.append("")
        lines.append("# Changed endpoints onto the new cones")
        for old_instance, pin, old_net, source in self.rewired:
            lines.append("eco_rewire %s %s %s" % (tcl(old_instance), pin, tcl(source)))
        lines.append("")
        lines.append("# Old logic that drives nothing now")
        for instance in self.removed:
            lines.append("eco_remove %s" % tcl(instance))
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")

    def write_report(self, path):
        with open(path, "w") as file:
            file.write("changed_endpoints %d\n" % len(self.changed))
            file.write("new_registers %d\n" % len(self.new_registers))
            file.write("cells_added %d\n" % (len(self.added) + len(self.new_registers)))
            file.write("cells_removed %d\n" % len(self.removed))
            for site, (module, literals, form) in self.substitutions.items():
                file.write("rewired %s %s %s\n" % (" ".join(site[1:]), form, " ".join(
                    "%s%s" % ("" if state else "!", self.new.driver[output][0]) for output, state in literals)))
            for kind, instance, pin in self.changed:
                file.write("changed %s %s %s\n" % (kind, instance, pin))
            for instance in self.new_registers:
                file.write("register %s\n" % instance)
            masters = defaultdict(int)
            for name, master, connections in self.added:
                masters[master] += 1
            for master in sorted(masters):
                file.write("added %s %d\n" % (master, masters[master]))


def main():
    global PATTERNS, MASK
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="routed netlist of the old revision")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="inputs held at 0 (scan)")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="outputs that the layout added")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R", help="scan twin for new registers")
    parser.add_argument("--prefix", default="eco_b0_", help="name prefix of added cells and nets")
    parser.add_argument("--tcl", required=True, help="odb patch to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--checks", type=int, default=4, help="rounds of other random values for the final check")
    parser.add_argument("--patterns", type=int, default=PATTERNS, help="random values per net in each round")
    arguments = parser.parse_args()

    PATTERNS = arguments.patterns
    MASK = (1 << PATTERNS) - 1

    cells = liberty_cells(arguments.liberty)
    generator = random.Random(arguments.seed)
    sources = {}

    def values(key):
        if key not in sources:
            sources[key] = generator.getrandbits(PATTERNS)
        return sources[key]

    constants = {name: 0 for name in arguments.hold}
    old = Simulation(Netlist(arguments.old), cells, values, constants)
    new = Simulation(Netlist(arguments.new), cells, values, constants)
    patch = Patch(old, new, cells, arguments)
    patch.build()
    patch.sweep()
    for seed in range(arguments.seed + 1, arguments.seed + 1 + arguments.checks):
        differ = patch.check(seed)
        if differ:
            raise SystemExit("eco_patch: with the values of seed %d the patched netlist differs at %d endpoints, such as %s"
                             % (seed, len(differ), " ".join(differ[:5])))
    patch.write_tcl(arguments.tcl)
    patch.write_report(arguments.report)
    print("eco_patch: %d endpoints changed, %d new registers, %d cells added, %d removed" % (
        len(patch.changed), len(patch.new_registers), len(patch.added), len(patch.removed)))


if __name__ == "__main__":
    main()
