#!/usr/bin/env python3
"""Writes a copy of a level's plain constraints in which each reset port is an
input of its synchronizer's clock, in place of its bound, for the model check:
handoff_resets.py PLAIN.sdc rst_n=clk hresetn=hclk --out MODEL.sdc"""

import argparse
import re
import sys
from pathlib import Path


class SdcError(Exception):
    pass


EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
REMOVED = "set_max_delay"
OBJECT = re.compile(r"\[get_(\w+) \{([^}]+)\}\]")


def commands(text):
    """Whole commands, with the writer's continued lines joined."""
    joined = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            joined += line[:-1] + " "
            continue
        yield joined + line
        joined = ""
    if joined:
        raise SdcError("the file ends inside a continued line")


def option_objects(command, option):
    """The objects named after an option, as (kind, name) pairs."""
    found = re.search(rf" {option} (\[list .*?\]\]|\[get_\w+ \{{[^}}]+\}}\])", command)
    return OBJECT.findall(found.group(1)) if found else []


def clocked_resets(text, clocks):
    output, removed = [], {port: [] for port in clocks}
    for command in commands(text):
        words = command.split()
        if words and words[0] in EXCEPTIONS:
            starts = option_objects(command, "-from")
            resets = [name for kind, name in starts if kind == "ports" and name in clocks]
            named = [name for option in ("-through", "-to") for kind, name in option_objects(command, option)]
            if resets and len(resets) != len(starts):
                raise SdcError(f"an exception starts at resets and other objects: {command}")
            if any(name in clocks for name in named):
                raise SdcError(f"an exception passes or ends at a reset: {command}")
            # The bound goes, and the hold exception stays: the model has no hold arc for a reset.
            if resets and words[0] == REMOVED:
                for port in resets:
                    removed[port].append(words[0])
                continue
        if words and words[0] == "set_input_delay" and any(f"{{{port}}}" in command for port in clocks):
            raise SdcError(f"a reset already has an input delay: {command}")
        output.append(command)
    for port, kinds in removed.items():
        if not kinds:
            raise SdcError(f"no {REMOVED} starts at {port}")
    output.append("")
    output.append("# Each reset timed as an input of its synchronizer's clock, for the model check alone.")
    for port, clock in clocks.items():
        output.append(f"set_input_delay 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
    return "\n".join(output) + "\n", removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=Path)
    parser.add_argument("clocks", nargs="+", help="PORT=CLOCK")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        clocks = {}
        for text in args.clocks:
            port, _, clock = text.partition("=")
            if not port or not clock:
                raise SdcError(f"unreadable PORT=CLOCK '{text}'")
            clocks[port] = clock
        text, removed = clocked_resets(args.sdc.read_text(), clocks)
    except (SdcError, OSError) as error:
        print(f"handoff_resets.py: {error}", file=sys.stderr)
        return 1
    args.out.write_text(text)
    for port, clock in clocks.items():
        print(f"{args.out}: {port} on {clock}, without {', '.join(removed[port])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
