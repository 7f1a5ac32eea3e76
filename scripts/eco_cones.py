#!/usr/bin/env python3
"""Changed cones between a released and a resynthesized netlist, as a patch for the layout."""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, NetlistError, is_constant, plain, read_lef_pins, read_verilog  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")


def kind(master, macros):
    if FLOP.match(master):
        return "flop"
    if CLOCK_GATE.match(master):
        return "gate"
    if master in macros:
        return "macro"
    return "logic"


# CELL FUNCTIONS
# Liberty's function strings, for the random simulation that tells a changed
# cone from a restructured one.
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for cell, body in re.findall(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*"([^"]*)"', body, re.S):
                functions[(cell, pin)] = function
    return functions


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[()!'*&|+^])")


def compile_function(text):
    items = FUNCTION_TOKEN.findall(text)
    if "".join(items).replace(" ", "") != text.replace(" ", ""):
        raise NetlistError(f"cannot read the cell function {text!r}")
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            value = lambda env, mask, operand=operand: ~operand(env, mask) & mask
        elif token == "(":
            value = either()
            if take() != ")":
                raise NetlistError(f"unbalanced cell function {text!r}")
        elif token == "0":
            value = lambda env, mask: 0
        elif token == "1":
            value = lambda env, mask: mask
        else:
            value = lambda env, mask, name=token: env[name]
        while peek() == "'":
            take()
            value = lambda env, mask, operand=value: ~operand(env, mask) & mask
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = primary()
            value = lambda env, mask, left=value, right=right: left(env, mask) & right(env, mask)
        return value

    def either():
        value = product()
        while peek() in ("+", "|", "^"):
            operator = take()
            right = product()
            if operator == "^":
                value = lambda env, mask, left=value, right=right: left(env, mask) ^ right(env, mask)
            else:
                value = lambda env, mask, left=value, right=right: left(env, mask) | right(env, mask)
        return value

    result = either()
    if position != len(items):
        raise NetlistError(f"cannot read the cell function {text!r}")
    return result


# STRUCTURE
class Design:
    """One flat netlist with a structural signature for every net bit."""

    def __init__(self, path, top, directions, macros):
        modules = read_verilog(path)
        if top not in modules:
            raise NetlistError(f"{path} has no module {top}")
        self.module = modules[top]
        self.connect = Connectivity(self.module, directions)
        if self.connect.unknown:
            raise NetlistError(f"{path}: cells without a LEF view: {sorted(self.connect.unknown)[:5]}")
        self.directions = directions
        self.macros = macros
        self.signatures = {}
        self.values = {}

    def cell_kind(self, inst):
        return kind(self.connect.master(inst), self.macros)

    def inputs(self, inst):
        master, pins = self.module.instances[inst]
        cell = self.directions[master]
        for pin, bits in sorted(pins.items()):
            if cell.get(pin) == "output":
                continue
            if not bits:
                raise NetlistError(f"{inst}: input {pin} is unconnected")
            if len(bits) != 1:
                raise NetlistError(f"{inst}: bus pin {pin} on a logic cell")
            yield pin, bits[0]

    def resolve(self, net):
        seen = set()
        while True:
            driver = self.connect.driver.get(net)
            if driver is None or driver[0] != "assign":
                return net
            if net in seen:
                raise NetlistError(f"assignment loop at {net}")
            seen.add(net)
            net = driver[1]

    def boundary(self, net):
        """The name of a net's source where a cone ends, or None for a logic cell."""
        net = self.resolve(net)
        if is_constant(net):
            return f"const {net}"
        driver = self.connect.driver.get(net)
        if driver is None:
            return "undriven"
        inst, pin = driver
        if inst == "port":
            return f"port {plain(pin)}"
        if self.cell_kind(inst) == "logic":
            return None
        return f"pin {plain(inst)} {pin}"

    def signature(self, net):
        net = self.resolve(net)
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            source = self.boundary(current)
            if source is not None:
                self.signatures[current] = source
                stack.pop()
                continue
            inst, out_pin = self.connect.driver[current]
            pending = [self.resolve(bit) for _, bit in self.inputs(inst) if self.resolve(bit) not in self.signatures]
            if pending:
                if len(stack) > 200000:
                    raise NetlistError(f"combinational loop near {inst}")
                stack.extend(pending)
                continue
            text = self.connect.master(inst) + ":" + out_pin + "(" + ",".join(
                f"{pin}={self.signatures[self.resolve(bit)]}" for pin, bit in self.inputs(inst)) + ")"
            self.signatures[current] = "sig " + hashlib.sha256(text.encode()).hexdigest()[:24]
            stack.pop()
        return self.signatures[net]

    def value(self, net, functions, stimulus, mask):
        """The net's value under the shared random stimulus, one bit a pattern."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.boundary(current)
            if source is not None:
                if source.startswith("const"):
                    self.values[current] = mask if current.endswith("1") else 0
                else:
                    self.values[current] = stimulus(source)
                stack.pop()
                continue
            inst, out_pin = self.connect.driver[current]
            pending = [self.resolve(bit) for _, bit in self.inputs(inst) if self.resolve(bit) not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.connect.master(inst)
            if (master, out_pin) not in functions:
                raise NetlistError(f"no function for {master} {out_pin}")
            env = {pin: self.values[self.resolve(bit)] for pin, bit in self.inputs(inst)}
            self.values[current] = functions[(master, out_pin)](env, mask)
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Every input pin of a flop, clock gate or macro, and every output port bit."""
        result = {}
        for inst, (master, pins) in self.module.instances.items():
            if self.cell_kind(inst) == "logic":
                continue
            cell = self.directions[master]
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                for name, bit in zip(names, bits):
                    direction = cell.get(name) or cell.get(pin)
                    if direction != "output":
                        result[f"pin {plain(inst)} {name}"] = bit
        for bit, direction in self.module.directions.items():
            if direction == "output":
                result[f"port {plain(bit)}"] = bit
        return result


# PATCH
PATTERN_BITS = 8192
BIASES = (1, 3, -3, 1)        # 1: even, 3: one in eight high, -3: one in eight low


def stimulus_for(seed):
    cache = {}
    mask = (1 << (PATTERN_BITS * len(BIASES))) - 1

    def stimulus(source):
        if source not in cache:
            draw = random.Random(f"{seed}:{source}")
            value = 0
            for index, bias in enumerate(BIASES):
                word = draw.getrandbits(PATTERN_BITS)
                for _ in range(abs(bias) - 1):
                    other = draw.getrandbits(PATTERN_BITS)
                    word = word & other if bias > 0 else word | other
                value |= word << (index * PATTERN_BITS)
            cache[source] = value
        return cache[source]

    return stimulus, mask


def changed_cones(released, revised, functions, seed):
    old_points = released.endpoints()
    new_points = revised.endpoints()
    missing = sorted(set(old_points) ^ set(new_points))
    if missing:
        raise NetlistError(f"the netlists differ in their endpoints: {missing[:10]}")

    # Equal structure proves an endpoint unchanged. The others are simulated on
    # shared random patterns, and only a difference there marks a changed cone.
    # The sign-off equivalence check then proves the patched layout.
    stimulus, mask = stimulus_for(seed)
    restructured = [point for point in sorted(new_points)
                    if released.signature(old_points[point]) != revised.signature(new_points[point])]
    # A cone that the patterns hold at one value tells nothing, and counts as changed.
    changed = []
    for point in restructured:
        old_value = released.value(old_points[point], functions, stimulus, mask)
        new_value = revised.value(new_points[point], functions, stimulus, mask)
        if old_value != new_value or new_value in (0, mask):
            changed.append(point)
    for point in changed:
        if point.startswith("port ") or point.endswith(" CLK"):
            raise NetlistError(f"{point} changed: the patch handles data and enable pins only")

    # A new cone is copied whole, back to registers, clock gates, macros and
    # ports. Released gates are never shared with it: timing repair rebuffers
    # with inverters and moves loads, so a released net's name no longer tells
    # its function in the routed database.

    def source_of(net):
        net = revised.resolve(net)
        signature = revised.signature(net)
        if signature.startswith(("pin ", "port ")):
            return signature
        if signature.startswith(("const", "undriven")):
            raise NetlistError(f"{net} in a changed cone is {signature}")
        if net not in nets:
            nets[net] = f"eco_net_{len(nets)}"
            work.append(net)
        return f"new {nets[net]}"

    cells = {}
    nets = {}
    work = []
    connections = [(point, source_of(new_points[point])) for point in changed]
    while work:
        net = work.pop()
        inst, _ = revised.connect.driver[net]
        if inst in cells:
            continue
        master, pins = revised.module.instances[inst]
        cells[inst] = {"name": f"eco_cell_{len(cells)}", "master": master, "pins": {}}
        cell = revised.directions[master]
        for pin, bits in sorted(pins.items()):
            if not bits and cell.get(pin) == "output":
                cells[inst]["pins"][pin] = None
                continue
            bit = revised.resolve(bits[0])
            if cell.get(pin) == "output":
                cells[inst]["pins"][pin] = f"new {nets[bit]}" if bit in nets else None
            else:
                cells[inst]["pins"][pin] = source_of(bit)
    # An output that was first left open may be needed by a later cone.
    for inst, entry in cells.items():
        master, pins = revised.module.instances[inst]
        for pin, bits in pins.items():
            if not bits:
                continue
            bit = revised.resolve(bits[0])
            if entry["pins"][pin] is None and bit in nets:
                entry["pins"][pin] = f"new {nets[bit]}"
    return restructured, changed, connections, sorted(cells.values(), key=lambda entry: int(entry["name"].split("_")[-1])), nets


def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(part) for part in item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="the netlist that the layout was built from")
    parser.add_argument("--revised", required=True, help="the netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files, for the cells' functions")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="the patch, as Tcl lists for the layout's ECO stage")
    parser.add_argument("--report", required=True, help="the patch as JSON, with the changed endpoints")
    args = parser.parse_args()

    try:
        directions = read_lef_pins(args.lefs)
        released = Design(args.released, args.top, directions, set(args.macros))
        revised = Design(args.revised, args.top, directions, set(args.macros))
        functions = {key: compile_function(text) for key, text in read_functions(args.libs).items()}
        restructured, changed, connections, cells, nets = changed_cones(released, revised, functions, args.seed)
    except NetlistError as error:
        sys.exit(f"eco_cones: {error}")
    if not changed:
        sys.exit("eco_cones: the netlists have no changed endpoint")

    def ref(source):
        return source if source is not None else "open"

    with open(args.tcl, "w") as out:
        out.write(f"set eco_endpoints {tcl_list([point.split()[1:] for point in changed])}\n")
        out.write(f"set eco_nets {tcl_list([[name] for name in nets.values()])}\n")
        out.write(f"set eco_cells {tcl_list([[cell['name'], cell['master']] for cell in cells])}\n")
        pins = []
        for cell in cells:
            for pin, source in sorted(cell["pins"].items()):
                if source is not None:
                    pins.append([cell["name"], pin, *source.split()])
        out.write(f"set eco_cell_pins {tcl_list(pins)}\n")
        out.write(f"set eco_endpoint_sources {tcl_list([[*point.split()[1:], *source.split()] for point, source in connections])}\n")
    Path(args.report).write_text(json.dumps({
        "restructured_endpoints": len(restructured),
        "changed_endpoints": changed,
        "cells": len(cells),
        "nets": len(nets),
        "masters": sorted({cell["master"] for cell in cells}),
        "endpoint_sources": {point: ref(source) for point, source in connections},
    }, indent=2) + "\n")
    print(f"eco_cones: {len(restructured)} endpoints restructured, {len(changed)} changed, {len(cells)} cells and {len(nets)} nets to add")


if __name__ == "__main__":
    main()
