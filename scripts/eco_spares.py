#!/usr/bin/env python3
"""Metal-only patch of a routed netlist: the pins to move onto new logic, and that logic on spare cells."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import FUNCTION_TOKEN, Design, compile_function, read_functions, stimulus_for  # noqa: E402
from netlist import NetlistError, is_inverter, is_repeater, plain, read_lef_pins, read_verilog  # noqa: E402

# How far back from a changed endpoint a pin may lie to be moved, in gates.
SEARCH_DEPTH = 3


# SIMULATION WITH A FORCED PIN
class Forced:
    """Values of the routed netlist's nets with one input pin held at 0 or 1."""

    def __init__(self, design, functions, mask):
        self.design = design
        self.functions = functions
        self.mask = mask

    def fanout(self, inst):
        """Logic cells after inst, and the endpoints that they reach."""
        connect = self.design.connect
        cells, endpoints, work = {inst}, set(), [inst]
        while work:
            current = work.pop()
            master, pins = self.design.module.instances[current]
            for pin, bits in pins.items():
                if self.design.directions[master].get(pin) != "output":
                    continue
                for reader, reader_pin in connect.readers.get(bits[0], []):
                    if reader in ("port", "assign"):
                        endpoints.add(("port", reader_pin))
                    elif self.design.cell_kind(reader) == "logic":
                        if reader not in cells:
                            cells.add(reader)
                            work.append(reader)
                    else:
                        endpoints.add((reader, reader_pin))
        return cells, endpoints

    def values(self, inst, pins, constant, cells, nets):
        """Each net of nets with inst's pins held at constant (0 or mask)."""
        design = self.design
        memo = {}

        def value(net):
            net = design.resolve(net)
            if net in memo:
                return memo[net]
            driver = design.connect.driver.get(net)
            if driver is None or driver[0] in ("port", "assign") or driver[0] not in cells:
                return design.values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                source, out_pin = design.connect.driver[current]
                if source not in cells:
                    memo[current] = design.values[current]
                    stack.pop()
                    continue
                inputs = list(design.inputs(source))
                pending = [design.resolve(bit) for name, bit in inputs
                           if not (source == inst and name in pins) and design.resolve(bit) not in memo
                           and design.connect.driver.get(design.resolve(bit), ("port",))[0] in cells]
                if pending:
                    stack.extend(pending)
                    continue
                env = {}
                for name, bit in inputs:
                    bit = design.resolve(bit)
                    if source == inst and name in pins:
                        env[name] = constant
                    elif bit in memo:
                        env[name] = memo[bit]
                    else:
                        env[name] = design.values[bit]
                master = design.connect.master(source)
                memo[current] = self.functions[(master, out_pin)](env, self.mask)
                stack.pop()
            return memo[net]

        return {net: value(net) for net in nets}


# RECTIFICATION
def all_values(design, functions, stimulus, mask):
    """Simulates every net that a logic cell, a register or a port drives."""
    for net in list(design.connect.driver):
        if design.connect.driver[net][0] != "assign":
            design.value(net, functions, stimulus, mask)
    return design.values


def candidate_pins(design, start_nets, depth):
    """Input pins of the logic cells within depth gates of the start nets.

    The pins of one cell on one net move together: a cell that reads the net
    twice would otherwise see two functions of it.
    """
    found, frontier = [], list(start_nets)
    seen = set()
    for _ in range(depth):
        following = []
        for net in frontier:
            driver = design.connect.driver.get(design.resolve(net))
            if driver is None or driver[0] in ("port", "assign"):
                continue
            inst = driver[0]
            if design.cell_kind(inst) != "logic" or inst in seen:
                continue
            seen.add(inst)
            on_net = {}
            for pin, bit in design.inputs(inst):
                on_net.setdefault(design.resolve(bit), []).append(pin)
                following.append(bit)
            found.extend((inst, pins, net) for net, pins in on_net.items())
        frontier = following
    return found


def wire_layers(def_path):
    """The highest metal of each net's wires in a routed DEF, as a number."""
    text = Path(def_path).read_text()
    section = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise NetlistError(f"{def_path} has no NETS section")
    tops = {}
    for entry in re.findall(r"^\s*-\s.*?;\s*$", section.group(1), re.S | re.M):
        name = entry.split()[1].replace("\\", "")
        layers = [int(number) for number in re.findall(r"\b(?:ROUTED|NEW)\s+M(\d+)", entry)]
        layers += [int(pair[1]) for pair in re.findall(r"\bVIA(\d)(\d)\b", entry)]
        tops[name] = max(layers, default=0)
    return tops


