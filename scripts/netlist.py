# Structural Verilog netlists as the layout tool writes them
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+|[(){},;.=#]")
DECLARATIONS = ("input", "output", "inout", "wire")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def net_name(token, following):
    """Name of a net reference and the number of tokens it takes."""
    if token.startswith("\\"):
        return token[1:], 1
    if following and following.startswith("[") and ":" not in following:
        return token + following.replace(" ", ""), 2
    return token, 1


def parse(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise ValueError(f"{path}: expected '{value}', found '{tokens[position]}' at token {position}")
        position += 1

    def reference():
        nonlocal position
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        name, length = net_name(tokens[position], following)
        position += length
        return name

    def expression():
        nonlocal position
        if tokens[position] == ")":
            return []
        if tokens[position] == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.append(reference())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        return [reference()]

    while position < len(tokens):
        if tokens[position] != "module":
            raise ValueError(f"{path}: expected a module at token {position}, found '{tokens[position]}'")
        module = Module(net_name(tokens[position + 1], "")[0])
        position += 2
        while tokens[position] != ";":
            if tokens[position] not in "(),":
                module.port_order.append(net_name(tokens[position], "")[0])
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in DECLARATIONS:
                position += 1
                width = None
                if tokens[position].startswith("["):
                    high, low = tokens[position].strip("[] ").split(":")
                    width = (int(high), int(low))
                    position += 1
                while True:
                    name = net_name(tokens[position], "")[0]
                    position += 1
                    if word != "wire":
                        module.ports[name] = (word, width)
                    if tokens[position] == ";":
                        break
                    expect(",")
                position += 1
            elif word == "assign":
                position += 1
                left = reference()
                expect("=")
                right = reference()
                expect(";")
                module.assigns.append((left, right))
            else:
                instance = Instance(word, net_name(tokens[position + 1], "")[0])
                position += 2
                expect("(")
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    instance.pins[pin] = expression()
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append(instance)
        position += 1
        modules[module.name] = module
    return modules
