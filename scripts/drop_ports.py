#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, module, ports):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {module} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The dropped outputs stay as wires, so that the cells that drove them keep their nets.
    body_start = header.start() + len("module")
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            raise ValueError(f"port {port} of {module} is no output declared on its own line")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with some outputs taken off one module's ports.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True, dest="ports")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        text = drop_ports(arguments.netlist.read_text(), arguments.module, arguments.ports)
    except ValueError as error:
        sys.exit(f"drop_ports.py: {arguments.netlist}: {error}")
    arguments.out.write_text(text)


if __name__ == "__main__":
    main()
