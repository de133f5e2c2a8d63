# ============================================================================
# verilog_netlist.py   reader for flat gate-level Verilog netlists
# ============================================================================

import re
from pathlib import Path

KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# ============================================================================
# Expressions
# ============================================================================

def bits_of(tokens, widths):
    """Bits of a connection: names such as 'n[3]', or constants '0' and '1'."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if not re.search(r"[xXzZ]", digits) else 0
            bits += [str((number >> b) & 1) for b in reversed(range(int(size)))]
            index += 1
            continue
        name = unescape(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            inner = "".join(tokens[index + 2:close])
            if ":" in inner:
                high, low = (int(v) for v in inner.split(":"))
                step = -1 if high >= low else 1
                bits += [f"{name}[{b}]" for b in range(high, low + step, step)]
            else:
                bits.append(f"{name}[{int(inner)}]")
            index = close + 1
            continue
        width = widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            bits += [f"{name}[{b}]" for b in range(high, low + step, step)]
        else:
            bits.append(name)
        index += 1
    return bits


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    """One flat module: ports, instances and assigns, by single bits."""

    def __init__(self, path, outputs_of):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self._read(strip_comments(Path(path).read_text()), outputs_of)

    def _read(self, text, outputs_of):
        body = text[text.index("module"):]
        statements = body.split(";")
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] == "endmodule":
                continue
            head = tokens[0]
            if head in KEYWORDS:
                self._declare(head, tokens)
                continue
            self._instance(tokens, outputs_of)

    def _declare(self, kind, tokens):
        rest = tokens[1:]
        width = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            high, low = (int(v) for v in "".join(rest[1:close]).split(":"))
            width = (high, low)
            rest = rest[close + 1:]
        if kind == "assign":
            equal = tokens.index("=")
            left = bits_of(tokens[1:equal], self.widths)
            right = bits_of(tokens[equal + 1:], self.widths)
            self.assigns += list(zip(left, right))
            return
        for token in rest:
            if token == ",":
                continue
            name = unescape(token)
            if width:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def _instance(self, tokens, outputs_of):
        cell = tokens[0]
        index = 1
        if tokens[index] == "#":
            depth = 0
            while True:
                index += 1
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            index += 1
        name = unescape(tokens[index])
        pins = {}
        index += 2
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                cursor = start
                while True:
                    if tokens[cursor] == "(":
                        depth += 1
                    elif tokens[cursor] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    cursor += 1
                pins[pin] = bits_of(tokens[start:cursor], self.widths)
                index = cursor + 1
            else:
                index += 1
        self.instances[name] = (cell, pins, outputs_of(cell))

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            width = self.widths.get(name)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                bits += [f"{name}[{b}]" for b in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits

    def drivers(self):
        """Net to (instance, pin, bit) of its driver; ports and assigns too."""
        driven = {}
        for bit in self.port_bits("input"):
            driven[bit] = ("port", bit, 0)
        for name, (cell, pins, outputs) in self.instances.items():
            for pin, bits in pins.items():
                if pin in outputs:
                    for position, bit in enumerate(reversed(bits)):
                        driven[bit] = (name, pin, position)
        for left, right in self.assigns:
            driven[left] = ("assign", right, 0)
        return driven


# ============================================================================
# Cell models
# ============================================================================

def model_outputs(paths):
    """Output pins of each module in Verilog model files."""
    outputs = {}
    for path in paths:
        text = strip_comments(Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;)]*)", body):
                direction = declaration.group(1)
                for item in declaration.group(2).split(","):
                    words = re.sub(r"\[[^\]]*\]", " ", item).split()
                    if words and words[0] in ("input", "output", "inout"):
                        direction = words[0]
                    words = [w for w in words if w not in ("input", "output", "inout", "reg", "logic", "wire")]
                    if words and direction == "output":
                        pins.add(words[-1])
            outputs[name] = pins
    return outputs


def flavour_free(cell):
    """The cell's name with its threshold flavour taken off (ASAP7 naming)."""
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", cell)
