#!/usr/bin/env python3
"""Writes a parent with one instance of a level, each port wired to a parent
port of the same name: handoff_parent.py --netlist LEVEL.v --module LEVEL --parent NAME --out PARENT.v"""

import argparse
import re
import sys
from pathlib import Path


class NetlistError(Exception):
    pass


def port_declarations(path, module):
    """The module's ports in header order, each with its direction and range."""
    header, declarations = "", {}
    state = "before"
    with open(path) as handle:
        for line in handle:
            if state == "before":
                if re.match(rf"\s*module\s+{re.escape(module)}\s*\(", line):
                    state = "header"
            if state == "header":
                header += line
                if ");" in line:
                    state = "declarations"
                continue
            if state == "declarations":
                found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", line)
                if found:
                    declarations[found.group(3)] = (found.group(1), (found.group(2) or "").strip() or None)
                elif line.strip():
                    break
    if state == "before":
        raise NetlistError(f"{path} holds no module {module}")
    if state == "header":
        raise NetlistError(f"the port list of {module} in {path} does not end")
    names = [name.strip() for name in re.search(r"\((.*)\)", header, re.S).group(1).split(",") if name.strip()]
    missing = [name for name in names if name not in declarations]
    if missing:
        raise NetlistError(f"ports without a declaration in {path}: {', '.join(missing[:5])}")
    return [(name, *declarations[name]) for name in names]


def parent_text(module, parent, ports):
    lines = [f"module {parent} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f" {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n  ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f" {module} u_{module} (\n  {connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--parent", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        ports = port_declarations(args.netlist, args.module)
    except (NetlistError, OSError) as error:
        print(f"handoff_parent.py: {error}", file=sys.stderr)
        return 1
    args.out.write_text(parent_text(args.module, args.parent, ports))
    print(f"{args.out}: {args.parent} with {len(ports)} ports around {args.module}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
