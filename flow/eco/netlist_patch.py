#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist from the synthesis of the changed RTL.

Every register whose next state, and every clock gate whose enable, depends on a register
that the change adds gets its fan-in cone copied from the new netlist, down to register
outputs, ports and macro pins, which both netlists name alike. A routed net stands in for
a copy where it has the same function, proven over every value of its support when that
support is small. The gates that the patch leaves without loads are swept, and the patched
netlist is simulated on two sets of random values against the new one before the patch is
written.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = block_at(text, match.end() - 1)
            cells[name] = parse_cell(name, body)
    return cells


def block_at(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def parse_cell(name, body):
    cell = {"inputs": [], "outputs": {}, "ff": None, "latch": False, "clock_gate": False}
    if "clock_gating_integrated_cell" in body:
        cell["clock_gate"] = True
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        pin_body = block_at(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        if not direction:
            continue
        direction = direction.group(1)
        own = re.sub(r"\{[^{}]*\}", "", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
        if direction == "input":
            cell["inputs"].append(match.group(1))
        elif direction == "output":
            cell["outputs"][match.group(1)] = function.group(1) if function else None
    ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if ff:
        ff_body = block_at(body, ff.end() - 1)
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body).group(1)
        cell["ff"] = {"state": ff.group(1), "next": next_state}
    if re.search(r"\blatch\s*\(", body) and not cell["clock_gate"]:
        cell["latch"] = True
    return cell


def compile_function(expression):
    """A Liberty function as a Python expression over bit vectors."""
    text = expression.replace("'", "")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^]", text)
    python = []
    for token in tokens:
        if token == "!":
            python.append("~")
        elif token in ("*", "&"):
            python.append("&")
        elif token in ("+", "|"):
            python.append("|")
        elif token == "^":
            python.append("^")
        elif token in ("(", ")"):
            python.append(token)
        elif token == "1":
            python.append("ONE")
        elif token == "0":
            python.append("0")
        else:
            python.append("v[%r]" % token)
    return compile("".join(python), expression, "eval")


def read_macro_outputs(paths):
    """Output pins of the macros (partitions and SRAMs), from their LEF views."""
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


# Verilog netlists, flat

class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.read_port(keyword, statement)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[net_name(left)] = net_name(right)
            else:
                self.read_instance(statement)

    def read_port(self, direction, statement):
        rest = statement[len(direction):].strip()
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (name.strip(), bit)] = direction
        else:
            for name in rest.split(","):
                self.ports[net_name(name)] = direction

    def read_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError("unparsed netlist statement: %s" % statement[:120])
        master, name, pins = match.group(1), match.group(2), match.group(3)
        connections = {}
        for pin, text in pin_connections(pins):
            text = text.strip()
            if not text:
                continue
            if text.startswith("{"):
                items = split_concatenation(text[1:text.rindex("}")])
                for index, item in enumerate(items):
                    connections["%s[%d]" % (pin, len(items) - 1 - index)] = net_name(item)
            else:
                connections[pin] = net_name(text)
        self.instances[plain(name)] = (master, connections)


