#!/usr/bin/env python3
"""Sort a layout's setup endpoints into classes."""

import argparse
import csv
import math
import re
import sys

# Each class lists its patterns; the path belongs to the first class with a
# pattern that matches, in this order. A pattern is searched in the path's
# start pin, end pin or clocks ("launch>capture"). Ports are the names without
# a slash.
CLASSES = {
    "mlse_tile": {
        "input ports": [("start", r"^[^/]+$")],
        "output ports": [("end", r"^[^/]+$")],
        "clock gate enables": [("end", r"^(clockgate\$\w+|[\w.\[\]]*u_icg)/ENA$")],
        "port registers": [("end", r"^(reset|sample_\w+|write_\w+|dec_\w+)(\[\d+\])*\$")],
        "ring stages": [("end", r"^u_carry\.(slot_valid|g_control|step|window|decisions|decision_take|chunk_)"),
                        ("end", r"^u_head\.(slot_valid|step|window|decisions)[\[$]"),
                        ("end", r"^u_select\.(slot_valid|slot_open|step|window|decisions)[\[$]")],
        "register exchange": [("end", r"^u_(carry|head|select)\.(history|survivor_valid)\[")],
        "branch metrics": [("end", r"^u_branch\.")],
        "sorter": [("end", r"^u_sorter\.")],
        "survivor select": [("end", r"^u_select\.")],
        "candidate field states": [("end", r"^u_field\.")],
        "stage 1 head": [("end", r"^u_head\.")],
        "model registers": [("end", r"^u_model\.")],
    },
    "mlse_top": {
        "scan links": [("start", r"^u_tile_\d/scan_out\["), ("end", r"^u_tile_\d/scan_in\["),
                       ("end", r"^scan_out\[")],
        "stream ports": [("start", r"^(in_valid|in_data|in_tag|out_ready)(\[\d+\])?$"),
                         ("end", r"^(in_ready|out_valid|out_data|out_last)(\[\d+\])?$")],
        "reset ports": [("start", r"^(rst_n|hresetn)$")],
        "bus ports": [("start", r"^h\w+(\[\d+\])?$"), ("end", r"^h\w+(\[\d+\])?$")],
        "crossings": [("clocks", r"^(clk>hclk|hclk>clk)$")],
        "broadcast": [("end", r"^u_tile_\d/")],
        "tile outputs": [("start", r"^u_tile_\d/")],
        "SRAM pins": [("end", r"\.u_ram/"), ("start", r"\.u_ram/")],
        "clock gate enables": [("end", r"^(clockgate\$\w+|[\w.\[\]]*u_icg)/ENA$")],
        "reorder": [("end", r"^u_reorder\.")],
        "feeder": [("end", r"^g_lane\[\d+\]\.u_feeder\.")],
        "splitter": [("end", r"^u_splitter\.")],
        "loader and parameter registers": [("end", r"^u_loader\."), ("end", r"^prm_(valid|addr|data)[\[$]")],
        "control and bus registers": [("end", r"^u_(control|ahb)\.")],
        "reset registers": [("end", r"^(u_reset_sync\.|core_rst_n|tile_rst_n|core_in_reset)")],
    },
}

COLUMNS = ["endpoint", "startpoint", "launch_clock", "capture_clock", "check", "slack_ps", "arrival_ps",
           "logic", "buffers", "inverters", "wire_um"]


def read_endpoints(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    if not lines:
        sys.exit(f"{path}: empty")
    if lines[0].split("\t") != COLUMNS:
        sys.exit(f"{path}: no endpoint list header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for name in ("slack_ps", "arrival_ps", "wire_um"):
                row[name] = float(row[name])
            for name in ("logic", "buffers", "inverters"):
                row[name] = int(row[name])
        except ValueError:
            sys.exit(f"{path}:{number}: not a number where one is expected")
        rows.append(row)
    return rows


def classify(level, row):
    values = {"start": row["startpoint"], "end": row["endpoint"],
              "clocks": f"{row['launch_clock']}>{row['capture_clock']}"}
    for kind, patterns in CLASSES[level].items():
        if any(re.search(pattern, values[field]) for field, pattern in patterns):
            return kind
    return None


def summarize(level, rows):
    classes = {}
    for row in rows:
        kind = classify(level, row)
        if kind is None:
            sys.exit(f"endpoint {row['endpoint']} (from {row['startpoint']}) has no class")
        entry = classes.setdefault(kind, {"failing": 0, "listed": 0, "worst": row})
        entry["listed"] += 1
        # A slack written as -0.0 was negative before it was rounded.
        entry["failing"] += math.copysign(1.0, row["slack_ps"]) < 0
        if row["slack_ps"] < entry["worst"]["slack_ps"]:
            entry["worst"] = row
    return sorted(classes.items(), key=lambda item: item[1]["worst"]["slack_ps"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--csv", help="write the table here as CSV too")
    parser.add_argument("endpoints")
    args = parser.parse_args()

    # A list with its header alone is a layout with no endpoint below the limit.
    rows = read_endpoints(args.endpoints)
    table = summarize(args.level, rows)

    print(f"{'class':30s} {'failing':>7s} {'listed':>6s} {'worst ps':>8s} {'logic':>5s} {'buf':>3s} {'inv':>3s}"
          f" {'wire um':>7s}  worst path")
    for kind, entry in table:
        worst = entry["worst"]
        print(f"{kind:30s} {entry['failing']:7d} {entry['listed']:6d} {worst['slack_ps']:8.1f} {worst['logic']:5d}"
              f" {worst['buffers']:3d} {worst['inverters']:3d} {worst['wire_um']:7.1f}"
              f"  {worst['startpoint']} -> {worst['endpoint']}")
    failing = sum(entry["failing"] for _, entry in table)
    worst = f"{table[0][1]['worst']['slack_ps']:8.1f}" if table else f"{'-':>8s}"
    print(f"{'all':30s} {failing:7d} {len(rows):6d} {worst}")

    if args.csv:
        with open(args.csv, "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["class", "failing", "listed", "worst_slack_ps", "logic", "buffers", "inverters",
                             "wire_um", "arrival_ps", "startpoint", "endpoint"])
            for kind, entry in table:
                worst = entry["worst"]
                writer.writerow([kind, entry["failing"], entry["listed"], f"{worst['slack_ps']:.1f}", worst["logic"],
                                 worst["buffers"], worst["inverters"], f"{worst['wire_um']:.1f}",
                                 f"{worst['arrival_ps']:.1f}", worst["startpoint"], worst["endpoint"]])


if __name__ == "__main__":
    main()
