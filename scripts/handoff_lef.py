#!/usr/bin/env python3
"""Supply pins, openings and checks of a level's hand-off abstract:
handoff_lef.py supply ABSTRACT.lef --straps STRAPS.tsv
handoff_lef.py open ABSTRACT.lef --tech TECH.lef
handoff_lef.py check ABSTRACT.lef --def FINAL.def --strap-layers M8 M9 [--supply-layers ...]"""

import argparse
import re
import sys
from pathlib import Path

import cut_pin_obstructions


class LefError(Exception):
    pass


SUPPLY_USES = {"POWER": "VDD", "GROUND": "VSS"}
STRIPE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW) (\S+) (\d+) .*?\+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
GRID = 0.0005  # half a database unit, in um


# LEF
def read_lef(text):
    """Pins with direction, use and shapes, the obstructions by layer, and the size."""
    pins, obstructions = {}, {}
    size = None
    pin = None
    in_obstruction = False
    layer = None
    for number, line in enumerate(text.splitlines(), start=1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            pin["name"] = words[1]
            layer = None
        elif words[0] == "OBS":
            in_obstruction = True
            layer = None
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER" and (pin is not None or in_obstruction):
            layer = words[1]
        elif words[0] == "RECT" and (pin is not None or in_obstruction):
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise LefError(f"line {number}: unreadable rectangle: {line.strip()}") from None
            if layer is None:
                raise LefError(f"line {number}: a rectangle before any LAYER")
            if pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif words[0] == "POLYGON" and (pin is not None or in_obstruction):
            raise LefError(f"line {number}: polygons are not read")
    if size is None:
        raise LefError("the abstract has no SIZE")
    return pins, obstructions, size


def read_straps(path):
    straps = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["net", "layer"]:
        raise LefError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            straps.append((fields[0], fields[1], tuple(float(value) for value in fields[2:6])))
        except (IndexError, ValueError):
            raise LefError(f"{path}:{number}: unreadable strap '{line}'") from None
    if not straps:
        raise LefError(f"{path} lists no strap")
    return straps


# SUPPLY PINS
def replace_supply_pins(text, straps):
    """Each supply pin's ports become one port with the net's straps."""
    output = []
    pin = None
    use = None
    in_port = False
    replaced = set()
    for line in text.splitlines():
        words = line.replace(";", " ;").split()
        if words[:1] == ["PIN"]:
            pin, use, in_port = words[1], None, False
        elif pin is not None and words[:2] == ["END", pin]:
            if use in SUPPLY_USES:
                indent = re.match(r"\s*", line).group(0)
                output += port_lines(indent + "  ", [strap for strap in straps if strap[0] == pin])
                replaced.add(pin)
            pin = None
        elif pin is not None and words[:1] == ["USE"]:
            use = words[1]
        if pin is not None and use in SUPPLY_USES:
            if words[:1] == ["PORT"]:
                in_port = True
                continue
            if in_port:
                if words[:1] == ["END"]:
                    in_port = False
                continue
        output.append(line)
    missing = {strap[0] for strap in straps} - replaced
    if missing:
        raise LefError(f"no supply pin in the abstract for {', '.join(sorted(missing))}")
    return "\n".join(output) + "\n"


def port_lines(indent, straps):
    lines = [f"{indent}PORT"]
    for layer in sorted({strap[1] for strap in straps}):
        lines.append(f"{indent}  LAYER {layer} ;")
        for _, _, (x1, y1, x2, y2) in (strap for strap in straps if strap[1] == layer):
            lines.append(f"{indent}    RECT  {x1:.10g} {y1:.10g} {x2:.10g} {y2:.10g} ;")
    lines.append(f"{indent}END")
    return lines


# OPENINGS
def spacings(tech_text):
    """Each routing layer's spacing. Layers with a spacing table alone take
    its widest entry, which the wide supply straps need."""
    found = {}
    for name, body in re.findall(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1", tech_text, re.S | re.M):
        table = re.search(r"^\s*SPACINGTABLE(.*?);", body, re.S | re.M)
        if re.search(r"^\s*TYPE ROUTING", body, re.M) and table:
            rows = re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1))
            if rows:
                found[name] = max(float(value) for row in rows for value in row.split())
    found.update(cut_pin_obstructions.layer_spacings(tech_text))
    return found


def open_pins(lef_text, tech_text):
    try:
        text, cut_count, shape_count = cut_pin_obstructions.cut(lef_text, spacings(tech_text))
    except cut_pin_obstructions.LefError as error:
        raise LefError(str(error)) from None
    return text, cut_count, shape_count


# DEF
def read_def(path):
    """Ports with direction, supply stripes by net and layer, and the routing layers used."""
    ports = {}
    stripes = []
    layers_used = set()
    units = None
    section = None
    special_net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "SPECIALNETS", "NETS"):
                section = None
            elif section == "PINS" and words[0] == "-":
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                ports[words[1]] = (direction, use)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    special_net = words[1]
                layers_used.update(routed_layers(line))
                found = STRIPE.search(line)
                if found:
                    layer, width, x1, y1, x2, y2 = found.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    stripes.append((special_net, layer, int(width), int(x1), int(y1), int(x2), int(y2)))
            elif section == "NETS":
                layers_used.update(routed_layers(line))
    if units is None:
        raise LefError(f"{path} has no UNITS DISTANCE MICRONS")
    if not ports:
        raise LefError(f"{path} has no PINS")
    scaled = [(net, layer, width / units, x1 / units, y1 / units, x2 / units, y2 / units)
              for net, layer, width, x1, y1, x2, y2 in stripes]
    return ports, scaled, layers_used


