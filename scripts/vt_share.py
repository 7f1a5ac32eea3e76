#!/usr/bin/env python3
"""Threshold mix of the standard cells in a placed or routed DEF, against the SLVT limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TILES = 8
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class CheckError(Exception):
    pass


def count(path):
    """Logic cells by threshold flavour; taps, fillers, decaps and macros are left out."""
    if not Path(path).is_file():
        raise CheckError(f"DEF {path} is missing")
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(entries) != declared:
        raise CheckError(f"{path} declares {declared} components and lists {len(entries)}")
    flavours = Counter()
    for _, master in entries:
        if PHYSICAL_ONLY.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[match.group(1)] += 1
    if not flavours:
        raise CheckError(f"{path} has no standard cells")
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="the layouts' stage, for the messages")
    parser.add_argument("--tile", help="DEF of mlse_tile")
    parser.add_argument("--top", help="DEF of mlse_top")
    parser.add_argument("--maximum", type=float, default=0.25)
    arguments = parser.parse_args()
    if not arguments.tile and not arguments.top:
        parser.error("give --tile, --top or both")
    try:
        figures = {level: count(path) for level, path in (("mlse_tile", arguments.tile), ("mlse_top", arguments.top))
                   if path}
    except (CheckError, OSError, ValueError) as error:
        print(f"vt_share: FAIL {arguments.label}: cannot check: {error}")
        return 1
    if len(figures) == 2:
        chip = Counter()
        for flavour, number in figures["mlse_tile"].items():
            chip[flavour] += TILES * number
        chip.update(figures["mlse_top"])
        figures["chip"] = chip
    failures = []
    for name, flavours in figures.items():
        total = sum(flavours.values())
        mix = ", ".join(f"{NAMES[flavour]} {flavours[flavour]} ({100 * flavours[flavour] / total:.1f}%)"
                        for flavour in ("R", "L", "SL"))
        print(f"vt_share: {arguments.label} {name} {total} cells: {mix}")
        share = flavours["SL"] / total
        if share > arguments.maximum:
            failures.append(f"{name} has {100 * share:.1f}% SLVT cells, above {100 * arguments.maximum:.0f}%")
    for failure in failures:
        print(f"vt_share: FAIL {arguments.label}: {failure}")
    if failures:
        return 1
    print(f"vt_share: PASS {arguments.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
