#!/usr/bin/env python3
"""Wiring of a metal-only ECO in DEF: cut the branches to lost pins, splice in the rerouted nets."""

import argparse
import re
import sys
from pathlib import Path


class RouteError(Exception):
    pass


# TECHNOLOGY
def read_tech(path, scale):
    """Default wire widths and fixed via shapes of a technology LEF, in dbu."""
    text = Path(path).read_text()
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        match = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if match:
            widths[name] = round(float(match.group(1)) * scale)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", text, re.S | re.M):
        shapes, layer = [], None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (round(float(value) * scale) for value in words[1:5])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        vias[name] = shapes
    return widths, vias


def read_def_vias(text):
    """Vias defined in a DEF by their rectangles; rule-made vias are listed apart."""
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    vias, entries = {}, {}
    if not section:
        return vias, entries
    for entry in re.findall(r"^\s*-\s.*?;\s*$", section.group(1), re.S | re.M):
        name = entry.split()[1]
        entries[name] = entry.strip()
        rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rects:
            vias[name] = [(layer, (min(int(a), int(c)), min(int(b), int(d)), max(int(a), int(c)), max(int(b), int(d))))
                          for layer, a, b, c, d in rects]
        else:
            vias[name] = None
    return vias, entries


# NETS SECTION
NET_ENTRY = re.compile(r"^\s*-\s+(\S+)\s.*?;\s*$", re.S | re.M)


def net_entries(text):
    section = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise RouteError("the DEF has no NETS section")
    entries = {}
    for match in NET_ENTRY.finditer(section.group(1)):
        entries[match.group(1)] = (section.start(1) + match.start(), section.start(1) + match.end())
    return entries


def split_routing(entry):
    """The head of a net entry and its routing statements."""
    body = entry.rstrip().rstrip(";")
    if "+ ROUTED" not in body:
        return body, []
    head, routing = body.split("+ ROUTED", 1)
    if re.search(r"\+\s*[A-Z]", routing):
        raise RouteError(f"unexpected attribute after the routing of {entry.split()[1]}")
    return head, [" ".join(statement.split()) for statement in re.split(r"\bNEW\b", routing)]


