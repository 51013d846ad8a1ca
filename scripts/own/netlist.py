import os
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            if not PLAIN_NAME.match(value):
                value = "\\" + value
            kind = "name"
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


def constant_bits(text, path, line):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)$", text)
    if not match:
        return [("const", "1" if int(text) else "0")] if text.isdigit() and int(text) < 2 else None
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if any(digit in "xz" for digit in digits):
        if base != 2:
            raise NetlistError(f"{path}:{line}: unknown bits in a non-binary constant {text}")
        bits = list(digits.rjust(width, digits[0] if digits[0] in "xz" else "0"))
    else:
        bits = list(format(int(digits, base), "b").rjust(width, "0"))
    return [("const", bit) for bit in bits[-width:]]


class Instance:
    def __init__(self, master, name, pins, line):
        self.master = master
        self.name = name
        self.pins = pins  # pin name: list of bits, most significant first
        self.line = line


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.ports = {}     # name: (direction, msb, lsb or None)
        self.wires = {}     # name: (msb, lsb)
        self.instances = []
        self.assigns = []   # (target bit, source bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        return [name] if msb is None else vector_bits(name, msb, lsb)


def vector_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            raise NetlistError(f"{self.path}:{token[2]}: expected a name, found '{token[1]}'")
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise NetlistError(f"{self.path}:{token[2]}: expected an index, found '{token[1]}'")
        return int(token[1])

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            keyword = self.take()
            if keyword[1] != "module":
                raise NetlistError(f"{self.path}:{keyword[2]}: expected 'module', found '{keyword[1]}'")
            module = self.module()
            if module.name in found:
                raise NetlistError(f"{self.path}: module {module.name} is defined twice")
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name(), self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                break
            if token[1] in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif token[1] == "assign":
                self.assign(module)
            elif token[0] == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}:{token[2]}: cannot read '{token[1]}' in module {module.name}")
        for name in module.port_order:
            if name not in module.ports:
                raise NetlistError(f"{self.path}: port {name} of {module.name} has no direction")
        return module

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
        while True:
            name = self.name()
            if kind in ("input", "output", "inout"):
                module.ports[name] = (kind, msb, lsb)
            if msb is not None:
                module.wires[name] = (msb, lsb)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            bits = constant_bits(token[1], self.path, token[2])
            if bits is None:
                raise NetlistError(f"{self.path}:{token[2]}: cannot read constant {token[1]}")
            return bits
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return [("net", bit) for bit in vector_bits(name, high, low)]
            self.take("]")
            return [("net", f"{name}[{high}]")]
        if name in module.wires:
            msb, lsb = module.wires[name]
            return [("net", bit) for bit in vector_bits(name, msb, lsb)]
        return [("net", name)]

    def assign(self, module):
        line = self.take("assign")[2]
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.path}:{line}: assignment of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            if left[0] != "net":
                raise NetlistError(f"{self.path}:{line}: assignment to a constant")
            module.assigns.append((left[1], right))

    def instance(self, module):
        master, line = self.name(), self.peek()[2]
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{line}: parameters on {master} are not read")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}:{line}: {name} connects pins by order, which is not read")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins, line))


def read_verilog(path):
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} does not exist")
    with open(path) as stream:
        text = stream.read()
    return Parser(tokenize(text, path), path).modules()


def read_lef_pins(paths):
    """Signal pin directions of every macro in the LEF files: {master: {pin bit: direction}}."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"LEF {path} does not exist")
        master = pin = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                    masters[master][pin] = "inout"
                elif words[0] == "DIRECTION" and master and pin:
                    masters[master][pin] = words[1].lower()
                elif words[0] == "USE" and master and pin and words[1] in ("POWER", "GROUND"):
                    del masters[master][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return masters


class Design:
    """One module of a netlist with its drivers and loads, bit by bit."""

    def __init__(self, module, modules, lef_pins):
        self.module = module
        self.modules = modules
        self.lef_pins = lef_pins
        self.drivers = {}
        self.loads = {}
        for name, (direction, _, _) in module.ports.items():
            for bit in module.port_bits(name):
                if direction == "input":
                    self.drive(bit, ("port", bit))
                elif direction == "output":
                    self.loads.setdefault(bit, []).append(("port", bit))
        for target, source in module.assigns:
            self.drive(target, ("assign", source))
            if source[0] == "net":
                self.loads.setdefault(source[1], []).append(("assign", target))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance, pin, len(bits))
                for pin_bit, (kind, net) in zip(names, bits):
                    if kind != "net":
                        continue
                    direction = self.direction(instance.master, pin_bit)
                    if direction == "output":
                        self.drive(net, ("pin", instance, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append(("pin", instance, pin_bit))

    def drive(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"{self.module.path}: net {net} of {self.module.name} has two drivers")
        self.drivers[net] = driver

    def pin_bits(self, instance, pin, width):
        master = instance.master
        if master in self.modules and pin in self.modules[master].ports:
            names = self.modules[master].port_bits(pin)
        elif master in self.lef_pins:
            indexed = [int(match.group(1)) for name in self.lef_pins[master]
                       for match in [re.match(re.escape(pin) + r"\[(\d+)\]$", name)] if match]
            names = vector_bits(pin, max(indexed), min(indexed)) if indexed else [pin]
        else:
            raise NetlistError(f"{self.module.path}:{instance.line}: no view of {master} for {instance.name}")
        if len(names) != width:
            raise NetlistError(f"{self.module.path}:{instance.line}: {instance.name}.{pin} takes {len(names)} bits, given {width}")
        return names

    def direction(self, master, pin_bit):
        if master in self.modules:
            port = pin_bit.split("[")[0]
            if port not in self.modules[master].ports:
                raise NetlistError(f"{master} has no port {port}")
            return self.modules[master].ports[port][0]
        if pin_bit not in self.lef_pins.get(master, {}):
            raise NetlistError(f"{master} has no pin {pin_bit}")
        return self.lef_pins[master][pin_bit]

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise NetlistError(f"{self.module.path}:{instance.line}: {instance.name}.{pin} is not one bit")
        kind, value = bits[0]
        return value if kind == "net" else ("const", value)

    def net_of_bit(self, instance, pin_bit):
        pin = pin_bit.split("[")[0]
        bits = instance.pins.get(pin)
        if not bits:
            return None
        names = self.pin_bits(instance, pin, len(bits))
        kind, value = bits[names.index(pin_bit)]
        return value if kind == "net" else ("const", value)


def kit_lefs(flow_home):
    lef = os.path.join(flow_home, "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names += ["fakeram_32x46.lef", "fakeregfile_32x46.lef", "fakeram_256x64.lef"]
    return [os.path.join(lef, name) for name in names]


def slice_index(name):
    match = re.search(r"slice(\d+)\D*$", name)
    if not match:
        raise NetlistError(f"instance {name} has no index after 'slice'")
    return int(match.group(1))