def routed_layers(line):
    return {layer for layer in re.findall(r"(?:^|\s)(?:ROUTED|FIXED|COVER|NEW) (\S+)", line) if layer != "("}


def on_stripe(rect, stripe):
    """Whether a rectangle lies along a stripe's centre line, within its width."""
    _, _, width, x1, y1, x2, y2 = stripe
    left, right = min(x1, x2), max(x1, x2)
    low, high = min(y1, y2), max(y1, y2)
    half = width / 2
    if left == right:
        box = (left - half, low, right + half, high)
    else:
        box = (left, low - half, right, high + half)
    reach = half + GRID
    return (rect[0] >= box[0] - reach and rect[2] <= box[2] + reach and rect[1] >= box[1] - reach
            and rect[3] <= box[3] + reach and (rect[2] - rect[0] > 0) and (rect[3] - rect[1] > 0))


def covers(rects, stripe):
    """Whether the rectangles together span the stripe's length."""
    _, _, _, x1, y1, x2, y2 = stripe
    vertical = x1 == x2
    low, high = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
    spans = sorted((rect[1], rect[3]) if vertical else (rect[0], rect[2])
                   for rect in rects if on_stripe(rect, stripe))
    reached = low
    for start, end in spans:
        if start > reached + GRID:
            return False
        reached = max(reached, end)
    return reached >= high - GRID


def overlap(a, b):
    return a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID


def check(lef_text, def_path, strap_layers, supply_layers):
    pins, obstructions, size = read_lef(lef_text)
    ports, stripes, layers_used = read_def(def_path)
    problems = []

    # Signal pins
    for name, (direction, use) in sorted(ports.items()):
        if use in SUPPLY_USES:
            continue
        pin = pins.get(name)
        if pin is None:
            problems.append(("signal pins", f"port {name} has no pin"))
            continue
        if pin["direction"] != direction:
            problems.append(("signal pins", f"pin {name} is {pin['direction']}, the port {direction}"))
        if not pin["shapes"]:
            problems.append(("signal pins", f"pin {name} has no shape"))
        for layer, rect in pin["shapes"]:
            if any(overlap(rect, blocked) for blocked in obstructions.get(layer, [])):
                problems.append(("obstructions", f"pin {name} lies under an obstruction on {layer}"))
    for name, pin in pins.items():
        if pin["use"] not in SUPPLY_USES and name not in ports:
            problems.append(("signal pins", f"pin {name} is no port of the layout"))

    # Supply pins
    supply_count = 0
    for use, net in SUPPLY_USES.items():
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            problems.append(("supply pins", f"no {use} pin {net}"))
            continue
        net_stripes = [stripe for stripe in stripes if stripe[0] == net and stripe[1] in strap_layers]
        if not net_stripes:
            problems.append(("supply pins", f"the layout has no {net} strap on {' '.join(strap_layers)}"))
        for layer, rect in pin["shapes"]:
            if layer not in supply_layers:
                problems.append(("supply pins", f"{net} has a pin shape on {layer}, outside {' '.join(supply_layers)}"))
            elif layer in strap_layers and not any(on_stripe(rect, stripe) for stripe in net_stripes
                                                   if stripe[1] == layer):
                problems.append(("supply pins", f"{net} pin shape {rect} on {layer} lies on no strap"))
        for stripe in net_stripes:
            if not covers([rect for layer, rect in pin["shapes"] if layer == stripe[1]], stripe):
                problems.append(("supply pins", f"{net} strap on {stripe[1]} from ({stripe[3]:g}, {stripe[4]:g}) to "
                                                 f"({stripe[5]:g}, {stripe[6]:g}) is not a pin"))
        supply_count += len(net_stripes)

    # Obstructions
    for layer in sorted(layers_used):
        if layer not in obstructions:
            problems.append(("obstructions", f"the layout uses {layer} and the abstract does not block it"))
    return problems, {"pins": len(pins), "ports": len(ports), "straps": supply_count,
                      "obstruction_layers": len(obstructions), "size": size}


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    supply = commands.add_parser("supply")
    supply.add_argument("lef", type=Path)
    supply.add_argument("--straps", required=True, type=Path)
    opening = commands.add_parser("open")
    opening.add_argument("lef", type=Path)
    opening.add_argument("--tech", required=True, type=Path)
    checking = commands.add_parser("check")
    checking.add_argument("lef", type=Path)
    checking.add_argument("--def", dest="def_path", required=True, type=Path)
    checking.add_argument("--strap-layers", nargs="+", required=True)
    checking.add_argument("--supply-layers", nargs="+")
    args = parser.parse_args()
    try:
        text = args.lef.read_text()
        if args.command == "supply":
            args.lef.write_text(replace_supply_pins(text, read_straps(args.straps)))
            return 0
        if args.command == "open":
            text, cut_count, shape_count = open_pins(text, args.tech.read_text())
            args.lef.write_text(text)
            print(f"{args.lef}: {shape_count} pin shapes, {cut_count} obstructions opened over them")
            return 0
        problems, counts = check(text, args.def_path, args.strap_layers, args.supply_layers or args.strap_layers)
    except (LefError, OSError) as error:
        print(f"handoff_lef.py: {error}", file=sys.stderr)
        return 1
    print(f"{args.lef}: {counts['pins']} pins for {counts['ports']} ports, {counts['straps']} supply straps on "
          f"{' '.join(args.strap_layers)}, obstructions on {counts['obstruction_layers']} layers, "
          f"{counts['size'][0]:g} x {counts['size'][1]:g} um")
    for category in dict.fromkeys(category for category, _ in problems):
        found = [text for kind, text in problems if kind == category]
        print(f"  {category}: {len(found)} faults")
        for text in found[:5]:
            print(f"    {text}")
    print("ABSTRACT CHECK " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
