"""Fan-in cones of a list of registers in a flat netlist, written for the functional ECO."""

import argparse
import glob
import os
import re
import sys

# A register's data input, which is where its cone starts
DATA_PIN = "D"


def fail(message):
    sys.exit(f"eco_cones: {message}")


# Cell views from LEF: pin directions, and what kind of leaf a cell is.
# Blocks are macros, a cell with a clock pin holds state, and tie cells are constants.
def read_lefs(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = {"kind": "logic", "pins": {}}
                    cells[words[1]] = cell
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    if words[1] == "BLOCK":
                        cell["kind"] = "macro"
                    elif "TIEHIGH" in words:
                        cell["kind"] = "tie1"
                    elif "TIELOW" in words:
                        cell["kind"] = "tie0"
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    cell["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    cell["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    cell["pins"][pin]["use"] = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for cell in cells.values():
        if cell["kind"] == "logic" and any(p["use"] == "CLOCK" for p in cell["pins"].values()):
            cell["kind"] = "state"
    return cells


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    paths = sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += sorted(glob.glob(os.path.join(platform, "lef/fake*.lef")))
    if not paths:
        fail(f"no LEF files under {platform}/lef; give them with --lef")
    return paths


# Verilog tokens: escaped names lose their backslash and closing space
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", literal)
    if not match:
        return [literal]
    width_text, base, digits = match.groups()
    digits = digits.replace("_", "")
    if re.search(r"[xXzZ]", digits):
        fail(f"the constant {literal} holds x or z")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
    width = int(width_text) if width_text else 32
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    """One flat module: ports, cell instances by pin, and nets joined by assign."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.alias = {}
        with open(path) as file:
            self.tokens = tokenize(file.read(), path)
        self.position = 0
        self.parse()

    # Token stream
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            fail(f"{self.path}: expected {expected or 'more'}, found {token[1]!r} (token {self.position})")
        self.position += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        while self.peek()[1] != "module":
            self.take()
        self.take("module")
        self.module = self.take()
        self.skip_statement()
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif self.peek()[0] == "name":
                self.instance()
            else:
                fail(f"{self.path}: unexpected {word!r} in module {self.module}")

    def declaration(self):
        direction = self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()
            if bits:
                self.ranges[name] = bits
            if direction == "input":
                self.inputs.update(self.bit_names(name))
            elif direction == "output":
                self.outputs.update(self.bit_names(name))
            if self.take() == ";":
                break

    def bit_names(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # An expression as a list of bit nets, most significant first
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] != "[":
            return self.bit_names(name)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.join(target, source)

    def instance(self):
        master = self.take()
        name = self.take()
        if master not in self.cells:
            fail(f"{self.path}: {name} is a {master}, which no LEF holds")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
            cell_pins = self.cells[master]["pins"]
            if pin in cell_pins:
                if len(bits) > 1:
                    fail(f"{self.path}: {len(bits)} bits on the scalar pin {name}/{pin}")
                pins[pin] = bits[0] if bits else None
            else:
                for offset, bit in enumerate(bits):
                    bit_pin = f"{pin}[{len(bits) - 1 - offset}]"
                    if bit_pin not in cell_pins:
                        fail(f"{self.path}: {master} has no pin {bit_pin} ({name})")
                    pins[bit_pin] = bit
        self.take(")")
        self.take(";")
        if name in self.instances:
            fail(f"{self.path}: two instances named {name}")
        self.instances[name] = (master, pins)

    # Nets joined by assign statements share one representative
    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            keep, drop = sorted((first, second), key=lambda net: (not net.startswith("1'b"), net not in self.inputs, net))
            self.alias[drop] = keep


class Cones:
    """Walks back from each register's data pin to registers, ports, macros and constants."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = netlist.cells
        self.drivers = {}
        for name, (master, pins) in sorted(netlist.instances.items()):
            for pin, net in sorted(pins.items()):
                if net is None or self.cells[master]["pins"][pin]["direction"] != "OUTPUT":
                    continue
                net = netlist.find(net)
                if net in self.drivers:
                    fail(f"{net} has two drivers, {self.drivers[net][0]} and {name}")
                self.drivers[net] = (name, pin)
        self.gates = []
        self.gate_set = set()
        self.leaves = {}
        self.roots = []

    def leaf_of(self, net):
        if net.startswith("1'b"):
            return ("constant", net[-1])
        if net in self.netlist.inputs:
            return ("port", net)
        if net not in self.drivers:
            fail(f"the net {net} has no driver")
        name, pin = self.drivers[net]
        master = self.netlist.instances[name][0]
        kind = self.cells[master]["kind"]
        if kind == "state":
            return ("register", name, pin)
        if kind == "macro":
            return ("macro", name, pin)
        if kind in ("tie0", "tie1"):
            return ("constant", kind[-1])
        return None

    def add_register(self, name):
        if name not in self.netlist.instances:
            fail(f"no register {name} in {self.netlist.path}")
        register_master, register_pins = self.netlist.instances[name]
        if self.cells[register_master]["kind"] != "state" or register_pins.get(DATA_PIN) is None:
            fail(f"{name} ({register_master}) is no register with a connected {DATA_PIN} pin")
        root = self.netlist.find(register_pins[DATA_PIN])
        count = self.add_cone(root)
        self.roots.append(("register", name, register_master, root, count))

    # An output port's cone starts at the net on the port
    def add_output(self, port):
        if port not in self.netlist.outputs:
            fail(f"no output port {port} in {self.netlist.path}")
        root = self.netlist.find(port)
        count = self.add_cone(root)
        self.roots.append(("output", port, None, root, count))

    # Gates in post-order, so that every gate follows the gates that feed it
    def add_cone(self, root):
        before = len(self.gates)
        on_path = set()
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            leaf = self.leaf_of(net)
            if leaf is not None:
                self.leaves[net] = leaf
                continue
            gate = self.drivers[net][0]
            if expanded:
                on_path.discard(gate)
                if gate not in self.gate_set:
                    self.gate_set.add(gate)
                    self.gates.append(gate)
                continue
            if gate in self.gate_set:
                continue
            if gate in on_path:
                fail(f"a combinational loop runs through {gate}")
            on_path.add(gate)
            stack.append((net, True))
            master, pins = self.netlist.instances[gate]
            inputs = []
            for pin, pin_net in sorted(pins.items()):
                if self.cells[master]["pins"][pin]["direction"] != "INPUT":
                    continue
                if pin_net is None:
                    fail(f"the input {gate}/{pin} is open")
                inputs.append(self.netlist.find(pin_net))
            for pin_net in reversed(inputs):
                stack.append((pin_net, False))
        for gate in self.gates[before:]:
            master, pins = self.netlist.instances[gate]
            for pin in self.cells[master]["pins"]:
                if self.cells[master]["pins"][pin]["direction"] == "INPUT" and pin not in pins:
                    fail(f"the input {gate}/{pin} is not connected")
        return len(self.gates) - before


# Names in the database: new cells and nets take the prefix eco_
def new_name(name):
    return "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/'-]+", text):
        return text
    if re.fullmatch(r"[^\s{}\\\"]+", text):
        return "{" + text + "}"
    return re.sub(r"([\s{}\[\]$\\\";])", r"\\\1", text)


def write_description(path, netlist_path, cones):
    netlist = cones.netlist
    internal = {}
    for gate in cones.gates:
        master, pins = netlist.instances[gate]
        for pin, net in pins.items():
            if net is None:
                continue
            net = netlist.find(net)
            if net not in cones.leaves and net not in internal:
                internal[net] = "eco_net_" + new_name(net)[4:]
    gate_names = {gate: new_name(gate) for gate in cones.gates}
    if len(set(gate_names.values())) != len(gate_names) or len(set(internal.values())) != len(internal):
        fail("two cone gates or nets map to one new name")
    if set(internal.values()) & set(cones.leaves):
        fail("a new net name equals a leaf net's name")

    def key(net):
        net = netlist.find(net)
        return internal.get(net, net)

    lines = [
        f"# Fan-in cones of {len(cones.roots)} registers and output ports, from {os.path.basename(netlist_path)}, "
        "written by flow/eco_cones.py.",
        "# register NAME MASTER ROOT: the net on the register's D pin",
        "# output PORT ROOT: the net on the output port",
        "# gate NAME MASTER {PIN NET ..}: a new cell; a NET that no leaf line names is a new net",
        "# leaf NET register|macro INSTANCE PIN, leaf NET port PORT, leaf NET constant 0|1",
    ]
    for kind, name, master, root, count in cones.roots:
        if kind == "register":
            lines.append(f"register {tcl_word(name)} {master} {tcl_word(key(root))}")
        else:
            lines.append(f"output {tcl_word(name)} {tcl_word(key(root))}")
    for gate in cones.gates:
        master, pins = netlist.instances[gate]
        words = []
        for pin, net in sorted(pins.items()):
            direction = netlist.cells[master]["pins"][pin]["direction"]
            if net is None:
                continue
            net = netlist.find(net)
            if direction == "OUTPUT" and net not in internal:
                continue
            words += [pin, key(net)]
        lines.append(f"gate {gate_names[gate]} {master} {{{' '.join(tcl_word(word) for word in words)}}}")
    for net, leaf in sorted(cones.leaves.items()):
        lines.append(f"leaf {tcl_word(net)} {leaf[0]} {' '.join(tcl_word(word) for word in leaf[1:])}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# Names of a committed list, one a line, with # comments
def read_names(path, what):
    with open(path) as file:
        names = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    if not names:
        fail(f"no {what}s in {path}")
    if len(set(names)) != len(names):
        fail(f"{path} names a {what} twice")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat structural Verilog of the new synthesis")
    parser.add_argument("--registers", required=True, help="register instances, one a line")
    parser.add_argument("--outputs", help="output ports whose driving logic changed, one a line")
    parser.add_argument("--out", required=True, help="description of the cones, as Tcl lists")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (repeated); the kit's by default")
    args = parser.parse_args()

    cells = read_lefs(args.lef or default_lefs())
    netlist = Netlist(args.netlist, cells)
    registers = read_names(args.registers, "register")
    outputs = read_names(args.outputs, "output port") if args.outputs else []

    cones = Cones(netlist)
    for name in registers:
        cones.add_register(name.lstrip("\\"))
    for port in outputs:
        cones.add_output(port)
    write_description(args.out, args.netlist, cones)

    kinds = {}
    for leaf in cones.leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    print(f"eco_cones: {len(registers)} registers, {len(outputs)} output ports, {len(cones.gates)} gates, "
          f"{len(cones.leaves)} leaves ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    for kind, name, master, root, count in cones.roots:
        print(f"eco_cones:   {kind} {name}: {count} gates not in an earlier cone")


if __name__ == "__main__":
    main()
