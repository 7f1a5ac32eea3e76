#!/usr/bin/env python3
"""Sort a layout's hold buffer chains into classes.

Reads the chain list that flow/hold_classes.tcl writes (one row for each pin a
chain of hold buffers ends on, with the worst hold path through that pin at
FF) and prints, for each class, the chains, the buffers they hold, how many
chains launch and capture under the same clock gate, and the launch-to-capture
clock skew (capture arrival less launch arrival, in ps) that the class sees.

A chain belongs to the class of its first pin in the list's order. The class
is the kind of path the chain repairs: scan shift (it ends on a scan input),
SRAM pins, ports, or the capturing register's group, by the patterns below.
A row that can't be read, or a chain with no class, fails the run.

With --buffers (the chain of each hold buffer, which the layout script writes
beside the chain list) and --power (a power run's instances.tsv), each class
also gets its buffers' power in that run; a buffer that the run lacks fails.
"""

import argparse
import math
import re
import statistics
import sys

# Capture register name patterns, first match wins, for each level.
KINDS = {
    "mlse_tile": [
        (r"^u_(carry|head|select)\.history\[", "register-exchange history"),
        (r"^u_carry\.", "carry control stages"),
        (r"^u_(branch|sorter)\.", "branch and sorter pipeline"),
        (r"^u_(head|select|model|field)\.", "head, select, model and field registers"),
    ],
    "mlse_top": [
        (r"^g_lane\[\d+\]\.u_feeder\.", "feeder (next-word shift and slots)"),
        (r"^u_reorder\.", "reorder queues"),
        (r"^g_lane\[\d+\]\.u_(loader|splitter|chunk_queue)", "loader, splitter and chunk queues"),
        (r"^u_(ahb|control)\.", "control port (AHB and registers)"),
        (r"^prm_", "parameter broadcast to the tiles"),
        (r"^u_", "other top registers"),
        (r"^g_", "other top registers"),
    ],
}

COLUMNS = ["chain", "buffers", "terminal", "terminal_master", "slack_ps", "launch", "launch_master",
           "launch_gate", "launch_early_ps", "launch_late_ps", "capture", "capture_master", "capture_gate",
           "capture_early_ps", "capture_late_ps", "end_pin"]


def classify(level, row):
    pin = row["terminal"].rsplit("/", 1)[-1]
    if "/" in row["terminal"] and pin in ("SI", "SE"):
        return "scan shift"
    if row["capture_master"].startswith("fake") or row["terminal_master"].startswith("fake"):
        return "SRAM pins"
    if row["capture_master"] == "mlse_tile" or row["terminal_master"] == "mlse_tile":
        return "tile inputs"
    if row["launch_master"] == "mlse_tile":
        return "tile outputs to top registers"
    if row["capture_master"] == "port" or row["terminal_master"] == "port":
        return "output ports"
    if row["launch_master"] == "port":
        return "input ports"
    name = row["capture"].replace("\\", "")
    for pattern, kind in KINDS[level]:
        if re.search(pattern, name):
            return kind
    return None


def buffer_power(buffers_path, power_path, chains, classes, level):
    """Power in mW of each class's buffers in a power run."""
    table = {}
    with open(power_path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            sys.exit(f"{power_path}: no instance and total_w columns")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{power_path}:{number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            table[row["instance"]] = float(row["total_w"])
    power = {kind: 0.0 for kind in classes}
    counted = 0
    with open(buffers_path) as source:
        for number, line in enumerate(source, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0].isdigit():
                sys.exit(f"{buffers_path}:{number}: not a chain and a buffer")
            chain, name = int(fields[0]), fields[1]
            if chain not in chains:
                sys.exit(f"{buffers_path}:{number}: chain {chain} is not in the chain list")
            if name not in table:
                sys.exit(f"{power_path}: no power for hold buffer {name}")
            power[classify(level, chains[chain])] += table[name] * 1e3
            counted += 1
    expected = sum(entry["buffers"] for entry in classes.values())
    if counted != expected:
        sys.exit(f"{buffers_path}: {counted} buffers, the chain list has {expected}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(KINDS))
    parser.add_argument("--max-buffers", type=int, help="fail above this many hold buffers")
    parser.add_argument("--buffers", help="chain of each hold buffer")
    parser.add_argument("--power", help="a power run's instances.tsv")
    parser.add_argument("chains")
    args = parser.parse_args()

    with open(args.chains) as source:
        lines = source.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"{args.chains}: no chain list header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"{args.chains}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        chains.setdefault(int(row["chain"]), row)
    if not chains:
        sys.exit(f"{args.chains}: no chains")

    classes = {}
    for chain, row in chains.items():
        kind = classify(args.level, row)
        if kind is None:
            sys.exit(f"chain {chain} ending on {row['terminal']} (capture {row['capture']}) has no class")
        entry = classes.setdefault(kind, {"chains": 0, "buffers": 0, "same_gate": 0, "skews": [], "nominal": []})
        entry["chains"] += 1
        entry["buffers"] += int(row["buffers"])
        if row["launch_gate"] not in ("-",) and row["launch_gate"] == row["capture_gate"]:
            entry["same_gate"] += 1
        launch = (float(row["launch_early_ps"]), float(row["launch_late_ps"]))
        capture = (float(row["capture_early_ps"]), float(row["capture_late_ps"]))
        if not any(math.isnan(value) for value in launch + capture):
            entry["skews"].append(capture[1] - launch[0])
            entry["nominal"].append(sum(capture) / 2 - sum(launch) / 2)

    power = {}
    if args.power:
        if not args.buffers:
            sys.exit("--power needs --buffers")
        power = buffer_power(args.buffers, args.power, chains, classes, args.level)

    total_chains = sum(entry["chains"] for entry in classes.values())
    total_buffers = sum(entry["buffers"] for entry in classes.values())
    print(f"{'class':44s} {'chains':>7s} {'buffers':>8s} {'same gate':>10s} {'skew mean':>10s} {'skew max':>9s}"
          f" {'nominal':>8s}" + (f" {'mW':>7s}" if power else ""))
    for kind, entry in sorted(classes.items(), key=lambda item: -item[1]["buffers"]):
        skews = entry["skews"]
        mean = f"{statistics.mean(skews):.1f}" if skews else "-"
        worst = f"{max(skews):.1f}" if skews else "-"
        nominal = f"{statistics.mean(entry['nominal']):.1f}" if skews else "-"
        print(f"{kind:44s} {entry['chains']:7d} {entry['buffers']:8d} {entry['same_gate']:10d} {mean:>10s} {worst:>9s}"
              f" {nominal:>8s}" + (f" {power[kind]:7.3f}" if power else ""))
    print(f"{'all':44s} {total_chains:7d} {total_buffers:8d}" +
          (f" {'':10s} {'':10s} {'':9s} {'':8s} {sum(power.values()):7.3f}" if power else ""))
    if args.max_buffers is not None:
        verdict = "pass" if total_buffers <= args.max_buffers else "FAIL"
        print(f"hold buffers: {total_buffers} (at most {args.max_buffers}) {verdict}")
        if verdict != "pass":
            sys.exit(1)


if __name__ == "__main__":
    main()