def pin_connections(text):
    """(pin, connection text) of each .pin(...) of an instance; escaped names end at a space."""
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            return
        open_paren = text.index("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        position = open_paren
        while True:
            char = text[position]
            if char == "\\":
                while not text[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        yield pin, text[open_paren + 1:position]
        index = position + 1


def split_concatenation(text):
    items = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ",":
            items.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    items.append("".join(current).strip())
    return items


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


# Simulation

# Each block of the random vectors takes every source with a bias of its own: level -3
# gives ones with a probability of 1/16, 0 of 1/2 and 3 of 15/16.
BLOCKS = 64
BIAS_LEVELS = [-3, -2, -1, 0, 0, 1, 2, 3]

def register_key(instance):
    """Registers keep their RTL names; the suffix after $ names only the inferred cell."""
    return instance.split("$", 1)[0]


class Model:
    """Combinational values of one netlist as random bit vectors."""

    def __init__(self, netlist, cells, bits, constants, macro_outputs):
        self.macro_outputs = macro_outputs
        self.macro_drivers = {}
        self.netlist = netlist
        self.cells = cells
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.constants = constants
        self.drivers = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.sources = {}
        self.gates = []
        self.classify()

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 8:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def classify(self):
        for name, (master, connections) in self.netlist.instances.items():
            cell = self.cells.get(master)
            macro_outputs = self.macro_outputs.get(master, ())
            for pin, net in connections.items():
                net = self.resolve(net)
                connections[pin] = net
                if cell is not None and pin in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                elif cell is None and pin in macro_outputs:
                    self.macro_drivers[net] = "%s/%s" % (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell is None:
                continue
            if cell["ff"]:
                self.registers[name] = master
            elif cell["outputs"] and not cell["latch"] and not cell["clock_gate"] and all(
                    function is not None for function in cell["outputs"].values()):
                self.gates.append(name)

    def source_value(self, key):
        """Random values in blocks of their own bias, so that wide conditions (a 10-bit
        count at 0, say) come true in some blocks."""
        if key in self.constants:
            return self.mask if self.constants[key] else 0
        generator = random.Random("%s:%s" % (self.seed, key))
        block = self.bits // BLOCKS
        value = 0
        for index in range(BLOCKS):
            level = generator.choice(BIAS_LEVELS) if index else 0
            bits = generator.getrandbits(block)
            for _ in range(abs(level)):
                if level > 0:
                    bits |= generator.getrandbits(block)
                else:
                    bits &= generator.getrandbits(block)
            value |= bits << (index * block)
        return value

    def simulate(self, seed):
        self.seed = seed
        values = {}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                values[port] = self.source_value("port:" + port)
        for net, (name, pin) in self.drivers.items():
            master, connections = self.netlist.instances[name]
            cell = self.cells[master]
            if cell["ff"]:
                key = register_key(name)
                state = self.source_value("reg:" + key)
                function = cell["outputs"][pin]
                values[net] = (~state & self.mask) if function == cell["ff"]["state"] and inverted(master) else state
                if function != cell["ff"]["state"]:
                    values[net] = ~values[net] & self.mask
            elif cell["latch"] or cell["clock_gate"] or cell["outputs"][pin] is None:
                values[net] = self.source_value("out:%s/%s" % (name, pin))
        # macro outputs: nets with no cell driver and no port
        for net in list(self.loads.keys()) + list(self.macro_drivers.keys()):
            if net in values or net in self.drivers:
                continue
            if self.netlist.ports.get(net) == "input":
                continue
            if net in ("1'b0", "1'b1"):
                values[net] = self.mask if net == "1'b1" else 0
                continue
            owner = self.macro_drivers.get(net)
            values[net] = self.source_value("macro:" + owner if owner else "free:" + net)
        self.values = values
        for name in self.order():
            master, connections = self.netlist.instances[name]
            cell = self.cells[master]
            inputs = {pin: values[connections[pin]] for pin in cell["inputs"] if pin in connections}
            for pin, function in cell["outputs"].items():
                if pin in connections:
                    values[connections[pin]] = self.evaluate(master, pin, inputs)
        return values

    def evaluate(self, master, pin, inputs):
        code = self.compiled(master, pin)
        return eval(code, {"ONE": self.mask}, {"v": inputs}) & self.mask

    def compiled(self, master, pin):
        key = (master, pin)
        if not hasattr(self, "_codes"):
            self._codes = {}
        if key not in self._codes:
            self._codes[key] = compile_function(self.cells[master]["outputs"][pin])
        return self._codes[key]

    def order(self):
        if hasattr(self, "_order"):
            return self._order
        pending = {}
        users = defaultdict(list)
        for name in self.gates:
            master, connections = self.netlist.instances[name]
            count = 0
            for pin in self.cells[master]["inputs"]:
                net = connections.get(pin)
                if net in self.drivers and self.drivers[net][0] in self.gate_set():
                    count += 1
                    users[self.drivers[net][0]].append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            stuck = set(name for name, count in pending.items() if count > 0)
            # follow drivers inside the stuck set until a gate repeats
            name = next(iter(stuck))
            path = []
            while name not in path:
                path.append(name)
                master, connections = self.netlist.instances[name]
                following = None
                for pin in self.cells[master]["inputs"]:
                    driver = self.drivers.get(connections.get(pin))
                    if driver and driver[0] in stuck:
                        following = driver[0]
                        break
                name = following
            for gate in path[path.index(name):]:
                master, connections = self.netlist.instances[gate]
                print("  loop: %s %s %s" % (gate, master, connections))
            raise ValueError("combinational loop in the netlist (%d gates unordered)" % (len(self.gates) - len(order)))
        self._order = order
        return order

    def gate_set(self):
        if not hasattr(self, "_gate_set"):
            self._gate_set = set(self.gates)
        return self._gate_set

    def next_state(self, name):
        """The register's next true value (Q) with scan off, from its data pins."""
        master, connections = self.netlist.instances[name]
        cell = self.cells[master]
        inputs = {pin: self.values[connections[pin]] for pin in cell["inputs"] if pin in connections}
        code = compile_function(cell["ff"]["next"])
        state = eval(code, {"ONE": self.mask}, {"v": inputs}) & self.mask
        return (~state & self.mask) if inverted(master) else state


def inverted(master):
    """Flops whose state variable holds the complement of the stored bit (QN cells)."""
    return "QN" in master or master.startswith("SDF")


# Sets of random values on which a changed register must keep its function behind the
# cuts to keep its routed cone
CUT_SEEDS = 6


# Exact comparison of two nets with a small support

SUPPORT_LIMIT = 16


class Cones:
    """Supports and exhaustive values of nets, over the registers, ports and macro pins
    that feed them."""

    def __init__(self, model):
        self.model = model
        self.supports = {}

    def source(self, net):
        """The source key of a net that no gate drives, or None."""
        model = self.model
        if model.netlist.ports.get(net) == "input":
            return "port:" + net
        if net in model.macro_drivers:
            return "macro:" + model.macro_drivers[net]
        driver = model.drivers.get(net)
        if driver is None:
            return "free:" + net
        master = model.netlist.instances[driver[0]][0]
        cell = model.cells[master]
        if cell["ff"]:
            return "reg:" + register_key(driver[0])
        if cell["latch"] or cell["clock_gate"]:
            return "out:" + driver[0]
        return None

    def support(self, net):
        """Source keys of the net's cone, or None past the limit."""
        if net in self.supports:
            return self.supports[net]
        key = self.source(net)
        if key is not None:
            result = frozenset([key])
        else:
            self.supports[net] = None
            name, pin = self.model.drivers[net]
            master, connections = self.model.netlist.instances[name]
            result = set()
            for input_pin in self.model.cells[master]["inputs"]:
                if input_pin not in connections:
                    continue
                part = self.support(connections[input_pin])
                if part is None:
                    result = None
                    break
                result |= part
                if len(result) > SUPPORT_LIMIT:
                    result = None
                    break
            result = frozenset(result) if result is not None else None
        self.supports[net] = result
        return result

    def evaluate(self, net, vectors, mask, memo):
        if net in memo:
            return memo[net]
        model = self.model
        key = self.source(net)
        if key is not None:
            if key.startswith("reg:"):
                name, pin = model.drivers[net]
                master = model.netlist.instances[name][0]
                cell = model.cells[master]
                state = vectors[key]
                value = (~state & mask) if inverted(master) else state
                if cell["outputs"][pin] != cell["ff"]["state"]:
                    value = ~value & mask
            else:
                value = vectors[key]
            memo[net] = value
            return value
        name, pin = model.drivers[net]
        master, connections = model.netlist.instances[name]
        inputs = {input_pin: self.evaluate(connections[input_pin], vectors, mask, memo)
                  for input_pin in model.cells[master]["inputs"] if input_pin in connections}
        value = model.evaluate(master, pin, inputs)
        memo[net] = value
        return value


def exhaustive_vectors(keys):
    """Vectors that enumerate every assignment of the keys."""
    count = len(keys)
    size = 1 << count
    mask = (1 << size) - 1
    vectors = {}
    for index, key in enumerate(sorted(keys)):
        period = 1 << index
        pattern = 0
        block = ((1 << period) - 1) << period
        step = period * 2
        for start in range(0, size, step):
            pattern |= block << start
        vectors[key] = pattern & mask
    return vectors, mask


def same_function(new_cones, new_net, old_cones, old_net):
    support = new_cones.support(new_net)
    if support is None or support != old_cones.support(old_net):
        return False
    vectors, mask = exhaustive_vectors(support)
    old_mask = old_cones.model.mask
    new_mask = new_cones.model.mask
    old_cones.model.mask = mask
    new_cones.model.mask = mask
    try:
        return (new_cones.evaluate(new_net, vectors, mask, {}) ==
                old_cones.evaluate(old_net, vectors, mask, {}))
    finally:
        old_cones.model.mask = old_mask
        new_cones.model.mask = new_mask


# Patch

class Patch:
    """Copies of the new netlist's gates into the routed netlist. A copy stops at register
    outputs, ports and macro outputs, which both netlists name alike, so it computes the
    new netlist's function exactly."""

    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.instances = {}
        self.new_nets = []
        self.disconnect = []
        self.connect = []
        self.flops = []
        self.anchors = []
        self.copied = {}
        self.count = 0
        self.pending_registers = []
        self.reuse = None
        self.reused = 0
        self.old_keys = {register_key(name): name for name in old.registers}
        self.port_nets = self.buffered_ports()

    def buffered_ports(self):
        """Each input port's net, or the net of its port buffer where it has one."""
        nets = {}
        for port, direction in self.old.netlist.ports.items():
            if direction != "input":
                continue
            net = self.old.resolve(port)
            loads = self.old.loads.get(net, [])
            nets[port] = net
            if len(loads) == 1:
                name, pin = loads[0]
                master, connections = self.old.netlist.instances[name]
                cell = self.old.cells.get(master)
                if cell and re.match(r"BUF", master) and len(cell["outputs"]) == 1:
                    nets[port] = connections[list(cell["outputs"])[0]]
        return nets

    def fresh(self, prefix):
        self.count += 1
        return "eco_%s_%d" % (prefix, self.count)

    def is_register(self, name):
        return self.new.cells[self.new.netlist.instances[name][0]]["ff"] is not None

    def net_for(self, net):
        """The routed net that carries this net of the new netlist, or a copy of its driver."""
        if net in self.copied:
            return self.copied[net]
        if self.new.netlist.ports.get(net) == "input":
            return self.port_nets[net]
        driver = self.new.drivers.get(net)
        if driver is None:
            owner = self.new.macro_drivers.get(net)
            if owner is None:
                raise ValueError("new net %s has no driver" % net)
            name, pin = owner.split("/", 1)
            routed = self.old.netlist.instances[name][1].get(pin)
            if routed is None:
                raise ValueError("macro pin %s is not connected in the routed netlist" % owner)
            self.copied[net] = routed
            return routed
        name, pin = driver
        if not self.is_register(name) and self.reuse is not None:
            routed = self.reuse(net)
            if routed is not None:
                self.copied[net] = routed
                self.reused += 1
                return routed
        if self.is_register(name):
            key = register_key(name)
            if key in self.old_keys:
                old_name = self.old_keys[key]
                master, connections = self.old.netlist.instances[old_name]
                routed = connections.get(pin)
                if routed is None:
                    raise ValueError("register %s has no %s net in the routed netlist" % (old_name, pin))
                self.copied[net] = routed
                return routed
            if name in self.instances:
                return self.instances[name][1][pin]
            return self.new_register(name, pin, net)
        return self.copy_gate(name, net)

    def copy_gate(self, name, net):
        master, connections = self.new.netlist.instances[name]
        cell = self.new.cells[master]
        instance = "eco_" + name.replace(".", "_").replace("$", "_").strip("_")
        pins = {}
        for pin, pin_net in connections.items():
            if pin in cell["outputs"]:
                output = self.fresh("net")
                self.new_nets.append(output)
                self.copied[pin_net] = output
                pins[pin] = output
        for pin, pin_net in connections.items():
            if pin not in cell["outputs"]:
                pins[pin] = self.net_for(pin_net)
        self.instances[instance] = (master, pins)
        return self.copied[net]

    def new_register(self, name, pin, net):
        output = self.fresh("net")
        self.new_nets.append(output)
        self.copied[net] = output
        master, connections = self.new.netlist.instances[name]
        self.instances[name] = (master, {pin: output})
        self.pending_registers.append(name)
        return output

    def finish_registers(self):
        """Data of each new register; its clock is that of the routed registers on the
        same clock net of the new netlist, which the layout script chooses among."""
        while self.pending_registers:
            name = self.pending_registers.pop()
            master, connections = self.new.netlist.instances[name]
            self.instances[name][1]["D"] = self.net_for(connections["D"])
            clock = connections["CLK"]
            siblings = []
            for other in self.new.registers:
                if other != name and self.new.netlist.instances[other][1].get("CLK") == clock:
                    old_name = self.old_keys.get(register_key(other))
                    if old_name:
                        siblings.append(old_name)
            if not siblings:
                raise ValueError("new register %s has no routed register on its clock net %s" % (name, clock))
            self.flops.append({"name": name, "siblings": sorted(siblings)})

    def move_loads(self, routed_net, new_net):
        """Every load of a routed net takes a new net in its place."""
        for name, pin in self.old.loads.get(routed_net, []):
            self.disconnect.append([name, pin])
            self.connect.append([name, pin, new_net])

    def replace_input(self, name, pin, new_net):
        """A routed cell's input takes a copied cone in place of its old net."""
        self.disconnect.append([name, pin])
        self.connect.append([name, pin, self.net_for(new_net)])


def clock_gate_of(model, name):
    """The clock gate whose output reaches the register's clock pin through the tree."""
    net = model.netlist.instances[name][1].get("CLK")
    for _ in range(64):
        driver = model.drivers.get(net)
        if driver is None:
            return None
        master, connections = model.netlist.instances[driver[0]]
        cell = model.cells[master]
        if cell["clock_gate"]:
            return driver[0]
        if len(cell["inputs"]) != 1:
            return None
        net = connections.get(cell["inputs"][0])
    return None


def gate_pairs(old_model, new_model):
    """Clock gates of the new netlist and of the routed one that clock the same registers."""
    old_keys = {register_key(name): name for name in old_model.registers}
    pairs = {}
    for name in new_model.registers:
        gate = clock_gate_of(new_model, name)
        if gate is None or gate in pairs:
            continue
        old_name = old_keys.get(register_key(name))
        if old_name is None:
            continue
        old_gate = clock_gate_of(old_model, old_name)
        if old_gate is not None:
            pairs[gate] = old_gate
    return pairs


def reaches(model, sources):
    """Nets of the model that depend on the given nets through combinational gates."""
    reached = set(sources)
    stack = list(sources)
    while stack:
        net = stack.pop()
        for name, pin in model.loads.get(net, []):
            master, connections = model.netlist.instances[name]
            cell = model.cells.get(master)
            if cell is None or cell["ff"] or cell["latch"] or cell["clock_gate"]:
                continue
            for out_pin in cell["outputs"]:
                out = connections.get(out_pin)
                if out is not None and out not in reached:
                    reached.add(out)
                    stack.append(out)
    return reached


def build_patch(old_model, new_model, settings, arguments):
    old_keys = {register_key(name): name for name in old_model.registers}
    new_keys = {register_key(name): name for name in new_model.registers}
    added = sorted(key for key in new_keys if key not in old_keys)
    dropped = sorted(key for key in old_keys if key not in new_keys)
    if dropped:
        raise SystemExit("registers of the routed netlist missing from the new one: %s" % dropped[:10])

    # The change reaches the routed logic through the new registers only, so a register
    # or clock gate whose cone holds one of them is changed.
    new_outputs = []
    for key in added:
        for pin, net in new_model.netlist.instances[new_keys[key]][1].items():
            if pin in new_model.cells[new_model.netlist.instances[new_keys[key]][0]]["outputs"]:
                new_outputs.append(net)
    reached = reaches(new_model, new_outputs)
    changed = sorted(key for key in new_keys if key in old_keys
                     and new_model.netlist.instances[new_keys[key]][1]["D"] in reached)
    pairs = gate_pairs(old_model, new_model)
    changed_gates = sorted(gate for gate in pairs if new_model.netlist.instances[gate][1]["ENA"] in reached)
    print("registers: %d new, %d changed; clock gates with a changed enable: %d" % (
        len(added), len(changed), len(changed_gates)))
    sys.stdout.flush()

    # A routed net whose function a new net has serves in place of a copy, where that is
    # proven over every value of its small support. Nets with equal random values are the
    # candidates. Equal random values alone were tried for the larger supports and proved
    # wrong on later values, since conditions such as a frame start at one slice come true
    # on too few of them.
    old_values = dict(old_model.simulate("eco"))
    new_values = dict(new_model.simulate("eco"))
    by_value = defaultdict(list)
    for net, value in old_values.items():
        if net not in ("1'b0", "1'b1") and value not in (0, old_model.mask):
            by_value[value].append(net)
    old_cones = Cones(old_model)
    new_cones = Cones(new_model)

    patch = Patch(old_model, new_model)

    def reuse(net):
        if new_cones.support(net) is None:
            return None
        for candidate in by_value.get(new_values.get(net), []):
            if same_function(new_cones, net, old_cones, candidate):
                return candidate
        return None

    patch.reuse = reuse
    for key in added:
        name = new_keys[key]
        if name not in patch.instances:
            patch.new_register(name, "QN", new_model.netlist.instances[name][1]["QN"])

    # Cuts: routed nets that the settings name, whose loads take the cone of a net of the
    # new netlist. The routed logic behind them stays, and no copy may take a net behind
    # them as an input, since it changes with them.
    # A cut either takes a new net's cone ("new") or one gate ("gate") whose inputs are
    # routed nets ("routed:NET") and new nets ("new:NET"), which widens or narrows a
    # routed flag by a term of the new netlist that synthesis kept as a net of its own.
    cuts = settings.get("cuts", [])
    for cut in cuts:
        nets = [(cut["routed"], old_model)]
        if "gate" in cut:
            if cut["gate"]["master"] not in old_model.cells:
                raise SystemExit("cut gate %s is not in the libraries" % cut["gate"]["master"])
            for pin, source in cut["gate"]["pins"].items():
                side, net = source.split(":", 1)
                if side not in ("routed", "new"):
                    raise SystemExit("cut gate input %s names neither a routed nor a new net" % source)
                nets.append((net, old_model if side == "routed" else new_model))
        else:
            nets.append((cut["new"], new_model))
        for net, netlist in nets:
            if net not in netlist.drivers:
                raise SystemExit("cut net %s has no driver" % net)
    behind = reaches(old_model, [cut["routed"] for cut in cuts])
    for value in list(by_value):
        kept = [net for net in by_value[value] if net not in behind]
        if kept:
            by_value[value] = kept
        else:
            del by_value[value]
    for cut in cuts:
        if "gate" in cut:
            pins = {}
            for pin, source in cut["gate"]["pins"].items():
                side, net = source.split(":", 1)
                pins[pin] = net if side == "routed" else patch.net_for(net)
            output = patch.fresh("net")
            patch.new_nets.append(output)
            pins[cut["gate"]["output"]] = output
            gate = patch.fresh("cut")
            patch.instances[gate] = (cut["gate"]["master"], pins)
            # The gate stands where the routed net's driver stood, if the sweep removes it.
            patch.anchors.append([gate, old_model.drivers[cut["routed"]][0]])
        else:
            output = patch.net_for(cut["new"])
        patch.move_loads(cut["routed"], output)
    patch.finish_registers()

    # A changed register or clock gate whose next state the routed logic gives after the
    # cuts, on several sets of random values, keeps its routed cone; the others get their
    # cones copied.
    wrong_registers = set(changed)
    wrong_gates = set(changed_gates)
    if cuts:
        patched = apply_in_memory(old_model, patch)
        patched_model = Model(patched, old_model.cells, old_model.bits, old_model.constants,
                              old_model.macro_outputs)
        wrong_registers = set()
        wrong_gates = set()
        for index in range(CUT_SEEDS):
            seed = "cut %d" % index
            patched_values = patched_model.simulate(seed)
            cut_values = new_model.simulate(seed)
            for key in changed:
                if patched_model.next_state(old_keys[key]) != new_model.next_state(new_keys[key]):
                    wrong_registers.add(key)
            for gate in changed_gates:
                enable = patched.instances[pairs[gate]][1].get("ENA")
                if patched_values.get(enable) != cut_values[new_model.netlist.instances[gate][1]["ENA"]]:
                    wrong_gates.add(gate)
        print("after the cuts, changed registers on the routed logic: %d of %d; clock gates %d of %d" % (
            len(changed) - len(wrong_registers), len(changed), len(changed_gates) - len(wrong_gates),
            len(changed_gates)))
    for key in changed:
        if key in wrong_registers:
            patch.replace_input(old_keys[key], "D", new_model.netlist.instances[new_keys[key]][1]["D"])
    for gate in changed_gates:
        if gate in wrong_gates:
            patch.replace_input(pairs[gate], "ENA", new_model.netlist.instances[gate][1]["ENA"])
    patch.finish_registers()

    # Every register's next state and every clock gate's enable as in the new netlist,
    # on a set of random values that the patch was not built on
    patched = apply_in_memory(old_model, patch)
    patched_model = Model(patched, old_model.cells, old_model.bits, old_model.constants,
                          old_model.macro_outputs)
    seed = "check"
    patched_values = patched_model.simulate(seed)
    check_values = new_model.simulate(seed)
    wrong = []
    for key, name in new_keys.items():
        routed_name = name if name in patch.instances else old_keys[key]
        if patched_model.next_state(routed_name) != new_model.next_state(name):
            wrong.append(key)
    for gate, old_gate in pairs.items():
        enable = patched.instances[old_gate][1].get("ENA")
        if patched_values.get(enable) != check_values[new_model.netlist.instances[gate][1]["ENA"]]:
            wrong.append(gate)
    print("patch: %d cells; on random values '%s', %d registers or clock gates differ" % (
        len(patch.instances), seed, len(wrong)))
    if wrong:
        raise SystemExit("the patched netlist differs from the new one: %s" % wrong[:10])

    baseline = apply_in_memory(old_model, Copy.empty_patch())
    already_dead = set(sweep(baseline, old_model))
    removed = [name for name in sweep(patched, old_model) if name not in already_dead]
    gone = set(removed)
    patch.disconnect = [item for item in patch.disconnect if item[0] not in gone]
    patch.connect = [item for item in patch.connect if item[0] not in gone]

    patch_json = {
        "instances": [{"name": name, "master": master, "pins": pins}
                      for name, (master, pins) in sorted(patch.instances.items())],
        "new_nets": sorted(set(patch.new_nets)),
        "disconnect": patch.disconnect,
        "connect": patch.connect,
        "remove": removed,
        "flops": patch.flops,
        "anchors": [anchor for anchor in patch.anchors if anchor[1] in gone],
        "registers": {"added": added, "changed": changed},
        "clock_gates": [pairs[gate] for gate in changed_gates],
    }
    masters = defaultdict(int)
    for master, pins in patch.instances.values():
        masters[master] += 1
    by_module = defaultdict(int)
    for key in changed:
        by_module[key.split(".")[0]] += 1
    with open(arguments.report, "w") as handle:
        handle.write("cells added %d (registers %d)\n" % (len(patch.instances), len(patch.flops)))
        handle.write("cells removed %d\n" % len(removed))
        handle.write("registers added %d, changed %d (%s)\n" % (len(added), len(changed), ", ".join(
            "%s %d" % item for item in sorted(by_module.items()))))
        handle.write("clock gate enables changed %d\n" % len(changed_gates))
        handle.write("new nets %d\n" % len(set(patch.new_nets)))
        handle.write("routed nets reused, proven equal over their support of at most %d: %d\n" % (
            SUPPORT_LIMIT, patch.reused))
        handle.write("routed pins given a new net %d\n" % len(patch.connect))
        if already_dead:
            handle.write("gates without loads before the patch, kept %d\n" % len(already_dead))
        for master in sorted(masters):
            handle.write("  added %s %d\n" % (master, masters[master]))
    print(open(arguments.report).read())
    return patch_json


def key_to_name(model, key):
    for name in model.registers:
        if register_key(name) == key:
            return name
    return None


class Copy:
    @staticmethod
    def empty_patch():
        empty = Copy()
        empty.disconnect = []
        empty.connect = []
        empty.instances = {}
        return empty


def apply_in_memory(old_model, patch):
    netlist = Copy()
    netlist.ports = old_model.netlist.ports
    netlist.aliases = old_model.netlist.aliases
    netlist.instances = {name: (master, dict(connections))
                         for name, (master, connections) in old_model.netlist.instances.items()}
    for name, pin in patch.disconnect:
        netlist.instances[name][1].pop(pin, None)
    for name, pin, net in patch.connect:
        netlist.instances[name][1][pin] = net
    for name, (master, pins) in patch.instances.items():
        netlist.instances[name] = (master, dict(pins))
    return netlist


def sweep(netlist, old_model):
    """Gates of the routed netlist that drive nothing once the patch is in, repeatedly."""
    loads = defaultdict(int)
    for name, (master, connections) in netlist.instances.items():
        cell = old_model.cells.get(master)
        for pin, net in connections.items():
            if cell is None or pin not in cell["outputs"]:
                loads[net] += 1
    for port, direction in netlist.ports.items():
        if direction == "output":
            loads[port] += 1
    for alias, net in netlist.aliases.items():
        loads[net] += 1
    removed = []
    changed = True
    while changed:
        changed = False
        for name, (master, connections) in list(netlist.instances.items()):
            if name.startswith("eco_") or name in removed:
                continue
            cell = old_model.cells.get(master)
            if cell is None or cell["ff"] or cell["latch"] or cell["clock_gate"] or not cell["outputs"]:
                continue
            outputs = [net for pin, net in connections.items() if pin in cell["outputs"]]
            if any(loads[net] > 0 for net in outputs):
                continue
            removed.append(name)
            changed = True
            for pin, net in connections.items():
                if pin not in cell["outputs"]:
                    loads[net] -= 1
            del netlist.instances[name]
    return sorted(removed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF views of the macros")
    parser.add_argument("--settings", required=True, help="ports held constant in the function compared (JSON)")
    parser.add_argument("--bits", type=int, default=32768)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen-toml", help="the sign-off [frozen] table to write")
    parser.add_argument("--frozen-start", help="the start database that the table names")
    parser.add_argument("--frozen-keep", nargs="*", default=[])
    arguments = parser.parse_args()

    settings = json.load(open(arguments.settings))
    cells = read_liberty(arguments.liberty)
    routed = Netlist(arguments.routed)
    new = Netlist(arguments.new)
    constants = {"port:" + name: value for name, value in settings["constants"].items()}
    macro_outputs = read_macro_outputs(arguments.macro_lef)
    old_model = Model(routed, cells, arguments.bits, constants, macro_outputs)
    new_model = Model(new, cells, arguments.bits, constants, macro_outputs)
    print("routed: %d instances, %d registers; new: %d instances, %d registers" % (
        len(routed.instances), len(old_model.registers), len(new.instances), len(new_model.registers)))
    sys.stdout.flush()

    patch = build_patch(old_model, new_model, settings, arguments)
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    write_tcl(patch, arguments.out.rsplit(".", 1)[0] + ".tcl")
    if arguments.frozen_toml:
        write_frozen(patch, arguments)


def write_frozen(patch, arguments):
    """The sign-off [frozen] table of the ECO: the cells that the patch removes and the
    flops that it adds are named under except."""
    # A register's name stands with its brackets escaped in the layout, as in its netlist,
    # and is listed both ways.
    names = sorted(patch["remove"])
    for flop in sorted(flop["name"] for flop in patch["flops"]):
        names.append(flop)
        escaped = flop.replace("[", "\\[").replace("]", "\\]")
        if escaped != flop:
            names.append(escaped)
    with open(arguments.frozen_toml, "w") as handle:
        handle.write("# Generated by flow/eco/netlist_patch.py from the ECO's netlist patch\n")
        handle.write("[frozen]\n")
        handle.write("start = %s\n" % json.dumps(arguments.frozen_start))
        handle.write("keep = %s\n" % json.dumps(arguments.frozen_keep))
        handle.write("except = [\n")
        for name in names:
            handle.write("  %s,\n" % json.dumps(name))
        handle.write("]\n")
        handle.write("reason = %s\n" % json.dumps(
            "the ECO removes the %d gates that its patch leaves without loads and adds %d flops, "
            "which join the clock nets of the flops beside them" % (len(patch["remove"]), len(patch["flops"]))))


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ValueError("name %r can't be written as a Tcl word" % text)
    return "{%s}" % text


def write_tcl(patch, path):
    """The patch as Tcl lists, for the layout script."""
    with open(path, "w") as handle:
        handle.write("# Generated by flow/eco/netlist_patch.py\n")
        handle.write("set patch_nets [list %s]\n" % " ".join(tcl_word(net) for net in patch["new_nets"]))
        handle.write("set patch_disconnect [list %s]\n" % " ".join(
            "[list %s %s]" % (tcl_word(name), tcl_word(pin)) for name, pin in patch["disconnect"]))
        handle.write("set patch_connect [list %s]\n" % " ".join(
            "[list %s %s %s]" % (tcl_word(name), tcl_word(pin), tcl_word(net)) for name, pin, net in patch["connect"]))
        handle.write("set patch_remove [list %s]\n" % " ".join(tcl_word(name) for name in patch["remove"]))
        handle.write("set patch_instances [list \\\n")
        for instance in patch["instances"]:
            pins = " ".join("%s %s" % (tcl_word(pin), tcl_word(net)) for pin, net in sorted(instance["pins"].items()))
            handle.write("  [list %s %s [list %s]] \\\n" % (tcl_word(instance["name"]), tcl_word(instance["master"]), pins))
        handle.write("]\n")
        handle.write("set patch_flops [list \\\n")
        for flop in patch["flops"]:
            handle.write("  [list %s [list %s]] \\\n" % (tcl_word(flop["name"]), " ".join(tcl_word(name) for name in flop["siblings"])))
        handle.write("]\n")
        handle.write("set patch_anchors [list %s]\n" % " ".join(
            "[list %s %s]" % (tcl_word(gate), tcl_word(old)) for gate, old in patch["anchors"]))


if __name__ == "__main__":
    main()
