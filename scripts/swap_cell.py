#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(?P<indent>\s*)(?P<cell>[A-Za-z_][A-Za-z0-9_]*)\s+(?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*"
                      r"\((?P<pins>.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        if match.group("cell") in ("module", "input", "output", "wire", "inout"):
            continue
        yield match, dict(PIN.findall(match.group("pins")))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with the gate before one register's data pin "
                                                 "changed to another function of the same pins.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--register", required=True, help="instance name of the register")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--swap", required=True, help="FROM:TO, the start of the cell names, such as AND2:OR2")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    old, new = arguments.swap.split(":")
    text = arguments.netlist.read_text()
    found = list(instances(text))

    register = [pins for match, pins in found if plain(match.group("name")) == arguments.register]
    if len(register) != 1 or arguments.pin not in register[0]:
        sys.exit(f"swap_cell.py: no register {arguments.register} with a pin {arguments.pin}")
    net = register[0][arguments.pin]

    drivers = [match for match, pins in found if pins.get("Y") == net]
    if len(drivers) != 1:
        sys.exit(f"swap_cell.py: net {net} at {arguments.register}/{arguments.pin} has {len(drivers)} gate drivers")
    gate = drivers[0]
    cell = gate.group("cell")
    if not cell.startswith(old):
        sys.exit(f"swap_cell.py: the gate {gate.group('name')} before {arguments.register} is a {cell}, not a {old}")

    swapped = new + cell[len(old):]
    start = gate.start("cell")
    arguments.out.write_text(text[:start] + swapped + text[gate.end("cell"):])
    print(f"{gate.group('name')}: {cell} -> {swapped}, before {arguments.register}/{arguments.pin}")


if __name__ == "__main__":
    main()
