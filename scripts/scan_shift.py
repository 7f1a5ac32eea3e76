#!/usr/bin/env python3
"""Scan shift test of a level's netlist: chain lengths and polarity, and the verdict of the run."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from netlist import NetlistError, plain  # noqa: E402

CHAINS = {"mlse_tile": 8, "mlse_top": 9}
TILES = [f"u_tile_{index}" for index in range(8)]


# CHAIN TRACE
def scan_ends(graph, net, chain, parity=0, depth=0):
    """Scan inputs and the chain's own scan_out reached from a net through repeaters."""
    found = []
    if depth > 64:
        raise NetlistError(f"chain {chain}: more than 64 repeaters after net {net}")
    for inst, pin in graph.readers.get(net, []):
        if inst == "port":
            if pin == f"scan_out[{chain}]":
                found.append(("out", pin, parity))
            elif pin.startswith("scan_out"):
                found.append(("wrong port", pin, parity))
            continue
        if inst == "assign":
            found.extend(scan_ends(graph, pin, chain, parity, depth + 1))
            continue
        master = graph.master(inst)
        if master.startswith("SDFH") and pin == "SI":
            found.append(("flop", inst, parity))
        elif master == "mlse_tile" and pin.startswith("scan_in"):
            found.append(("tile", inst, parity, pin))
        elif netlist.is_repeater(master) and pin == "A":
            output = graph.net(inst, "Y")
            if output is not None:
                found.extend(scan_ends(graph, output, chain, parity ^ netlist.is_inverter(master), depth + 1))
    return found


def trace_chain(graph, chain, tile_chains):
    net = f"scan_in[{chain}]"
    if net not in graph.driver:
        raise NetlistError(f"chain {chain}: the netlist has no port scan_in[{chain}]")
    flops, tiles, length, parity = [], [], 0, 0
    while True:
        ends = scan_ends(graph, net, chain)
        if len(ends) != 1:
            names = ", ".join(f"{end[0]} {end[1]}" for end in ends[:4]) or "nothing"
            raise NetlistError(f"chain {chain}: net {net} reaches {len(ends)} scan ends, not one ({names})")
        end = ends[0]
        kind, name, inversion = end[0], end[1], end[2]
        parity ^= inversion
        if kind == "out":
            return {"flops": flops, "tiles": tiles, "length": length, "invert": parity}
        if kind == "wrong port":
            raise NetlistError(f"chain {chain} ends at {name}")
        if kind == "flop":
            flops.append(plain(name))
            length += 1
            parity ^= 1
            net = graph.net(name, "QN")
        else:
            pin = end[3]
            if pin != f"scan_in[{chain}]":
                raise NetlistError(f"chain {chain} enters {name} at {pin}")
            if tile_chains is None:
                raise NetlistError(f"chain {chain} passes {name}, but no tile netlist was given")
            tiles.append(plain(name))
            length += tile_chains[chain]["length"]
            parity ^= tile_chains[chain]["invert"]
            net = graph.net(name, f"scan_out[{chain}]")
        if net is None:
            raise NetlistError(f"chain {chain}: {name} has no scan output net")
        if length > 1_000_000:
            raise NetlistError(f"chain {chain} does not end")


def trace_level(level, path, directions, tile_chains=None):
    modules = netlist.read_verilog(path)
    if level not in modules:
        raise NetlistError(f"{path} has no module {level}")
    graph = netlist.Connectivity(modules[level], directions)
    return [trace_chain(graph, chain, tile_chains) for chain in range(CHAINS[level])]