# SHAPES OF A STATEMENT
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def statement_shapes(statement, widths, vias):
    words = statement.split()
    layer = words[0]
    rest = statement[len(layer):].strip()
    if re.search(r"\b(MASK|TAPER|TAPERRULE|STYLE|VIRTUAL)\b", rest):
        raise RouteError(f"unsupported routing statement {statement!r}")
    if layer not in widths:
        raise RouteError(f"no width for layer {layer}")
    half = widths[layer] // 2
    shapes = []
    rect = re.fullmatch(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
    if rect:
        x, y, dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
        return [(layer, (x + dx1, y + dy1, x + dx2, y + dy2))]
    points = []
    position = 0
    x = y = None
    for match in POINT.finditer(rest):
        if rest[position:match.start()].strip():
            break
        x = x if match.group(1) == "*" else int(match.group(1))
        y = y if match.group(2) == "*" else int(match.group(2))
        extension = half if match.group(3) is None else int(match.group(3))
        points.append((x, y, extension))
        position = match.end()
    tail = rest[position:].strip()
    if not points:
        raise RouteError(f"cannot read routing statement {statement!r}")
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if x1 == x2:
            low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
            shapes.append((layer, (x1 - half, low, x1 + half, high)))
        elif y1 == y2:
            low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
            shapes.append((layer, (low, y1 - half, high, y1 + half)))
        else:
            raise RouteError(f"diagonal segment in {statement!r}")
    if tail:
        name = tail.split()[0]
        if len(tail.split()) != 1 or name not in vias or vias[name] is None:
            raise RouteError(f"unknown via or word in {statement!r}")
        x, y, _ = points[-1]
        shapes.extend((via_layer, (x + a, y + b, x + c, y + d)) for via_layer, (a, b, c, d) in vias[name])
    elif len(points) == 1:
        raise RouteError(f"a point without a via in {statement!r}")
    return [shape for shape in shapes if re.fullmatch(r"M\d+", shape[0])]


def statement_ends(statement, widths):
    """Boxes at the two ends of a two-point wire statement, else none."""
    layer = statement.split()[0]
    rest = statement[len(layer):]
    points = POINT.findall(rest)
    if len(points) != 2 or re.search(r"\b(RECT|VIA\w*)\b|\)\s+\S+\s*$", rest):
        return []
    half = widths[layer] // 2
    (x1, y1, _), (x2, y2, _) = points
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    return [[(layer, (int(x) - half, int(y) - half, int(x) + half, int(y) + half))] for x, y in ((x1, y1), (x2, y2))]


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def shapes_touch(shapes, others):
    return any(layer == other_layer and touch(box, other_box) for layer, box in shapes for other_layer, other_box in others)


# CUT
def cut_net(name, statements, kept_pins, lost_pins, widths, vias):
    """Drops the statements that lead only to lost pins, leaf by leaf."""
    shapes = [statement_shapes(statement, widths, vias) for statement in statements]
    ends = [statement_ends(statement, widths) for statement in statements]
    pins = list(kept_pins)
    count = len(statements)
    neighbours = [set() for _ in range(count + len(pins))]
    every = shapes + pins
    for first in range(len(every)):
        for second in range(first + 1, len(every)):
            if first >= count and second >= count:
                continue
            if shapes_touch(every[first], every[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    # Then a piece of wiring that hangs on the rest by one shape or pin, reaches
    # no kept pin and joins what was dropped led only to lost pins. Such pieces
    # go until none is left. A patch that the shapes here do not join to its
    # wire stays, since it joined nothing that was dropped.
    # Shapes on a lost pin go first: they would short it to the new net.
    alive = {node for node in range(count) if not any(shapes_touch(shapes[node], pin) for pin in lost_pins)}
    dropped = set(range(count)) - alive
    pin_nodes = set(range(count, count + len(pins)))

    def pieces(without):
        nodes = (alive | pin_nodes) - {without}
        found, seen = [], set()
        for start in sorted(nodes):
            if start in seen:
                continue
            piece, work = {start}, [start]
            seen.add(start)
            while work:
                node = work.pop()
                for other in neighbours[node]:
                    if other in nodes and other not in seen:
                        seen.add(other)
                        piece.add(other)
                        work.append(other)
            found.append(piece)
        return found

    changed = True
    while changed:
        changed = False
        for cut_node in [None] + sorted(alive | pin_nodes):
            if cut_node is not None and cut_node not in alive | pin_nodes:
                continue
            for piece in pieces(cut_node):
                if piece & pin_nodes or not piece & alive:
                    continue
                if not any(neighbours[node] & dropped for node in piece):
                    continue
                alive -= piece
                dropped |= piece
                changed = True
        # A wire next to dropped wiring whose end now touches nothing is a spur.
        for node in sorted(alive):
            if not neighbours[node] & dropped:
                continue
            for end in ends[node]:
                if not any(shapes_touch(end, every[other]) for other in neighbours[node]
                           if other in alive or other in pin_nodes):
                    alive.discard(node)
                    dropped.add(node)
                    changed = True
                    break
        # A via next to dropped wiring that joins nothing on one of its layers
        # only led down to it.
        for node in sorted(alive):
            layers = {layer for layer, _ in shapes[node]}
            if len(layers) < 2 or not neighbours[node] & dropped:
                continue
            for layer in layers:
                own = [(name, box) for name, box in shapes[node] if name == layer]
                joined = [other for other in neighbours[node] if (other in alive or other in pin_nodes)
                          and shapes_touch(own, every[other])]
                if not joined:
                    alive.discard(node)
                    dropped.add(node)
                    changed = True
                    break

    # What stays must join every kept pin in one piece, and touch no lost pin.
    for index, pin in enumerate(kept_pins):
        if len(kept_pins) > 1 and not neighbours[count + index] & alive:
            raise RouteError(f"{name}: kept pin at {pin[0][1]} lost its wires")
    for node in alive:
        for pin in lost_pins:
            if shapes_touch(shapes[node], pin):
                raise RouteError(f"{name}: kept wire {statements[node]!r} touches a lost pin at {pin[0][1]}")
    if alive:
        start = min(alive)
        reached, work = {start}, [start]
        while work:
            node = work.pop()
            for other in neighbours[node]:
                if other not in reached and (other in alive or other >= count):
                    reached.add(other)
                    work.append(other)
        if not alive <= reached:
            raise RouteError(f"{name}: the kept wires fall into pieces")
    return [statements[node] for node in sorted(alive)], count - len(alive)


def read_lists(path):
    route, kept, lost = [], {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "route":
            route.append(words[1])
        elif words[0] == "trim":
            kept.setdefault(words[1], [])
            lost.setdefault(words[1], [])
        elif words[0] in ("kept", "lost"):
            if len(words) != 7:
                raise RouteError(f"{path}: cannot read {line!r}")
            box = tuple(int(value) for value in words[2:6])
            shapes = [(layer, box) for layer in words[6].split(",")]
            (kept if words[0] == "kept" else lost).setdefault(words[1], []).append(shapes)
        else:
            raise RouteError(f"{path}: cannot read {line!r}")
    return route, kept, lost


def format_entry(head, statements):
    if not statements:
        return head.rstrip() + " ;"
    lines = [head.rstrip(), "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    return "\n".join(lines) + " ;"


def replace_entries(text, replacements):
    entries = net_entries(text)
    missing = sorted(set(replacements) - set(entries))
    if missing:
        raise RouteError(f"nets missing from the DEF: {missing[:5]}")
    pieces, position = [], 0
    for start, end, name in sorted((entries[name][0], entries[name][1], name) for name in replacements):
        pieces.append(text[position:start])
        pieces.append("    " + replacements[name].lstrip())
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def cut(args):
    text = Path(args.def_in).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths, vias = read_tech(args.tech, scale)
    def_vias, _ = read_def_vias(text)
    vias.update(def_vias)
    _, kept, lost = read_lists(args.lists)
    entries = net_entries(text)
    replacements, report = {}, []
    for name in sorted(kept):
        if name not in entries:
            raise RouteError(f"net {name} is not in the DEF")
        start, end = entries[name]
        head, statements = split_routing(text[start:end])
        if "NONDEFAULTRULE" in head:
            raise RouteError(f"{name} has a non-default rule, which the cut does not read")
        left, dropped = cut_net(name, statements, kept[name], lost.get(name, []), widths, vias)
        replacements[name] = format_entry(head, left)
        gone = [statement for statement in statements if statement not in left]
        layers = sorted({layer for statement in gone for layer, _ in statement_shapes(statement, widths, vias)})
        report.append(f"{name} statements {len(statements)} dropped {dropped} layers {','.join(layers) or '-'}")
    Path(args.def_out).write_text(replace_entries(text, replacements))
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"eco_routes: cut {len(replacements)} nets, {sum(int(line.split()[4]) for line in report)} statements dropped")


def splice(args):
    text = Path(args.def_in).read_text()
    routed = Path(args.routed).read_text()
    route, _, _ = read_lists(args.lists)
    entries = net_entries(routed)
    replacements = {}
    for name in route:
        if name not in entries:
            raise RouteError(f"the router's DEF has no net {name}")
        start, end = entries[name]
        entry = routed[start:end]
        if "+ ROUTED" not in entry:
            raise RouteError(f"the router left {name} unrouted")
        replacements[name] = entry.strip()
    text = replace_entries(text, replacements)

    # Vias that the router defined for the new wires join the DEF's own.
    own, own_entries = read_def_vias(text)
    theirs, their_entries = read_def_vias(routed)
    used = {word for entry in replacements.values() for word in entry.split()}
    added = [their_entries[name] for name in theirs if name in used and name not in own]
    for name in theirs:
        if name in used and name in own and their_entries[name] != own_entries[name]:
            raise RouteError(f"via {name} differs between the DEFs")
    if added:
        match = re.search(r"^VIAS\s+(\d+)\s*;\n", text, re.M)
        if not match:
            raise RouteError("the DEF has no VIAS section for the router's vias")
        count = int(match.group(1)) + len(added)
        text = text[:match.start()] + f"VIAS {count} ;\n" + "".join("    " + entry + "\n" for entry in added) + \
            text[match.end():]
    Path(args.def_out).write_text(text)
    print(f"eco_routes: spliced {len(replacements)} nets, {len(added)} vias added")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut", help="drop the wires that led only to lost pins")
    cut_parser.add_argument("--def-in", required=True)
    cut_parser.add_argument("--lists", required=True, help="nets.txt of the patch stage")
    cut_parser.add_argument("--tech", required=True, help="technology LEF")
    cut_parser.add_argument("--def-out", required=True)
    cut_parser.add_argument("--report", required=True)
    splice_parser = commands.add_parser("splice", help="take the rerouted nets' wires from the router's DEF")
    splice_parser.add_argument("--def-in", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--lists", required=True)
    splice_parser.add_argument("--def-out", required=True)
    args = parser.parse_args()
    try:
        cut(args) if args.command == "cut" else splice(args)
    except (RouteError, OSError, ValueError, AttributeError) as error:
        sys.exit(f"eco_routes: {error}")


if __name__ == "__main__":
    main()
