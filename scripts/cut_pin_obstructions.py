#!/usr/bin/env python3
"""Opens a block abstract's obstructions over its pins: cut_pin_obstructions.py --tech TECH.lef ABSTRACT.lef"""

import argparse
import re
import sys
from pathlib import Path


class LefError(Exception):
    pass


EDGE_REACH = 1.0


def layer_spacings(tech_text):
    spacings = {}
    for name, body in re.findall(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1", tech_text, re.S | re.M):
        if not re.search(r"^\s*TYPE ROUTING", body, re.M):
            continue
        match = re.search(r"^\s*SPACING ([\d.]+)", body, re.M)
        if match:
            spacings[name] = float(match.group(1))
    if not spacings:
        raise LefError("the technology LEF gives no routing layer a spacing")
    return spacings


def rect_of(line):
    return [float(value) for value in line.split()[1:5]]


def pin_shapes(lines):
    """Each pin's rectangles by layer, from the PIN sections."""
    shapes = []
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            shapes.append((pin, layer, rect_of(line)))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return shapes


def subtract(rect, holes):
    """Pieces of a rectangle outside a set of holes, as bands across y."""
    x1, y1, x2, y2 = rect
    holes = [hole for hole in holes if hole[0] < x2 and hole[2] > x1 and hole[1] < y2 and hole[3] > y1]
    if not holes:
        return [rect]
    ys = sorted({y1, y2} | {min(max(value, y1), y2) for hole in holes for value in (hole[1], hole[3])})
    pieces = []
    for low, high in zip(ys, ys[1:]):
        if high <= low:
            continue
        cuts = sorted((max(hole[0], x1), min(hole[2], x2)) for hole in holes if hole[1] < high and hole[3] > low)
        start = x1
        for left, right in cuts:
            if left > start:
                pieces.append([start, low, left, high])
            start = max(start, right)
        if start < x2:
            pieces.append([start, low, x2, high])
    return pieces


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cut(lef_text, spacings):
    lines = lef_text.splitlines()
    shapes = pin_shapes(lines)
    if not shapes:
        raise LefError("the abstract has no pin shapes")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef_text, re.M)
    if not size:
        raise LefError("the abstract has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Each opening leaves the layer's spacing around the pin, which admits a wire
    # on the pin's own track and none on the next. A pin on the outline opens
    # outwards past the obstruction too, since supply wires overhang the outline.
    holes = {}
    for _, layer, (x1, y1, x2, y2) in shapes:
        if layer not in spacings:
            raise LefError(f"pin layer {layer} has no spacing in the technology LEF")
        space = spacings[layer]
        hole = [x1 - space, y1 - space, x2 + space, y2 + space]
        if x1 <= 0:
            hole[0] = -EDGE_REACH
        if y1 <= 0:
            hole[1] = -EDGE_REACH
        if x2 >= width:
            hole[2] = width + EDGE_REACH
        if y2 >= height:
            hole[3] = height + EDGE_REACH
        holes.setdefault(layer, []).append(hole)

    output = []
    in_obstruction = False
    layer = None
    cut_count = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstruction and words[:1] == ["RECT"] and layer in holes:
            pieces = subtract(rect_of(line), holes[layer])
            if pieces != [rect_of(line)]:
                cut_count += 1
            indent = line[:len(line) - len(line.lstrip())]
            output.extend(f"{indent}RECT {' '.join(f'{value:g}' for value in piece)} ;" for piece in pieces)
            continue
        output.append(line)

    # No pin may stay under an obstruction of its own layer.
    obstructions = {}
    layer = None
    in_obstruction = False
    for line in output:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstruction and words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(rect_of(line))
    covered = sorted({pin for pin, layer, rect in shapes
                      if any(overlaps(rect, obstruction) for obstruction in obstructions.get(layer, []))})
    if covered:
        raise LefError(f"{len(covered)} pins stay under obstructions, such as {covered[:3]}")
    return "\n".join(output) + "\n", cut_count, len(shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True)
    parser.add_argument("lef")
    arguments = parser.parse_args()
    try:
        for path in (arguments.tech, arguments.lef):
            if not Path(path).is_file():
                raise LefError(f"{path} is missing")
        spacings = layer_spacings(Path(arguments.tech).read_text())
        text, cut_count, shape_count = cut(Path(arguments.lef).read_text(), spacings)
    except LefError as error:
        sys.exit(f"cut_pin_obstructions: FAIL {arguments.lef}: {error}")
    Path(arguments.lef).write_text(text)
    print(f"cut_pin_obstructions: {arguments.lef}: {shape_count} pin shapes, {cut_count} obstructions cut")


if __name__ == "__main__":
    main()
