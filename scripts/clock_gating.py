#!/usr/bin/env python3
"""Share of flops behind clock gates, per level and over the chip (eight tiles and the top)."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from netlist import NetlistError, plain  # noqa: E402

TILES = 8
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


# A gate whose enable is tied high gates nothing, so the trace goes on through it.
def always_enabled(graph, gate):
    net = graph.net(gate, "ENA")
    if net == "1'b1":
        return True
    driver = graph.driver.get(net)
    return bool(driver) and driver[0] not in ("port", "assign") and graph.master(driver[0]).startswith("TIEHI")


def clock_source(graph, flop):
    """Whether a flop's clock comes from a clock gate, followed back through repeaters."""
    net = graph.net(flop, "CLK")
    for _ in range(256):
        if net is None:
            raise NetlistError(f"{plain(flop)} has no clock net")
        driver = graph.driver.get(net)
        if driver is None:
            raise NetlistError(f"the clock net {net} of {plain(flop)} has no driver")
        owner, pin = driver
        if owner == "port":
            return "port", pin
        if owner == "assign":
            net = pin
            continue
        master = graph.master(owner)
        if master.startswith(("TIEHI", "TIELO")):
            return "tied", plain(owner)
        if master.startswith("ICG") and pin == "GCLK":
            if not always_enabled(graph, owner):
                return "gate", plain(owner)
            net = graph.net(owner, "CLK")
            continue
        if netlist.is_repeater(master) and pin == "Y":
            net = graph.net(owner, "A")
            continue
        raise NetlistError(f"the clock of {plain(flop)} comes from {master} {plain(owner)} pin {pin}")
    raise NetlistError(f"the clock of {plain(flop)} passes more than 256 cells")


def measure(level, path, directions):
    modules = netlist.read_verilog(path)
    if level not in modules:
        raise NetlistError(f"{path} has no module {level}")
    module = modules[level]
    graph = netlist.Connectivity(module, directions)
    unknown = sorted(graph.unknown)
    if unknown:
        raise NetlistError(f"no LEF gives the pins of {', '.join(unknown[:5])}")
    flops, gated, spares = 0, 0, 0
    ungated = Counter()
    for inst, (master, _) in module.instances.items():
        if not REGISTER.match(master):
            continue
        kind, name = clock_source(graph, inst)
        # A spare flop's clock is tied until a metal fix uses it, so it is left
        # out of the share. A tied clock on any other flop is a fault.
        if kind == "tied":
            if not plain(inst).startswith("spare_"):
                raise NetlistError(f"{plain(inst)} has its clock tied by {name} and is no spare")
            spares += 1
            continue
        flops += 1
        if kind == "gate":
            gated += 1
        else:
            group = re.sub(r"[\[$].*", "", plain(inst).split(".")[0])
            ungated[f"{name}: {group}"] += 1
    if flops == 0:
        raise NetlistError(f"{path} has no flops")
    return flops, gated, ungated, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="the netlists' stage, for the messages")
    parser.add_argument("--tile", help="netlist of mlse_tile")
    parser.add_argument("--top", help="netlist of mlse_top")
    parser.add_argument("--minimum", type=float, default=0.92)
    parser.add_argument("--groups", type=int, default=6, help="ungated groups to list")
    arguments = parser.parse_args()
    if not arguments.tile and not arguments.top:
        parser.error("give --tile, --top or both")
    failures = []
    try:
        lefs = os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
        if not lefs:
            raise NetlistError("CELL_LEFS and MACRO_LEFS name no LEF files")
        directions = netlist.read_lef_pins(lefs)
        figures = {}
        for level, path in (("mlse_tile", arguments.tile), ("mlse_top", arguments.top)):
            if path:
                figures[level] = measure(level, path, directions)
    except (NetlistError, OSError, ValueError) as error:
        print(f"clock_gating: FAIL {arguments.label}: cannot check: {error}")
        return 1

    rows = [(level, flops, gated, spares) for level, (flops, gated, _, spares) in figures.items()]
    if len(figures) == 2:
        tile_flops, tile_gated, _, tile_spares = figures["mlse_tile"]
        top_flops, top_gated, _, top_spares = figures["mlse_top"]
        rows.append(("chip", TILES * tile_flops + top_flops, TILES * tile_gated + top_gated,
                     TILES * tile_spares + top_spares))
    for name, flops, gated, spares in rows:
        share = gated / flops
        print(f"clock_gating: {arguments.label} {name} {gated} of {flops} flops gated, {100 * share:.2f}%")
        if spares:
            print(f"clock_gating: {arguments.label} {name} {spares} spare flops with a tied clock left out, "
                  f"{100 * gated / (flops + spares):.2f}% if counted as ungated")
        if share < arguments.minimum:
            failures.append(f"{name} has {100 * share:.2f}% of its flops gated, below {100 * arguments.minimum:.0f}%")
    for level, (_, _, ungated, _) in figures.items():
        for group, count in ungated.most_common(arguments.groups):
            print(f"clock_gating: {arguments.label} {level} ungated {count} on {group}")
    for failure in failures:
        print(f"clock_gating: FAIL {arguments.label}: {failure}")
    if failures:
        return 1
    print(f"clock_gating: PASS {arguments.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
