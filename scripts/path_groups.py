#!/usr/bin/env python3
"""Worst setup slack by register group, from a stage's endpoint summary."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+) \((\S+)\)\s+(\S+) \((\S+)\)\s+(-?[\d.]+)\s*$")


def register_group(pin):
    """The register or port behind a pin, with bit indexes and cell suffixes taken off."""
    name = re.sub(r"/[A-Z]+$", "", pin)
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\\?\[\d+\\?\]", "[]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="report_checks -format summary output")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rows", type=int, default=40)
    arguments = parser.parse_args()

    rows = []
    for line in Path(arguments.endpoints).read_text().splitlines():
        match = ROW.match(line)
        if match:
            rows.append((float(match.group(5)), match.group(1), match.group(3)))
        elif line.strip() and not line.startswith(("Startpoint", "---")):
            sys.exit(f"path_groups.py: cannot read the line: {line}")
    if not rows:
        sys.exit(f"path_groups.py: {arguments.endpoints} holds no paths")

    groups = {}
    for slack, start, end in sorted(rows):
        key = (register_group(start), register_group(end))
        worst, failing, count = groups.get(key, (slack, 0, 0))
        groups[key] = (worst, failing + (slack < 0), count + 1)

    ranked = sorted(groups.items(), key=lambda item: item[1][0])
    lines = [f"{'slack_ps':>9} {'failing':>8} {'ends':>6}  from -> to"]
    for (start, end), (worst, failing, count) in ranked[:arguments.rows]:
        lines.append(f"{worst:9.1f} {failing:8d} {count:6d}  {start} -> {end}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))


if __name__ == "__main__":
    main()
