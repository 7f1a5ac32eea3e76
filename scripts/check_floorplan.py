#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path


class CheckError(Exception):
    pass


# INPUTS

def read_config(level):
    path = Path(f"flow/{level}/config.tcl")
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split(";#")[0].strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"set\s+(\w+)\s+(.+)$", line)
        if not match:
            continue
        name, text = match.groups()
        values[name] = text.strip()
    return values


def config_number(config, name):
    if name not in config:
        raise CheckError(f"flow/*/config.tcl sets no {name}")
    try:
        return float(config[name])
    except ValueError:
        raise CheckError(f"{name} is not a number: {config[name]}") from None


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"LEF {path} is missing")
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
                macros[name]["spacer"] = words[1:3] == ["CORE", "SPACER"]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin is not None and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                macros[name]["pins"][pin]["rects"].append(numbers)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path):
    if not Path(path).is_file():
        raise CheckError(f"DEF {path} is missing")
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for words in statements(section("COMPONENTS")):
        entry = {"master": words[1], "status": None, "origin": None, "orient": None}
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            entry["status"] = words[at]
            entry["origin"] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
            entry["orient"] = words[at + 5]
        components[words[0]] = entry
    design["components"] = components

    pins = {}
    for words in statements(section("PINS")):
        entry = {"net": words[words.index("NET") + 1], "use": "SIGNAL", "layer": None, "at": None, "box": None}
        if "USE" in words:
            entry["use"] = words[words.index("USE") + 1]
        if "LAYER" in words:
            at = words.index("LAYER")
            entry["layer"] = words[at + 1]
            entry["box"] = [int(words[at + index]) / scale for index in (3, 4, 7, 8)]
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                entry["at"] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
        pins[words[0]] = entry
    design["pins"] = pins

    blockages = []
    for words in statements(section("BLOCKAGES")):
        numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        kind = words[1] if words[0] == "LAYER" else words[0]
        blockages.append({"kind": words[0], "layer": kind, "box": numbers[-4:]})
    design["blockages"] = blockages

    nets = {}
    for words in statements(section("NETS")):
        # A routed net lists its wires after the first option; only its pins come before.
        if "+" in words:
            words = words[:words.index("+")]
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        nets[words[0]] = connections
    design["nets"] = nets
    return design


# GEOMETRY

def oriented_point(x, y, width, height, orient):
    table = {
        "N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y),
    }
    if orient not in table:
        raise CheckError(f"orientation {orient} is not one of R0, MY, MX, R180")
    return table[orient]


DEF_ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


def pin_centre(macro, orient, origin):
    """Centre of a macro's signal pins in die coordinates."""
    width, height = macro["size"]
    xs, ys = [], []
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            x, y = oriented_point((x1 + x2) / 2, (y1 + y2) / 2, width, height, orient)
            xs.append(origin[0] + x)
            ys.append(origin[1] + y)
    if not xs:
        raise CheckError("a macro has no signal pins in its LEF")
    return sum(xs) / len(xs), sum(ys) / len(ys)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


