#!/usr/bin/env python3
"""Reads structural Verilog netlists and LEF pin directions for the netlist checks."""

import argparse
import re
import sys
from pathlib import Path


class NetlistError(Exception):
    pass


# LEXER
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            result.append(("name", match.group()))
        elif kind in ("number", "name", "symbol"):
            result.append((kind, match.group()))
        position = match.end()
    return result


def plain(name):
    """A name as the database prints it, without the Verilog escape."""
    return name[1:] if name.startswith("\\") else name


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [f"1'b{int(text) & 1}"]
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": None}[base.lower()]
    if per_digit is None:
        value = int(digits)
        count = int(width) if width else 32
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(count))]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([f"1'b{'x' if digit == 'x' else 'z'}"] * per_digit)
        else:
            bits.extend(f"1'b{char}" for char in format(int(digit, 16), f"0{per_digit}b"))
    count = int(width) if width else len(bits)
    bits = bits[-count:] if len(bits) >= count else ["1'b0"] * (count - len(bits)) + bits
    return bits


def is_constant(net):
    return net.startswith("1'b")


# MODULES
class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}     # port bit -> input, output, inout
        self.widths = {}         # bus name -> (msb, lsb)
        self.instances = {}      # name -> (master, {pin bit: net bit})
        self.assigns = []        # (left bit, right bit)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.at = 0
        self.path = path

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, expected=None):
        kind, text = self.peek()
        if kind == "end":
            raise NetlistError(f"{self.path}: ends early")
        if expected is not None and text != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {text!r} near token {self.at}")
        self.at += 1
        return text

    def skip_to(self, symbol):
        depth = 0
        while True:
            text = self.take()
            if text in ("(", "[", "{"):
                depth += 1
            elif text in (")", "]", "}"):
                depth -= 1
            if text == symbol and depth <= 0:
                return

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, text = self.peek()
        if text == "{":
            self.take()
            bits = []
            while True:
                if self.peek()[1] == "}":
                    self.take()
                    return bits
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
        if kind == "number":
            self.take()
            return constant_bits(text)
        if kind != "name":
            raise NetlistError(f"{self.path}: cannot read the connection at {text!r}")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{text}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{text}[{first}]"]
        return module.bits(text)

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        header = []
        if self.peek()[1] == "#":
            self.skip_to(")")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, text = self.peek()
                if text in ("input", "output", "inout"):
                    self.declaration(module, header_style=True)
                    continue
                self.take()
                if kind == "name":
                    header.append(plain(text))
            self.take(")")
        self.take(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                break
            if text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.declaration(module)
            elif text == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError(f"{self.path}: assignment of {len(right)} bits to {len(left)}")
                    module.assigns.extend(zip(left, right))
                    if self.take() == ";":
                        break
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected {text!r} in module {module.name}")
        return module

    def declaration(self, module, header_style=False):
        direction = self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        width = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if width:
                module.widths[name] = width
            if direction in ("input", "output", "inout"):
                for bit in module.bits(name):
                    module.directions[bit] = direction
            if self.peek()[1] == ",":
                if header_style and self.peek(1)[1] in ("input", "output", "inout"):
                    self.take()
                    return
                self.take()
                continue
            if header_style:
                return
            self.take(";")
            return

    def instance(self, module):
        master = plain(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.skip_to(")")
        name = plain(self.take())
        if self.peek()[1] == "[":
            self.range_()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}: instance {name} connects by order, which is not read")
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        module.instances[name] = (master, pins)


def read_verilog(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"netlist {path} is missing")
    parser = Parser(tokens(path.read_text(), path), path)
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] != "module":
            raise NetlistError(f"{path}: expected a module, found {parser.peek()[1]!r}")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


# LEF PIN DIRECTIONS
def read_lef_pins(paths):
    """Pin directions and bus widths of every macro in the LEF files."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"LEF {path} is missing")
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {}
            elif name is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                macros[name][pin] = "input"
            elif pin is not None and words[0] == "DIRECTION":
                macros[name][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


# CONNECTIVITY
class Connectivity:
    """Drivers and readers of each net bit of one module."""

    def __init__(self, module, directions):
        self.module = module
        self.driver = {}
        self.readers = {}
        self.unknown = set()
        for inst, (master, pins) in module.instances.items():
            cell = directions.get(master)
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                for pin_bit, net in zip(names, bits):
                    if cell is None:
                        self.unknown.add(master)
                        direction = None
                    else:
                        direction = cell.get(pin_bit) or cell.get(pin)
                    if direction == "output":
                        if net in self.driver and not is_constant(net):
                            raise NetlistError(f"net {net} has two drivers, {self.driver[net]} and {(inst, pin_bit)}")
                        self.driver[net] = (inst, pin_bit)
                    else:
                        self.readers.setdefault(net, []).append((inst, pin_bit))
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)
            self.readers.setdefault(right, []).append(("assign", left))
        for bit, direction in module.directions.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.readers.setdefault(bit, []).append(("port", bit))

    def master(self, inst):
        return self.module.instances[inst][0]

    def net(self, inst, pin):
        pins = self.module.instances[inst][1]
        if pin in pins:
            bits = pins[pin]
            return bits[0] if len(bits) == 1 else None
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            index = int(match.group(2))
            return bits[len(bits) - 1 - index] if index < len(bits) else None
        return None


# Repeaters pass a signal on, some inverted. Every kit cell of these families
# has input A and output Y.
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


def is_repeater(master):
    return REPEATER.match(master) is not None


def is_inverter(master):
    return INVERTER.match(master) is not None


# SIMULATION COPY
def simulation_copy(source, target):
    """Writes a netlist for the kit's cell models, which exist for RVT alone.

    Every threshold flavour of a cell has the same function, so LVT and SLVT
    instances take the RVT model. Taps, fillers and decaps have no model and go.
    """
    text = Path(source).read_text()
    text, mapped = re.subn(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(?=\s)", r"\1R", text, flags=re.M)
    text, removed = re.subn(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\s*\n", "", text, flags=re.M)
    Path(target).write_text(text)
    return mapped, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulation-copy", nargs=2, metavar=("NETLIST", "COPY"), required=True)
    arguments = parser.parse_args()
    try:
        mapped, removed = simulation_copy(*arguments.simulation_copy)
    except OSError as error:
        print(f"netlist: FAIL {error}")
        return 1
    print(f"netlist: {arguments.simulation_copy[1]}, {mapped} cells on RVT models, {removed} physical cells left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
