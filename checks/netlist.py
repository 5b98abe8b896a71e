"""Reads the structural Verilog that the layout flow writes: ports, instances and their pin nets, bit by bit."""

import re

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\{|\}|\(|\)|,|:|\.|;|=)")


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"cannot read the netlist near {text[position:position + 60]!r}")
            return found
        word = match.group(1)
        found.append(word[1:] if word.startswith("\\") else word)
        position = match.end()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = tokens_of(handle.read())
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            module = Module(words[position + 1])
            position = words.index(";", position) + 1
            while words[position] != "endmodule":
                statement_end = position
                depth = 0
                while words[statement_end] != ";" or depth:
                    depth += {"(": 1, ")": -1}.get(words[statement_end], 0)
                    statement_end += 1
                statement = words[position:statement_end]
                position = statement_end + 1
                keyword = statement[0]
                if keyword in ("input", "output", "inout", "wire"):
                    msb = lsb = None
                    names = statement[1:]
                    if names and names[0] == "[":
                        msb, lsb = int(names[1]), int(names[3])
                        names = names[5:]
                    if keyword != "wire":
                        for name in names:
                            if name != ",":
                                module.ports[name] = (keyword, msb, lsb)
                                module.order.append(name)
                elif keyword == "assign":
                    raise ValueError(f"{module.name}: assign statements are not read")
                else:
                    module.instances.append(instance_of(statement))
            modules[module.name] = module
            position += 1
    return modules


def expression_bits(words):
    """A net, a bit of a bus or a concatenation, as a list of bit names, most significant first."""
    if words[0] == "{":
        bits = []
        depth = 0
        start = 1
        for index in range(1, len(words)):
            if words[index] == "{":
                depth += 1
            elif words[index] == "}" and depth:
                depth -= 1
            elif (words[index] == "," or words[index] == "}") and not depth:
                bits += expression_bits(words[start:index])
                start = index + 1
        return bits
    if len(words) == 4 and words[1] == "[":
        return [f"{words[0]}[{words[2]}]"]
    if len(words) == 1:
        return [words[0]]
    raise ValueError(f"cannot read the expression {' '.join(words)}")


def instance_of(statement):
    cell, name = statement[0], statement[1]
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            end = position + 3
            while statement[end] != ")" or depth:
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                end += 1
            words = statement[position + 3:end]
            pins[pin] = expression_bits(words) if words else []
            position = end + 1
        else:
            position += 1
    return cell, name, pins