def union_area(boxes, die):
    """Area that a set of boxes covers inside the die, overlaps counted once."""
    clipped = [[max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3])]
               for box in boxes]
    clipped = [box for box in clipped if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


# SCAN CHAINS

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.readers = {}
        self.driver = {}
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    port = design["pins"].get(pin)
                    continue
                master = macros.get(design["components"].get(inst, {}).get("master"))
                direction = master["pins"].get(pin, {}).get("direction") if master else None
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.readers.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    # Repair may take the kit's clock inverters (CKINVDC) for data nets too.
    def is_repeater(self, inst):
        return re.match(r"(BUF|INV|CKINV|HB)", self.master(inst)) is not None

    def is_inverter(self, inst):
        return re.match(r"(INV|CKINV)", self.master(inst)) is not None

    def follow(self, net, depth=0):
        """Scan inputs and block pins reached from a net through repeaters."""
        found = []
        for inst, pin in self.readers.get(net, []):
            if self.master(inst).startswith("SDFH") and pin == "SI":
                found.append((inst, pin))
            elif self.macros.get(self.master(inst), {}).get("class") == "BLOCK" and pin.startswith("scan_in"):
                found.append((inst, pin))
            elif self.is_repeater(inst) and depth < 32:
                output = self.pin_net.get((inst, "Y"))
                if output:
                    found.extend(self.follow(output, depth + 1))
        return found

    def reaches_port(self, net, port, depth=0):
        if ("PIN", port) in self.design["nets"].get(net, []):
            return True
        for inst, pin in self.readers.get(net, []):
            if self.is_repeater(inst) and depth < 32:
                output = self.pin_net.get((inst, "Y"))
                if output and self.reaches_port(output, port, depth + 1):
                    return True
        return False

    def source_port(self, net):
        """The port behind a net through repeaters, and whether it arrives inverted."""
        inverted = False
        for _ in range(64):
            if net is None:
                return None, inverted
            ports = [pin for owner, pin in self.design["nets"][net] if owner == "PIN"]
            if ports:
                return ports[0], inverted
            if net not in self.driver:
                return None, inverted
            owner, _ = self.driver[net]
            if not self.is_repeater(owner):
                return None, inverted
            inverted ^= self.is_inverter(owner)
            net = self.pin_net.get((owner, "A"))
        return None, inverted

    def clock_port(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in self.design["nets"][net] if owner == "PIN"]
            if ports:
                return ports[0]
            if net not in self.driver:
                return None
            owner, _ = self.driver[net]
            net = self.pin_net.get((owner, "CLK")) or self.pin_net.get((owner, "A"))
        return None


def trace_chain(netlist, index, blocks):
    head, tail = f"scan_in[{index}]", f"scan_out[{index}]"
    net = netlist.pin_net.get(("PIN", head))
    if net is None:
        raise CheckError(f"chain {index}: {head} drives nothing")
    flops, visited_blocks = [], []
    for _ in range(200000):
        if netlist.reaches_port(net, tail):
            return flops, visited_blocks
        steps = netlist.follow(net)
        if len(steps) != 1:
            raise CheckError(f"chain {index}: net {net} reaches {len(steps)} scan inputs, not one")
        inst, pin = steps[0]
        if inst in blocks:
            visited_blocks.append(inst)
            net = netlist.pin_net.get((inst, pin.replace("scan_in", "scan_out")))
        else:
            flops.append(inst)
            net = netlist.pin_net.get((inst, "QN"))
        if net is None:
            raise CheckError(f"chain {index}: {inst} has no output net")
    raise CheckError(f"chain {index} does not end")


# CHECKS

def check(level, def_path, limits_path, stage="place"):
    config = read_config(level)
    failures, figures = [], {}

    def expect(condition, text):
        if not condition:
            failures.append(text)

    limits = tomllib.loads(Path(limits_path).read_text())
    lef_paths = os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
    if not lef_paths:
        raise CheckError("CELL_LEFS and MACRO_LEFS name no LEF files")
    macros = read_lefs(lef_paths)
    design = read_def(def_path)
    components = design["components"]
    unplaced = []
    for name, entry in components.items():
        if entry["master"] not in macros:
            raise CheckError(f"{name} is a {entry['master']}, which no LEF holds")
        if entry["status"] is None:
            unplaced.append(name)
    expect(not unplaced, f"{len(unplaced)} cells are not placed, such as {unplaced[:3]}")

    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    figures["die_um"] = f"{width:.3f} x {height:.3f}"

    # Routing layers
    top_layer = limits.get("routing", {}).get("top_layer")
    expect(top_layer is not None, "the limits give no routing top layer")
    expect(config.get("max_routing_layer") == top_layer,
           f"max_routing_layer is {config.get('max_routing_layer')}, the limit is {top_layer}")
    layer_number = lambda name: int(name[1:])
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["layer"] is None:
            continue
        expect(layer_number(pin["layer"]) <= layer_number(top_layer),
               f"pin {name} is on {pin['layer']}, above {top_layer}")

    # Utilization
    blocks = {name for name, entry in components.items() if macros[entry["master"]]["class"] == "BLOCK"}
    cell_area = sum(macros[entry["master"]]["size"][0] * macros[entry["master"]]["size"][1]
                    for name, entry in components.items()
                    if name not in blocks and not macros[entry["master"]].get("spacer"))
    taken = []
    halo = config_number(config, "macro_halo") if blocks else 0.0
    for name in blocks:
        entry = components[name]
        macro_width, macro_height = macros[entry["master"]]["size"]
        gap = config_number(config, "tile_halo") if entry["master"] == "mlse_tile" else halo
        x, y = entry["origin"]
        taken.append([x - gap, y - gap, x + macro_width + gap, y + macro_height + gap])
    if "keepout_size" in config:
        size = config_number(config, "keepout_size")
        offset = [float(value) for value in re.findall(r"-?[\d.]+", config.get("keepout_offset", ""))]
        left, bottom = (x1 + x2) / 2 + offset[0], (y1 + y2) / 2 + offset[1]
        taken.append([left, bottom, left + size, bottom + size])
    free_area = width * height - union_area(taken, design["die"])
    utilization = cell_area / free_area
    figures["cell_area_um2"] = f"{cell_area:.1f}"
    figures["free_area_um2"] = f"{free_area:.1f}"
    figures["utilization"] = f"{utilization:.3f}"
    target = config_number(config, "target_utilization")
    # Placement leaves room for the tree and the repairs that come after it. The
    # target holds after the tree and hold repair, and repair on routed wires
    # may add up to two points more by the end.
    high = target + (0.01 if stage == "place" else 0.02)
    expect(target - 0.08 <= utilization <= high,
           f"utilization {utilization:.3f} is outside {target - 0.08:.2f} to {high:.2f} at {stage}")

    if level == "mlse_tile":
        check_tile(config, design, expect)
    else:
        check_top(config, design, macros, blocks, expect, figures)

    # Scan chains
    netlist = Netlist(design, macros)
    chains = int(config_number(config, "scan_chains"))
    chained = set()
    sync_pattern = config.get("scan_sync_first_stage", "{}").strip("{}")
    for index in range(chains):
        try:
            flops, visited = trace_chain(netlist, index, blocks)
        except CheckError as error:
            failures.append(str(error))
            continue
        figures[f"chain_{index}"] = f"{len(flops)} flops, {len(visited)} blocks"
        chained.update(flops)
        if flops and sync_pattern and re.search(sync_pattern, flops[-1]):
            failures.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")
        clocks = {netlist.clock_port(inst) for inst in flops}
        expect(len(clocks) <= 1, f"chain {index} crosses clocks {sorted(map(str, clocks))}")
        if level == "mlse_top":
            expected = [f"u_tile_{tile}" for tile in range(8)] if index < 8 else []
            expect(visited == expected, f"chain {index} passes the blocks {visited}, not {expected}")
            expect(clocks <= ({"hclk"} if index == 8 else {"clk"}), f"chain {index} runs on {clocks}")
    spares = check_spares(design, macros, netlist, expect, figures)
    enable = config.get("scan_enable")
    gates = [name for name, entry in components.items()
             if entry["master"].startswith(("ICG", "SDFH")) and name not in spares]
    stray = [name for name in gates
             if netlist.source_port(netlist.pin_net.get((name, "SE"))) != (enable, False)]
    expect(not stray, f"{len(stray)} of {len(gates)} clock gates and scan flops take no {enable} on SE, "
           f"such as {stray[:3]}")
    figures["scan_enable_loads"] = str(len(gates))
    scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH")} - spares
    plain_flops = [name for name, entry in components.items() if entry["master"].startswith("DFF")]
    expect(not plain_flops, f"{len(plain_flops)} flops have no scan input, such as {plain_flops[:1]}")
    expect(scan_flops and scan_flops <= chained,
           f"{len(scan_flops - chained)} of {len(scan_flops)} scan flops are in no chain")
    figures["scan_flops"] = str(len(scan_flops))
    return failures, figures


# Spare cells are fixed before placement and every input of theirs, the spare
# flop's clock and scan pins included, is tied. They stay off the chains, so a
# flop that merely carries the name would still fail here on its live inputs.
# A spare that a metal-only ECO has put to use drives a net from its output,
# and only its inputs may leave the tie cells.
def check_spares(design, macros, netlist, expect, figures):
    components = design["components"]
    spares = {name for name in components if name.startswith("spare_")}
    loose = sorted(name for name in spares if components[name]["status"] != "FIXED")
    expect(not loose, f"{len(loose)} spare cells are not fixed, such as {loose[:3]}")
    used = set()
    for name in spares:
        if components[name]["master"].startswith(("TIEHI", "TIELO")):
            continue
        for pin, entry in macros[components[name]["master"]]["pins"].items():
            if entry["direction"] == "OUTPUT" and netlist.pin_net.get((name, pin)) is not None:
                used.add(name)
    untied = []
    for name in sorted(spares - used):
        for pin, entry in macros[components[name]["master"]]["pins"].items():
            if entry["direction"] != "INPUT" or entry["use"] in ("POWER", "GROUND"):
                continue
            driver = netlist.driver.get(netlist.pin_net.get((name, pin)))
            if driver is None or not netlist.master(driver[0]).startswith(("TIEHI", "TIELO")):
                untied.append(f"{name}/{pin}")
    expect(not untied, f"{len(untied)} spare inputs are not on a tie cell, such as {untied[:3]}")
    figures["spare_cells"] = str(len(spares))
    figures["spare_cells_used"] = str(len(used))
    figures["spare_groups"] = str(len({name.split("_")[1] for name in spares}))
    figures["spare_flops"] = str(sum(components[name]["master"].startswith("SDFH") for name in spares))
    return spares


def check_tile(config, design, expect):
    x1, y1, x2, y2 = design["die"]
    edge = config.get("pin_edge")
    expect(edge == "bottom", f"pin edge is {edge}, not the bottom edge that faces the channel")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            expect(False, f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        expect(abs(y - y1) < 0.5, f"pin {name} is not on the bottom edge (y {y:.2f})")
        expect(x >= x2 / 2, f"pin {name} is in the half away from the spine (x {x:.2f})")


def check_top(config, design, macros, blocks, expect, figures):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
    figures["aspect"] = f"{width / height:.3f}"
    expect(abs(width / height - 2.0) < 0.1, f"the die is {width / height:.2f}:1, not 2:1")
    components = design["components"]
    spine = config_number(config, "spine_width")

    # Tiles and their pins
    orient_by_tile = {0: "R0", 1: "R0", 2: "MY", 3: "MY", 4: "MX", 5: "MX", 6: "R180", 7: "R180"}
    for tile, orient in orient_by_tile.items():
        name = f"u_tile_{tile}"
        if name not in components:
            expect(False, f"{name} is missing")
            continue
        entry = components[name]
        expect(DEF_ORIENT.get(entry["orient"]) == orient,
               f"{name} is {DEF_ORIENT.get(entry['orient'], entry['orient'])}, not {orient}")
        expect(entry["status"] == "FIXED", f"{name} is not fixed")
        macro = macros[entry["master"]]
        pin_x, pin_y = pin_centre(macro, entry["orient"], entry["origin"])
        tile_x = entry["origin"][0] + macro["size"][0] / 2
        tile_y = entry["origin"][1] + macro["size"][1] / 2
        expect(abs(pin_y - centre_y) < abs(tile_y - centre_y),
               f"{name}'s pins do not face the central channel")
        expect(abs(pin_x - centre_x) < abs(tile_x - centre_x), f"{name}'s pins do not face the spine")
        north = tile < 4
        expect((tile_y > centre_y) == north, f"{name} is not in the {'north' if north else 'south'} row")

    # SRAMs stand in the spine; the sample buffers along its edges face its middle
    srams = [name for name in blocks if not name.startswith("u_tile_")]
    expect(len(srams) == 12, f"{len(srams)} SRAMs, not 12")
    buffers = [name for name in srams if components[name]["master"] == "fakeram_256x64"]
    expect(len(buffers) == 8, f"{len(buffers)} sample buffers, not 8")
    for name in srams:
        entry = components[name]
        macro = macros[entry["master"]]
        expect(entry["status"] == "FIXED", f"{name} is not fixed")
        left = entry["origin"][0]
        right = left + macro["size"][0]
        expect(centre_x - spine / 2 - 0.01 <= left and right <= centre_x + spine / 2 + 0.01,
               f"{name} is not in the spine")
        if name not in buffers:
            continue
        pin_x, _ = pin_centre(macro, entry["orient"], entry["origin"])
        middle = (left + right) / 2
        expect(abs(pin_x - centre_x) < abs(middle - centre_x),
               f"{name}'s pins face away from the middle of the spine")
        expect(abs(middle - centre_x) > spine / 4, f"{name} is not at an edge of the spine")

    # Keep-out
    size = config_number(config, "keepout_size")
    keepout = [centre_x - 15, centre_y + 40, centre_x - 15 + size, centre_y + 40 + size]
    figures["keepout"] = " ".join(f"{value:.2f}" for value in keepout)
    for name, entry in components.items():
        if entry["origin"] is None:
            continue
        macro_width, macro_height = macros[entry["master"]]["size"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        box = [entry["origin"][0], entry["origin"][1],
               entry["origin"][0] + macro_width, entry["origin"][1] + macro_height]
        expect(overlap(box, keepout) == 0, f"{name} lies in the keep-out")
    placement = [block for block in design["blockages"] if block["kind"] == "PLACEMENT"]
    expect(any(covers(block["box"], keepout) for block in placement), "the keep-out has no placement blockage")
    for layer in ("M1", "M2", "M3", "M4"):
        routing = [block for block in design["blockages"] if block["kind"] == "LAYER" and block["layer"] == layer]
        expect(any(covers(block["box"], keepout) for block in routing), f"the keep-out has no {layer} blockage")

    # Pin sides
    channel_low, channel_high = centre_y - 12, centre_y + 12
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            expect(False, f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        if name.startswith("in_"):
            expect(abs(x - x1) < 0.5 and channel_low <= y <= channel_high, f"pin {name} is not west at the channel")
        elif name.startswith("out_"):
            expect(abs(x - x2) < 0.5 and channel_low <= y <= channel_high, f"pin {name} is not east at the channel")
        else:
            expect(abs(y - y2) < 0.5 and abs(x - centre_x) <= spine / 2, f"pin {name} is not north at the spine")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["mlse_tile", "mlse_top"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limits", help="the level's locked limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--stage", choices=["place", "final"], default="place",
                        help="the stage that wrote the DEF: a placed or a finished level")
    arguments = parser.parse_args()
    limits = arguments.limits or f"signoff/{arguments.level}.limits.toml"
    try:
        failures, figures = check(arguments.level, arguments.def_path, limits, arguments.stage)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: FAIL {arguments.level}: cannot check: {error}")
        return 1
    for name, value in figures.items():
        print(f"{arguments.level} {name} {value}")
    for failure in failures:
        print(f"check_floorplan: FAIL {arguments.level}: {failure}")
    if failures:
        return 1
    print(f"check_floorplan: PASS {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