def rectify(routed, revised, changed, functions, seed, usable):
    stimulus, mask = stimulus_for(seed)
    routed_points = routed.endpoints()
    revised_points = revised.endpoints()
    for point in changed:
        if point not in routed_points or point not in revised_points:
            raise NetlistError(f"changed endpoint {point} is missing from a netlist")
    targets = {point: revised.value(revised_points[point], functions, stimulus, mask) for point in changed}
    all_values(routed, functions, stimulus, mask)

    # Only nets whose wires stay on the patch's layers can take a new pin, since
    # each such net is routed again whole.
    by_value, equals = {}, {}
    for net, value in sorted(routed.values.items()):
        if routed.connect.driver.get(net, ("assign",))[0] != "assign" and usable(net):
            by_value.setdefault(value, net)
            equals.setdefault(value, []).append(net)

    # Each pin near a changed endpoint whose fan-out reaches changed endpoints
    # alone is a place where a new function can go. The function is fixed where
    # the endpoints observe the pin, and free elsewhere.
    forced = Forced(routed, functions, mask)
    endpoint_of = {}
    for point in changed:
        if not point.startswith("pin "):
            raise NetlistError(f"changed endpoint {point} is no cell pin, which spare cells cannot rectify")
        _, inst, pin = point.split(" ", 2)
        endpoint_of[(inst, pin)] = point
    start = [routed_points[point] for point in changed]
    candidates = []
    for inst, pins, net in candidate_pins(routed, start, SEARCH_DEPTH):
        cells, reached = forced.fanout(inst)
        points = set()
        for reader, reader_pin in reached:
            key = (plain(reader), reader_pin)
            if key not in endpoint_of:
                points = None
                break
            points.add(endpoint_of[key])
        if not points:
            continue
        nets = {routed_points[point] for point in points}
        low = forced.values(inst, pins, 0, cells, nets)
        high = forced.values(inst, pins, mask, cells, nets)
        need_low, need_high = mask, mask
        for point in points:
            endpoint_net = routed.resolve(routed_points[point])
            need_low &= ~(low[endpoint_net] ^ targets[point]) & mask
            need_high &= ~(high[endpoint_net] ^ targets[point]) & mask
        if (need_low | need_high) != mask:
            continue
        candidates.append({"inst": inst, "pins": pins, "net": net, "points": sorted(points),
                           "must_high": need_high & ~need_low & mask, "must_low": need_low & ~need_high & mask})
    covered = set()
    for candidate in candidates:
        covered.update(candidate["points"])
    if covered != set(changed):
        raise NetlistError(f"no pin within {SEARCH_DEPTH} gates can rectify {sorted(set(changed) - covered)[:5]}")

    # The new function at a pin is the old net combined with one signal of the
    # revised netlist. The signal that serves the most pins is taken.
    signals = {}
    for net in revised.values:
        driver = revised.connect.driver.get(net)
        if driver is not None and driver[0] != "assign":
            signals[net] = revised.values[net]

    def fits(candidate, signal):
        old = routed.values[candidate["net"]]
        high, low = candidate["must_high"], candidate["must_low"]
        for name, value in (("and", signal), ("and_not", ~signal & mask)):
            if not high & ~old & mask and not high & ~value & mask and not low & old & value:
                return name
        for name, value in (("or", signal), ("or_not", ~signal & mask)):
            if not low & old and not low & value and not high & ~old & ~value & mask:
                return name
        return None

    best = None
    for signal, value in signals.items():
        if value in (0, mask):
            continue
        served = [candidate for candidate in candidates if fits(candidate, value)]
        points = set()
        for candidate in served:
            points.update(candidate["points"])
        if points != set(changed):
            continue
        score = (len(served), -cone_size(revised, signal))
        if best is None or score > best[0]:
            best = (score, signal, served)
    if best is None:
        raise NetlistError("no single revised signal rectifies every changed endpoint")
    _, signal, served = best

    # Pins on one old net share one new net. The fewest groups that cover every
    # endpoint are taken, largest first.
    groups = {}
    for candidate in served:
        key = (candidate["net"], fits(candidate, signals[signal]))
        groups.setdefault(key, []).append(candidate)
    # A pin whose endpoints another group already serves stays where it is, so
    # that no endpoint sees two moved pins.
    chosen, left = [], set(changed)

    def open_members(members):
        return [candidate for candidate in members if set(candidate["points"]) <= left]

    while left:
        key, members = max(groups.items(), key=lambda item: (
            len({point for candidate in open_members(item[1]) for point in candidate["points"]}), len(item[1]), item[0]))
        members = open_members(members)
        if not members:
            raise NetlistError("the pin groups do not cover every changed endpoint")
        for candidate in members:
            left -= set(candidate["points"])
        chosen.append((key, members))
        del groups[key]
    return signal, chosen, by_value, equals, mask


