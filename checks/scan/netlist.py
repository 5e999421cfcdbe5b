import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<based>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"unparsed text {gap.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        yield kind, value
    if text[position:].strip():
        raise ValueError(f"unparsed text {text[position:].strip()[:40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise ValueError(f"expected module, found {self.peek()!r}")
            module = self.module()
            result[module.name] = module
        return result

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.direction[name] = word
                    if self.peek() != ",":
                        break
                    self.take()
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module))
        self.take("endmodule")
        return module

    def instance(self, module):
        instance = Instance(self.take(), None)
        if self.peek() == "#":
            raise ValueError(f"parameters on {instance.master} are not expected in a gate netlist")
        instance.name = self.take()
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        return instance

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take()
            self.take("}")
            return bits
        kind, value = self.items[self.index]
        self.index += 1
        if kind == "based":
            width, digits = value.split("'")
            digits = digits.lstrip("sS")[1:]
            if digits.lower() not in ("0", "1") or (width and int(width) != 1):
                raise ValueError(f"constant {value} is not a single bit")
            return [f"const:{digits}"]
        if self.peek() == "[":
            self.take()
            index = int(self.take())
            self.take("]")
            return [f"{value}[{index}]"]
        return module.bits(value)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def cell_directions(paths):
    """Output pin names of every cell model, from its own port declarations."""
    outputs = {}
    current = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    current = found.group(1)
                    outputs.setdefault(current, set())
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*;", line)
                if found and current:
                    outputs[current].update(name.strip() for name in found.group(1).split(","))
                if re.match(r"\s*endmodule", line):
                    current = None
    return outputs
