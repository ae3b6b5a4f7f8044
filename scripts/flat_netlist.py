"""Flat gate-level Verilog netlists"""

import re
from dataclasses import dataclass, field


class NetlistError(Exception):
    pass


_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+\s?)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(.)",
                    re.S)
_DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")


def plain_name(name):
    """A net or instance name as the layout tools hold it, without escapes: \\a.b[1]  and a.b\\[1\\] give a.b[1]."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def verilog_name(name):
    """A plain name as the netlist writes it: escaped where it is no simple identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


@dataclass
class Instance:
    master: str
    name: str  # plain
    connections: list  # (pin, expression text), in the order written
    start: int = 0
    end: int = 0

    def pins(self):
        return {pin: text for pin, text in self.connections}

    def text(self):
        pins = ",\n    ".join(f".{pin}({text})" for pin, text in self.connections)
        return f"{self.master} {verilog_name(self.name)} ({pins});"


@dataclass
class Netlist:
    text: str
    module: str = ""
    ranges: dict = field(default_factory=dict)  # vector net or port: (msb, lsb)
    declared: set = field(default_factory=set)  # plain names of declared nets and ports
    instances: dict = field(default_factory=dict)  # plain name: Instance
    body_end: int = 0  # offset of endmodule

    def bits(self, expression):
        """Plain net names of each bit of a connection, most significant first; None for an open bit."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{") and expression.endswith("}"):
            return [bit for part in _split_concatenation(expression[1:-1]) for bit in self.bits(part)]
        constant = re.fullmatch(r"(\d+)'([bB])([01xXzZ_]+)", expression)
        if constant:
            digits = constant.group(3).replace("_", "").rjust(int(constant.group(1)), "0")
            return [f"1'b{digit}" for digit in digits[-int(constant.group(1)):]]
        if re.fullmatch(r"\d+'[oOdDhH][0-9a-fA-FxXzZ_]+", expression):
            raise NetlistError(f"constant {expression} is not written in binary")
        select = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
        if select:
            name, high, low = select.group(1), int(select.group(2)), select.group(3)
            low = high if low is None else int(low)
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        name = plain_name(expression)
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def pin_bits(self, instance):
        """Each connected pin bit of an instance: pin or pin[index] -> plain net name."""
        found = {}
        for pin, expression in instance.connections:
            bits = self.bits(expression)
            if len(bits) == 1 and not expression.strip().startswith("{"):
                found[pin] = bits[0]
                continue
            for offset, net in enumerate(bits):
                found[f"{pin}[{len(bits) - 1 - offset}]"] = net
        return found

    def write(self, path, changed=(), removed=(), added=(), wires=()):
        """Write the netlist with the given instances written anew and others left out, all else as read.
        Added instances go before endmodule, and their new wires ahead of the first instance."""
        edits = [(instance.start, instance.end, instance.text()) for instance in changed]
        if wires:
            first = min(instance.start for instance in self.instances.values() if instance.end)
            first = self.text.rfind("\n", 0, first) + 1
            edits.append((first, first, "".join(f" wire {verilog_name(wire)};\n" for wire in wires)))
        if added:
            edits.append((self.body_end, self.body_end, "".join(f" {instance.text()}\n" for instance in added)))
        for instance in removed:
            # Take a removed instance's whole lines, indent and line break too
            start = self.text.rfind("\n", 0, instance.start) + 1
            if self.text[start:instance.start].strip():
                start = instance.start
            end = instance.end + (self.text[instance.end:instance.end + 1] == "\n")
            edits.append((start, end, ""))
        edits.sort()
        pieces = []
        offset = 0
        for start, end, text in edits:
            if start < offset:
                raise NetlistError("two edits of one instance")
            pieces.append(self.text[offset:start])
            pieces.append(text)
            offset = end
        pieces.append(self.text[offset:])
        with open(path, "w") as out:
            out.write("".join(pieces))


def _split_concatenation(text):
    parts, depth, current = [], 0, []
    for character in text:
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        depth += character == "{"
        depth -= character == "}"
        current.append(character)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def _tokens(text):
    for match in _TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            yield "name", escaped, match.start(), match.end()
        elif word is not None:
            yield "word", word, match.start(), match.end()
        elif number is not None:
            yield "number", number, match.start(), match.end()
        elif other is not None:
            yield "symbol", other, match.start(), match.end()


def _statements(text):
    """Statements of the text as lists of tokens, each ending at its semicolon; endmodule is one of its own."""
    statement = []
    for token in _tokens(text):
        if token[0] == "word" and token[1] == "endmodule" and not statement:
            yield [token]
            continue
        statement.append(token)
        if token[0] == "symbol" and token[1] == ";":
            yield statement
            statement = []
    if statement:
        raise NetlistError("the netlist ends inside a statement")


def _join(tokens):
    # An escaped name keeps the space that ends it
    return "".join(token[1] if token[0] != "name" else token[1].rstrip() + " " for token in tokens)


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    netlist = Netlist(text)
    modules = 0
    for statement in _statements(text):
        kind, word = statement[0][0], statement[0][1]
        if word == "module":
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path} holds more than one module; give a flat netlist")
            netlist.module = statement[1][1]
            continue
        if word == "endmodule":
            netlist.body_end = statement[0][2]
            continue
        if word in _DECLARATIONS:
            _declare(netlist, statement[1:-1])
            continue
        if word == "assign":
            raise NetlistError(f"{path} has assign statements, which this reader does not follow")
        if kind not in ("word", "name"):
            raise NetlistError(f"{path}: cannot read the statement at offset {statement[0][2]}")
        instance = _instance(statement, path)
        if instance.name in netlist.instances:
            raise NetlistError(f"{path}: instance {instance.name} is written twice")
        netlist.instances[instance.name] = instance
    if not netlist.module:
        raise NetlistError(f"{path} has no module")
    return netlist


def _declare(netlist, tokens):
    rest = list(tokens)
    if rest and rest[0][1] == "wire":
        rest = rest[1:]
    bounds = None
    if rest and rest[0][1] == "[":
        close = next(index for index, token in enumerate(rest) if token[1] == "]")
        values = [token[1] for token in rest[1:close] if token[0] == "number"]
        bounds = (int(values[0]), int(values[1]))
        rest = rest[close + 1:]
    for token in rest:
        if token[0] in ("word", "name"):
            name = plain_name(token[1])
            netlist.declared.add(name)
            if bounds:
                netlist.ranges[name] = bounds


def _instance(statement, path):
    master = statement[0][1]
    position = 1
    if statement[position][1] == "#":
        raise NetlistError(f"{path}: instance of {master} with parameters")
    name = plain_name(statement[position][1])
    position += 1
    if statement[position][1] != "(":
        raise NetlistError(f"{path}: instance {name} has no connection list")
    connections = []
    tokens = statement[position + 1:-2]
    index = 0
    while index < len(tokens):
        if tokens[index][1] == ",":
            index += 1
            continue
        if tokens[index][1] != "." or tokens[index + 2][1] != "(":
            raise NetlistError(f"{path}: instance {name} connects by position, which this reader does not follow")
        pin = tokens[index + 1][1]
        depth = 0
        end = index + 2
        while True:
            depth += tokens[end][1] == "("
            depth -= tokens[end][1] == ")"
            if depth == 0:
                break
            end += 1
        connections.append((pin, _join(tokens[index + 3:end])))
        index = end + 1
    return Instance(master, name, connections, statement[0][2], statement[-1][3])