def repeater_source(design, net):
    """The net at the head of a net's buffer and inverter chain, and the chain's parity."""
    net = design.resolve(net)
    inverted = False
    seen = set()
    while True:
        driver = design.connect.driver.get(net)
        if driver is None or driver[0] in ("port", "assign") or net in seen:
            return net, inverted
        master = design.connect.master(driver[0])
        if not is_repeater(master):
            return net, inverted
        seen.add(net)
        inverted ^= is_inverter(master)
        net = design.resolve(design.module.instances[driver[0]][1]["A"][0])


def cone_size(design, net, limit=200):
    seen, work = set(), [net]
    while work and len(seen) < limit:
        current = design.resolve(work.pop())
        if current in seen or design.boundary(current) is not None:
            continue
        seen.add(current)
        inst, _ = design.connect.driver[current]
        work.extend(bit for _, bit in design.inputs(inst))
    return len(seen)


# PATCH LOGIC
def liberty_to_verilog(text, operands):
    out = []
    for token in FUNCTION_TOKEN.findall(text):
        token = token.strip()
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "'":
            raise NetlistError(f"postfix complement in {text!r}")
        elif token in ("0", "1"):
            out.append("1'b" + token)
        else:
            out.append(operands[token])
    return "".join(out)


class Builder:
    """The patch as a small module: existing nets in, moved pins' new nets out."""

    def __init__(self, routed, revised, liberty, by_value, mask):
        self.routed = routed
        self.revised = revised
        self.liberty = liberty
        self.by_value = by_value
        self.mask = mask
        self.inputs = {}
        self.wires = {}
        self.group = None
        self.used = {}
        self.lines = {}

    def start(self, group):
        """Each group of pins gets logic of its own, so that no spare drives far."""
        self.group = group
        self.used[group] = []
        self.lines[group] = []

    def existing(self, net):
        if net not in self.inputs:
            self.inputs[net] = f"in_{len(self.inputs)}"
        if self.inputs[net] not in self.used[self.group]:
            self.used[self.group].append(self.inputs[net])
        return self.inputs[net]

    def signal(self, net, fixed):
        """An expression for a revised net, from existing nets where they match.

        Nets whose value fixed names stand as constants there.
        """
        net = self.revised.resolve(net)
        value = self.revised.values[net]
        if value in fixed:
            return fixed[value]
        # Where both polarities exist, the patch reads the complement, so that
        # the mapping builds on NAND gates and inverters, whose x1 spares rise
        # faster than NOR gates into the moved pins.
        if ~value & self.mask in self.by_value:
            return "~" + self.existing(self.by_value[~value & self.mask])
        if value in self.by_value:
            return self.existing(self.by_value[value])
        key = (self.group, net, tuple(sorted(fixed.items())))
        if key in self.wires:
            return self.wires[key]
        if self.revised.boundary(net) is not None:
            raise NetlistError(f"revised source {self.revised.boundary(net)} has no net in the routed netlist")
        inst, out_pin = self.revised.connect.driver[net]
        master = self.revised.connect.master(inst)
        operands = {pin: "(" + self.signal(bit, fixed) + ")" for pin, bit in self.revised.inputs(inst)}
        name = f"node_{len(self.wires)}"
        self.wires[key] = name
        self.lines[self.group].append(f"  assign {name} = {liberty_to_verilog(self.liberty[(master, out_pin)], operands)};")
        return name

    def combine(self, old_net, kind, signal):
        """The old net with the signal, which sees the old net as a constant.

        Each group of pins then takes its own net through one gate, and the
        signal's cone keeps no copy of the old net's function.
        """
        value = self.routed.values[old_net]
        held = "1'b1" if kind.startswith("and") else "1'b0"
        other = "1'b0" if kind.startswith("and") else "1'b1"
        term = self.signal(signal, {value: held, ~value & self.mask: other})
        if kind.endswith("_not"):
            term = f"~({term})"
        operator = "&" if kind.startswith("and") else "|"
        # The old net itself may run above the patch's layers; any net of its
        # function on them serves.
        if value not in self.by_value:
            raise NetlistError(f"no net on the patch's layers carries the function of {plain(old_net)}")
        return f"{self.existing(self.by_value[value])} {operator} ({term})"