# CHAIN FILE
def read_chain_file(path):
    if not Path(path).is_file():
        raise NetlistError(f"chain file {path} is missing")
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if words[0] == "chain" and len(words) == 5:
            current = int(words[1])
            chains[current] = {"head": words[2], "tail": words[3], "count": int(words[4]), "flops": []}
        elif line.startswith(" ") and current is not None and len(words) == 1:
            chains[current]["flops"].append(words[0].replace("\\", ""))
        else:
            raise NetlistError(f"{path}:{number}: cannot read {line!r}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["count"]:
            raise NetlistError(f"{path}: chain {index} lists {len(chain['flops'])} flops, its head says {chain['count']}")
    return chains


def compare_with_stitching(level, traced, listed):
    failures = []
    if sorted(listed) != list(range(len(traced))):
        failures.append(f"the chain file holds chains {sorted(listed)}, the netlist {len(traced)}")
        return failures
    for index, chain in enumerate(traced):
        expected_tiles = TILES if level == "mlse_top" and index < 8 else []
        if chain["tiles"] != expected_tiles:
            failures.append(f"chain {index} passes the tiles {chain['tiles']}, not {expected_tiles}")
        flops = listed[index]["flops"]
        if chain["flops"] != flops:
            first = next((at for at, pair in enumerate(zip(chain["flops"], flops)) if pair[0] != pair[1]),
                         min(len(flops), len(chain["flops"])))
            failures.append(f"chain {index}: the netlist has {len(chain['flops'])} flops, the chain file "
                            f"{len(flops)}, first difference at position {first}")
    return failures


# PREPARE
def prepare(arguments):
    lefs = os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
    if not lefs:
        raise NetlistError("CELL_LEFS and MACRO_LEFS name no LEF files")
    directions = netlist.read_lef_pins(lefs)
    tile_chains = None
    if arguments.level == "mlse_top":
        if not arguments.tile_netlist:
            raise NetlistError("the top needs the tile's netlist (--tile-netlist)")
        tile_module = netlist.read_verilog(arguments.tile_netlist).get("mlse_tile")
        if tile_module is None:
            raise NetlistError(f"{arguments.tile_netlist} has no module mlse_tile")
        directions["mlse_tile"] = {bit: direction for bit, direction in tile_module.directions.items()}
        tile_chains = trace_level("mlse_tile", arguments.tile_netlist, directions)
    traced = trace_level(arguments.level, arguments.netlist, directions, tile_chains)
    failures = compare_with_stitching(arguments.level, traced, read_chain_file(arguments.chain_file))
    lines = []
    for index, chain in enumerate(traced):
        lines.append(f"+length{index}={chain['length']}")
        lines.append(f"+invert{index}={chain['invert']}")
        print(f"scan_shift: {arguments.level} chain {index} {chain['length']} flops "
              f"({len(chain['flops'])} own, {len(chain['tiles'])} tiles), "
              f"{'inverting' if chain['invert'] else 'not inverting'}")
    for failure in failures:
        print(f"scan_shift: FAIL {arguments.level}: {failure}")
    if failures:
        return 1
    Path(arguments.args).write_text("\n".join(lines) + "\n")
    return 0


# VERDICT
RESULT = re.compile(r"scan_shift: chain (\d+) length (\d+) inverted (\d) first_known (-?\d+) "
                    r"matched (\d+) of (\d+) (PASS|FAIL)")


def verdict(arguments):
    expected = {}
    for line in Path(arguments.args).read_text().split():
        match = re.fullmatch(r"\+(length|invert)(\d+)=(\d+)", line)
        if not match:
            raise NetlistError(f"{arguments.args}: cannot read {line!r}")
        expected.setdefault(int(match.group(2)), {})[match.group(1)] = int(match.group(3))
    log = Path(arguments.log)
    if not log.is_file():
        raise NetlistError(f"simulation log {log} is missing")
    results = {}
    finished = False
    for line in log.read_text().splitlines():
        match = RESULT.search(line)
        if match:
            chain, length, invert, first_known, matched, total, word = match.groups()
            results[int(chain)] = (int(length), int(invert), int(first_known), int(matched), int(total), word)
        elif "scan_shift: done" in line:
            finished = True
    failures = []
    if arguments.status != 0:
        failures.append(f"the simulator exited with {arguments.status}")
    if not finished:
        failures.append("the testbench did not finish")
    for chain, want in sorted(expected.items()):
        if chain not in results:
            failures.append(f"chain {chain} has no result")
            continue
        length, invert, first_known, matched, total, word = results[chain]
        if (length, invert) != (want["length"], want["invert"]):
            failures.append(f"chain {chain} ran with length {length}, the netlist gives {want['length']}")
        if word != "PASS" or matched != total or total == 0 or first_known != length:
            failures.append(f"chain {chain}: {matched} of {total} bits matched, first known bit at cycle "
                            f"{first_known} against a length of {length}")
    extra = sorted(set(results) - set(expected))
    if extra:
        failures.append(f"results for chains {extra}, which the netlist does not have")
    for failure in failures:
        print(f"scan_shift: FAIL {arguments.level}: {failure}")
    if failures:
        print(f"scan_shift: see {log}")
        return 1
    print(f"scan_shift: PASS {arguments.level}, {len(expected)} chains")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the testbench's plusargs")
    first.add_argument("--level", required=True, choices=sorted(CHAINS))
    first.add_argument("--netlist", required=True)
    first.add_argument("--tile-netlist")
    first.add_argument("--chain-file", required=True)
    first.add_argument("--args", required=True)
    second = commands.add_parser("verdict", help="read the simulation log")
    second.add_argument("--level", required=True, choices=sorted(CHAINS))
    second.add_argument("--args", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else verdict(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: FAIL {arguments.level}: cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
