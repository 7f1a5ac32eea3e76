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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(KINDS))
    parser.add_argument("--max-buffers", type=int, help="fail above this many hold buffers")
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

    total_chains = sum(entry["chains"] for entry in classes.values())
    total_buffers = sum(entry["buffers"] for entry in classes.values())
    print(f"{'class':44s} {'chains':>7s} {'buffers':>8s} {'same gate':>10s} {'skew mean':>10s} {'skew max':>9s}"
          f" {'nominal':>8s}")
    for kind, entry in sorted(classes.items(), key=lambda item: -item[1]["buffers"]):
        skews = entry["skews"]
        mean = f"{statistics.mean(skews):.1f}" if skews else "-"
        worst = f"{max(skews):.1f}" if skews else "-"
        nominal = f"{statistics.mean(entry['nominal']):.1f}" if skews else "-"
        print(f"{kind:44s} {entry['chains']:7d} {entry['buffers']:8d} {entry['same_gate']:10d} {mean:>10s} {worst:>9s}"
              f" {nominal:>8s}")
    print(f"{'all':44s} {total_chains:7d} {total_buffers:8d}")
    if args.max_buffers is not None:
        verdict = "pass" if total_buffers <= args.max_buffers else "FAIL"
        print(f"hold buffers: {total_buffers} (at most {args.max_buffers}) {verdict}")
        if verdict != "pass":
            sys.exit(1)


if __name__ == "__main__":
    main()