def write_patch(args):
    directions = read_lef_pins(args.lefs)
    routed = Design(args.routed, args.top, directions, set(args.macros))
    revised = Design(args.revised, args.top, directions, set(args.macros))
    liberty = read_functions(args.libs)
    functions = {key: compile_function(text) for key, text in liberty.items()}
    changed = json.loads(Path(args.cones).read_text())["changed_endpoints"]
    tops = wire_layers(args.routed_def)
    top_layer = int(args.top_layer.lstrip("M"))

    def usable(net):
        name = plain(net)
        if name not in tops:
            raise NetlistError(f"net {name} is not in {args.routed_def}")
        return tops[name] <= top_layer

    signal, chosen, by_value, equals, mask = rectify(routed, revised, changed, functions, args.seed, usable)

    # The layout gives the nearest spares to the groups that come first: those
    # that feed a clock gate's enable, whose clock pin stands a subtree ahead of
    # its registers, then the groups with the most pins, whose last gate drives
    # the most load.
    def urgency(item):
        points = [point for candidate in item[1] for point in candidate["points"]]
        gates = sum(1 for point in points if routed.cell_kind(point.split(" ")[1]) == "gate")
        return (-gates, -sum(len(candidate["pins"]) for candidate in item[1]), item[0])

    chosen.sort(key=urgency)
    # No net after a moved pin may feed the patch, or the patch would close a loop.
    after = set()
    forced = Forced(routed, functions, mask)
    for _, members in chosen:
        for candidate in members:
            cells, _ = forced.fanout(candidate["inst"])
            for inst in cells:
                master, pins = routed.module.instances[inst]
                after.update(routed.resolve(bits[0]) for pin, bits in pins.items()
                             if bits and routed.directions[master].get(pin) == "output")
    for value in list(equals):
        equals[value] = [net for net in equals[value] if routed.resolve(net) not in after]
        if equals[value]:
            by_value[value] = equals[value][0]
        else:
            del equals[value]
            by_value.pop(value, None)
    builder = Builder(routed, revised, liberty, by_value, mask)
    outputs, moves = [], []
    for index, ((old_net, kind), members) in enumerate(chosen):
        name = f"out_{index}"
        builder.start(name)
        outputs.append({"port": name, "module": f"{args.module}_{index}", "old_net": plain(old_net), "kind": kind,
                        "pins": sum(len(candidate["pins"]) for candidate in members)})
        builder.lines[name].append(f"  assign {name} = {builder.combine(old_net, kind, signal)};")
        for candidate in members:
            for pin in candidate["pins"]:
                moves.append({"inst": plain(candidate["inst"]), "pin": pin, "old_net": plain(old_net), "port": name})

    with open(args.verilog, "w") as out:
        for output in outputs:
            port = output["port"]
            ports = builder.used[port] + [port]
            out.write(f"module {output['module']} ({', '.join(ports)});\n")
            for name in builder.used[port]:
                out.write(f"  input {name};\n")
            out.write(f"  output {port};\n")
            for key, wire in builder.wires.items():
                if key[0] == port:
                    out.write(f"  wire {wire};\n")
            out.write("\n".join(builder.lines[port]) + "\nendmodule\n\n")
    Path(args.report).write_text(json.dumps({
        "signal": signal,
        "inputs": {port: plain(net) for net, port in builder.inputs.items()},
        # Nets of the routed netlist that carry an input's signal through
        # buffers and inverter pairs, so that the layout can take the one
        # nearest to its spare cell. Nets that only simulate alike are left out,
        # since random patterns cannot prove them equal.
        "equal_nets": {port: [plain(other) for other in equals[routed.values[net]]
                              if repeater_source(routed, other) == repeater_source(routed, net)]
                       for net, port in builder.inputs.items()},
        "outputs": outputs,
        "moves": moves,
        "changed_endpoints": changed,
    }, indent=2) + "\n")
    print(f"eco_spares: {len(changed)} changed endpoints, {len(moves)} pins move onto {len(outputs)} new nets, "
          f"{len(builder.wires)} revised gates copied, one module per net")


