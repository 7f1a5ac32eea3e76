#!/usr/bin/env python3
"""Writes a block abstract's supply straps as segments:
segment_supply_pins.py --layer M5 --pitch 5.4 --offset 2.295 ABSTRACT.lef"""

import argparse
import re
import sys
from pathlib import Path


class LefError(Exception):
    pass


SUPPLY_USES = ("POWER", "GROUND")


def segments(low, high, pitch, offset):
    """Cuts [low, high] at offset + k * pitch."""
    cuts = []
    position = offset
    while position < high:
        if position > low:
            cuts.append(position)
        position += pitch
    bounds = [low] + cuts + [high]
    return list(zip(bounds, bounds[1:]))


def segment(lef_text, layer_name, pitch, offset):
    output = []
    pin = None
    use = None
    layer = None
    pins = {}
    written = 0
    for line in lef_text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, layer = words[1], None, None
        elif pin is not None and words[:2] == ["END", pin]:
            pin = None
        elif pin is not None and words[:1] == ["USE"]:
            use = words[1].rstrip(";")
        elif pin is not None and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin is not None and words[:1] == ["RECT"] and use in SUPPLY_USES and layer == layer_name:
            match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if not match:
                raise LefError(f"unreadable line: {line.strip()}")
            indent = match.group(1)
            x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
            vertical = (y2 - y1) >= (x2 - x1)
            low, high = (y1, y2) if vertical else (x1, x2)
            for start, end in segments(low, high, pitch, offset):
                box = (x1, start, x2, end) if vertical else (start, y1, end, y2)
                output.append(f"{indent}RECT {' '.join(f'{value:g}' for value in box)} ;")
                written += 1
            pins[pin] = pins.get(pin, 0) + 1
            continue
        output.append(line)

    if not pins:
        raise LefError(f"no supply pin has a rectangle on {layer_name}")
    return "\n".join(output) + "\n", pins, written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--offset", type=float, required=True)
    parser.add_argument("lef")
    arguments = parser.parse_args()
    try:
        if arguments.pitch <= 0:
            raise LefError("the pitch must be positive")
        if not Path(arguments.lef).is_file():
            raise LefError(f"{arguments.lef} is missing")
        text, pins, written = segment(Path(arguments.lef).read_text(), arguments.layer,
                                      arguments.pitch, arguments.offset)
    except LefError as error:
        sys.exit(f"segment_supply_pins: FAIL {arguments.lef}: {error}")
    Path(arguments.lef).write_text(text)
    summary = ", ".join(f"{name} {count} straps" for name, count in sorted(pins.items()))
    print(f"segment_supply_pins: {arguments.lef}: {summary}, {written} segments")


if __name__ == "__main__":
    main()
