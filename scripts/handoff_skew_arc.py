#!/usr/bin/env python3
"""Copies a Liberty model with one pin's clock arcs made slower, to see the
model check fail: handoff_skew_arc.py MODEL.lib --pin P --related CLK --add PS --out BAD.lib
[--tables cell_rise,cell_fall]"""

import argparse
import re
import sys
from pathlib import Path


class LibertyError(Exception):
    pass


def skew(text, pin, related, added, kinds):
    """Adds a number to every value of the pin's tables of the given kinds in
    the timing groups related to the clock: delays for an output, setup and
    hold constraints for an input."""
    related_line = rf'related_pin\s*:\s*"?{re.escape(related)}"?\s*;'
    output = []
    groups = []
    related_found = False
    in_values = False
    tables = 0
    for line in text.splitlines():
        stripped = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if opened:
            groups.append((opened.group(1), opened.group(2).strip().strip('"')))
            if opened.group(1) == "timing":
                related_found = False
        elif groups and groups[-1][0] == "timing" and re.match(related_line, stripped):
            related_found = True
        names = [name for name, _ in groups]
        target = (len(groups) >= 3 and groups[-3] == ("pin", pin) and names[-2] == "timing"
                  and names[-1] in kinds and related_found)
        if target and stripped.startswith("values("):
            in_values = True
            tables += 1
        if in_values:
            line = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                          lambda number: f"{float(number.group(0)) + added:.4f}", line)
            if stripped.endswith(");"):
                in_values = False
        if stripped == "}" or stripped.endswith("}") and not opened:
            if not groups:
                raise LibertyError("a group closes that never opened")
            groups.pop()
        output.append(line)
    if groups:
        raise LibertyError(f"{len(groups)} groups stay open at the end")
    if not tables:
        raise LibertyError(f"no {' or '.join(kinds)} table of pin {pin} related to {related}")
    return "\n".join(output) + "\n", tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--add", required=True, type=float, help="ps")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--tables", default="cell_rise,cell_fall", help="kinds of table, with commas between them")
    args = parser.parse_args()
    try:
        text, tables = skew(args.model.read_text(), args.pin, args.related, args.add, args.tables.split(","))
    except (LibertyError, OSError) as error:
        print(f"handoff_skew_arc.py: {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"{args.out}: {args.add:+g} ps on {tables} tables of {args.pin} from {args.related}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