# SPARE CELLS FOR THE MAPPED PATCH
def write_layout(args):
    report = json.loads(Path(args.report).read_text())
    modules = {}
    for path in args.mapped:
        modules.update(read_verilog(path))
    allowed = set(args.spare_masters)
    inputs = report["inputs"]
    outputs = {output["port"] for output in report["outputs"]}

    cells, pins = [], []
    for index, output in enumerate(report["outputs"]):
        if output["module"] not in modules:
            raise NetlistError(f"no mapped module {output['module']}")
        module = modules[output["module"]]
        prefix = f"g{index}"

        # A tie cell of the mapped patch is the spare group's own high or low net.
        tied = {}
        for name, (master, connections) in module.instances.items():
            if master.startswith("TIEHI"):
                tied.update({bits[0]: "high" for bits in connections.values()})
            elif master.startswith("TIELO"):
                tied.update({bits[0]: "low" for bits in connections.values()})

        def source(bit):
            if bit in ("1'b0", "1'h0"):
                return ["tie", "low"]
            if bit in ("1'b1", "1'h1"):
                return ["tie", "high"]
            if bit in tied:
                return ["tie", tied[bit]]
            if bit in inputs:
                return ["input", bit]
            if bit in outputs:
                return ["new", f"eco_{bit}"]
            return ["new", f"eco_{prefix}_{plain(bit)}"]

        driven = set(outputs) | set(tied)
        for name, (master, connections) in module.instances.items():
            for pin, bits in connections.items():
                if bits and re.match(r"^[YQ]", pin):
                    driven.add(bits[0])
        for name, (master, connections) in sorted(module.instances.items()):
            if master.startswith("TIE"):
                continue
            if master not in allowed:
                raise NetlistError(f"{name} is a {master}, which no spare group holds")
            cells.append([f"{prefix}_{plain(name)}", master])
            for pin, bits in sorted(connections.items()):
                if not bits:
                    raise NetlistError(f"{name} has pin {pin} unconnected")
                if not re.match(r"^[YQ]", pin) and bits[0] not in inputs and bits[0] not in driven and \
                        not bits[0].startswith("1'"):
                    raise NetlistError(f"{name}/{pin} reads {bits[0]}, which nothing drives")
                pins.append([f"{prefix}_{plain(name)}", pin, *source(bits[0])])
        for left, right in module.assigns:
            raise NetlistError(f"the mapped patch joins {left} to {right} by an assignment, which no spare cell makes")
    moves = [[move["inst"], move["pin"], f"eco_{move['port']}", move["old_net"]] for move in report["moves"]]

    def tcl(items):
        return "{" + " ".join("{" + " ".join(f"{{{part}}}" for part in item) + "}" for item in items) + "}"

    with open(args.tcl, "w") as out:
        out.write(f"set eco_cells {tcl(cells)}\n")
        out.write(f"set eco_cell_pins {tcl(pins)}\n")
        out.write(f"set eco_moves {tcl(moves)}\n")
        out.write("set eco_inputs [dict create " + " ".join(
            port + " {" + " ".join(f"{{{net}}}" for net in report["equal_nets"][port]) + "}"
            for port in sorted(inputs)) + "]\n")
    counts = {}
    for _, master in cells:
        counts[master] = counts.get(master, 0) + 1
    print("eco_spares: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) +
          f" for {len(moves)} moved pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("patch", help="find the pins to move and write the new logic as a module")
    patch.add_argument("--routed", required=True, help="the routed database's netlist")
    patch.add_argument("--revised", required=True, help="the netlist of the changed RTL")
    patch.add_argument("--cones", required=True, help="the changed endpoints, from eco_cones.py")
    patch.add_argument("--routed-def", required=True, help="the routed database's DEF, for each net's layers")
    patch.add_argument("--top-layer", required=True, help="the highest metal that the patch may route on")
    patch.add_argument("--top", required=True)
    patch.add_argument("--lefs", nargs="+", required=True)
    patch.add_argument("--macros", nargs="*", default=[])
    patch.add_argument("--libs", nargs="+", required=True)
    patch.add_argument("--seed", type=int, default=1)
    patch.add_argument("--module", default="eco_patch")
    patch.add_argument("--verilog", required=True)
    patch.add_argument("--report", required=True)
    layout = commands.add_parser("layout", help="turn the patch mapped onto spare types into the layout's lists")
    layout.add_argument("--mapped", nargs="+", required=True, help="the mapped module of each new net")
    layout.add_argument("--report", required=True)
    layout.add_argument("--spare-masters", nargs="+", required=True)
    layout.add_argument("--tcl", required=True)
    args = parser.parse_args()
    try:
        if args.command == "patch":
            write_patch(args)
        else:
            write_layout(args)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        sys.exit(f"eco_spares: {error}")


if __name__ == "__main__":
    main()
